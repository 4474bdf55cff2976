# ============================================================
# ahb.sdc    AHB-Lite slave on hclk
# ============================================================

set ahb_outside [at_mean_arrival hclk]
set ahb_inputs  [get_ports {ahb_*} -filter "direction == input"]
set ahb_outputs [get_ports {ahb_*} -filter "direction == output"]

set_input_delay  {*}$ahb_outside -min 0.0 $ahb_inputs
set_input_delay  {*}$ahb_outside -max 5.0 $ahb_inputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs
set_output_delay {*}$ahb_outside -max 5.0 $ahb_outputs

# AHB-Lite releases HRESETn on an HCLK edge. The address-phase capture
# registers are cleared by the pin itself, so the release is timed to them
# for recovery and removal against hclk like the other AHB inputs.
set_input_delay  {*}$ahb_outside -min 0.0 [get_ports hresetn]
set_input_delay  {*}$ahb_outside -max 5.0 [get_ports hresetn]
