# ============================================================
# resets.sdc    Asynchronous reset inputs
# ============================================================

set sync_reset_inputs [get_ports {rst_smp_n rst_rd_n}]
set hresetn_sync_regs [get_cells {u_hresetn_sync.stage*}]

# rst_smp_n and rst_rd_n assert asynchronously and reach registers only through reset_sync, so their delay is bounded, not timed to a clock
set_max_delay 8.0 -ignore_clock_latency -from $sync_reset_inputs
# An asynchronous input has no clock edge for a hold check
set_false_path -hold -from $sync_reset_inputs

# hresetn to its reset_sync chain is bounded the same way, with the input delay of ahb.sdc counted inside the bound
set_max_delay 8.0 -ignore_clock_latency -from [get_ports hresetn] -to $hresetn_sync_regs
# The synchroniser takes the release at any point of the cycle, so it has no removal check
set_false_path -hold -from [get_ports hresetn] -to $hresetn_sync_regs
