# ============================================================
# alehoof_acq.limits.toml    Specification limits of alehoof_acq
# ============================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000 cells

[limits]
ir_drop_pct = 3                # static drop on each supply net

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0             # longest bound on a crossing or an asynchronous input

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

[[timing.clock]]
name           = "clk_smp"
modes          = ["func"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "clk_rd"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

[[timing.port]]
name     = "adc_*"
modes    = ["func"]
input_ns = [0.4, 3.4]

[[timing.port]]
name      = "rd_*"
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------
# Throughput
# ------------------------------------------------------------

[[goal]]
figure = "bench_out_rate_idle"
min    = 2.0

[[goal]]
figure = "bench_out_rate_busy"
min    = 1.9

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

# Fixed at RTL freeze: 2372.64 x 1493.10 um die, core 2352.48 x 1470.42 um
# (1.6:1) from 52% utilisation of the frozen netlist's cell and macro area
[[goal]]
figure = "die_area_um2"
min    = 3542000
max    = 3543000
