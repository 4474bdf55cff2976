# ============================================================
# alehoof_acq.toml    Sign-off configuration of alehoof_acq
# ============================================================

include = ["signoff/alehoof_acq.limits.toml", "signoff/alehoof_acq.common.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/alehoof_acq/1_synth.v"
odb   = "build/alehoof_acq/8_final.odb"
gds   = "build/alehoof_acq/8_final.gds"

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------

[[rebuilt]]
committed = "views/*.lib"
built     = "build/alehoof_acq/handoff/*.lib"

[[rebuilt]]
committed = "views/*.lef"
built     = "build/alehoof_acq/handoff/*.lef"

# ------------------------------------------------------------
# Faults in STATUS.LOST
# ------------------------------------------------------------

[[fault]]
name  = "lost_set_with_a_slot_free"
build = '''sed -i 's/ & ~slot_open & ~slot_avail;/ \& ~slot_open;/' rtl/capture.sv'''
fails = "bench"

[[fault]]
name  = "lost_set_while_disarmed"
build = '''sed -i 's/= trigger & cfg_arm & ~slot_open/= trigger \& ~slot_open/' rtl/capture.sv'''
fails = "bench"

[[fault]]
name  = "lost_set_with_a_slot_open"
build = '''sed -i 's/ & cfg_arm & ~slot_open & ~slot_avail;/ \& cfg_arm \& ~slot_avail;/' rtl/capture.sv'''
fails = "bench"

[[fault]]
name  = "lost_cleared_by_any_ctrl_write"
build = '''sed -i 's/if (write_ctrl \&\& reg_wdata\[0\] \&\& !cfg_arm) begin/if (write_ctrl) begin/' rtl/control_regs.sv'''
fails = "bench"

[[fault]]
name  = "lost_set_by_reset"
build = '''sed -i '/if (!rst_n) begin/{n;s/status_lost <= 1.b0;/status_lost <= 1'"'"'b1;/}' rtl/control_regs.sv'''
fails = "bench"

# ------------------------------------------------------------
# Fault in the AHB bridge
# ------------------------------------------------------------

# The response fields cleared by rst_smp_n again: an acknowledge already
# in the hclk synchroniser then ends a read with OKAY and 0.
[[fault]]
name  = "response_fields_cleared_by_rst_smp_n"
build = '''sed -i -e 's/^  always_ff @(posedge clk_smp) begin$/  always_ff @(posedge clk_smp or negedge rst_smp_n) begin/' -e 's/^    if (target_state == S_BUSY \&\& reg_ack) begin$/    if (!rst_smp_n) begin\n      response_rdata <= 32'"'"'d0;\n      response_err   <= 1'"'"'b0;\n    end else if (target_state == S_BUSY \&\& reg_ack) begin/' rtl/ahb_slave.sv'''
fails = "bench"
