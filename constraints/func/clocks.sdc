# ============================================================
# clocks.sdc    Functional-mode clocks and port environment
# ============================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk_smp -period 8.51 [get_ports clk_smp]
create_clock -name hclk    -period 10.0 [get_ports hclk]
create_clock -name clk_rd  -period 8.0  [get_ports clk_rd]

set_clock_uncertainty -setup 0.256 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.30  [get_clocks hclk]
set_clock_uncertainty -setup 0.24  [get_clocks clk_rd]
set_clock_uncertainty -hold  0.05  [get_clocks {clk_smp hclk clk_rd}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_smp hclk clk_rd}]
}

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# The clock muxes pass the port clocks and the reset synchronisers are in use in functional mode
set_case_analysis 0 [get_ports test_mode]
# Scan flops and clock gates take their functional inputs in functional
# mode. The flow's stages set flow_scan_free to time the scan paths too.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------
# Port environment
# ------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.010                         [all_outputs]
