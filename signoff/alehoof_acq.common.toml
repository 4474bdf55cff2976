# ============================================================
# alehoof_acq.common.toml    Macros, modes, scan and crossings
# ============================================================

# Shared by the base and the ECO configurations.

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func/alehoof_acq.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift/alehoof_acq.sdc"]

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flip-flops after the floorplan and chains are stitched after global placement, so the synthesised netlist and the RTL have unloaded scan_in and scan_out tied low"

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

# hresetn is released on an hclk edge and takes the budget of the other
# AHB inputs (interface description, section 3.4).
[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 5.0]

# ------------------------------------------------------------
# Structure
# ------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "AHB-Lite SEQ and NONSEQ are served alike, so only htrans[1] is read"

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.ack", "u_ahb_slave.req", "u_output_fifo.g_sync_rd_gray[*].u_sync.d", "u_output_fifo.g_sync_wr_gray[*].u_sync.d", "u_output_fifo.last_toggle"]
reason = "bridge handshake levels, Gray FIFO pointers and the LAST acceptance toggle"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["hresetn"]
to     = ["u_ahb_slave.captured", "u_ahb_slave.captured_addr", "u_ahb_slave.captured_size", "u_ahb_slave.captured_write"]
reason = "AHB-Lite deasserts HRESETn synchronously to HCLK, and the release is timed to these registers for recovery and removal against hclk with the AHB input budget; they take the pin directly so that a transfer in the first cycle after release is kept while the slave is still held by its synchroniser"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_smp_n", "rst_rd_n", "hresetn", "u_rst_smp_sync.stage[1]"]
to     = ["u_rst_smp_sync.stage", "u_rst_rd_sync.stage", "u_hresetn_sync.stage", "u_output_fifo.u_toggle_reset.stage"]
reason = "reset inputs released through reset_sync chains; the released clk_smp reset also resets the LAST toggle through a clk_rd reset_sync chain"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_ahb_slave.smp_up", "u_output_fifo.smp_alive", "u_output_fifo.rd_alive"]
to     = ["u_ahb_slave.u_sync_smp_up.stage[0]", "u_output_fifo.u_sync_smp_alive.stage[0]", "u_output_fifo.u_sync_rd_alive.stage[0]"]
reason = "run flags that rise once their domain leaves reset, each read through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.bridge_write", "u_ahb_slave.bridge_wdata", "u_ahb_slave.bridge_addr"]
reason = "request fields, with no reset, loaded at take and held stable while the bridge request level is high"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.response_err", "u_ahb_slave.response_rdata"]
reason = "response fields, with no reset, loaded at the register file's acknowledge and held stable while the bridge acknowledge level is high"

[[crossing]]
scheme = "qualified"
from   = ["u_output_fifo.storage"]
reason = "FIFO words, read only after the synchronised write pointer has passed them"
