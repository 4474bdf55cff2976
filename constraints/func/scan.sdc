# ============================================================
# scan.sdc    Scan ports in functional mode
# ============================================================

# Each chain is timed against the clock of its own registers at 25% of
# that clock's period. Chains 0 to 5 run on clk_smp, 6 on hclk and 7 on clk_rd.

set smp_outside [at_mean_arrival clk_smp]
set h_outside   [at_mean_arrival hclk]
set rd_outside  [at_mean_arrival clk_rd]

set smp_chain_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set smp_chain_outs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$smp_outside -min 0.0   $smp_chain_ports
set_input_delay  {*}$smp_outside -max 2.128 $smp_chain_ports
set_output_delay {*}$smp_outside -min 0.0   $smp_chain_outs
set_output_delay {*}$smp_outside -max 2.128 $smp_chain_outs

set_input_delay  {*}$h_outside   -min 0.0   [get_ports {scan_in[6]}]
set_input_delay  {*}$h_outside   -max 2.5   [get_ports {scan_in[6]}]
set_output_delay {*}$h_outside   -min 0.0   [get_ports {scan_out[6]}]
set_output_delay {*}$h_outside   -max 2.5   [get_ports {scan_out[6]}]

set_input_delay  {*}$rd_outside  -min 0.0   [get_ports {scan_in[7]}]
set_input_delay  {*}$rd_outside  -max 2.0   [get_ports {scan_in[7]}]
set_output_delay {*}$rd_outside  -min 0.0   [get_ports {scan_out[7]}]
set_output_delay {*}$rd_outside  -max 2.0   [get_ports {scan_out[7]}]

# Scan enable and test mode fan out to every chain, so they carry a
# budget against each functional clock.
set test_inputs [get_ports {scan_en test_mode}]

set_input_delay {*}$smp_outside -min 0.0   $test_inputs
set_input_delay {*}$smp_outside -max 2.128 $test_inputs
set_input_delay {*}$h_outside   -min 0.0   $test_inputs -add_delay
set_input_delay {*}$h_outside   -max 2.5   $test_inputs -add_delay
set_input_delay {*}$rd_outside  -min 0.0   $test_inputs -add_delay
set_input_delay {*}$rd_outside  -max 2.0   $test_inputs -add_delay

# The flow's stages leave scan_en free (clocks.sdc). Each of its budgets
# then binds only towards registers of the clock that the budget names.
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    foreach launch {clk_smp hclk clk_rd} {
        foreach capture {clk_smp hclk clk_rd} {
            if {$launch ne $capture} {
                set_false_path -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
            }
        }
    }
}
