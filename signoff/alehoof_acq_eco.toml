# ============================================================
# alehoof_acq_eco.toml    Sign-off of the STATUS.LOST metal ECO
# ============================================================

include = ["signoff/alehoof_acq.limits.toml", "signoff/alehoof_acq.common.toml"]
design  = "build/alehoof_acq_eco/src/design.json"
patience = 4

# The synthesised netlist is the patched RTL synthesised again, so that
# equiv compares the ECO netlist with the new function.
[files]
synth = "build/alehoof_acq_eco/1_synth.v"
odb   = "build/alehoof_acq_eco/8_final.odb"
gds   = "build/alehoof_acq_eco/8_final.gds"

# ------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------

[frozen]
start  = "build/alehoof_acq/8_final.odb"
keep   = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "STATUS.LOST is made on the spare cells of the routed base, in metal and vias only"

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------

[[rebuilt]]
committed = "views/*.lib"
built     = "build/alehoof_acq_eco/handoff/*.lib"

[[rebuilt]]
committed = "views/*.lef"
built     = "build/alehoof_acq_eco/handoff/*.lef"

# ------------------------------------------------------------
# Faults in the new logic
# ------------------------------------------------------------

# Each is planted in the patched copy that make eco-src writes, and the
# bench must fail on it.
[[fault]]
name  = "lost_set_with_a_slot_free"
build = '''sed -i 's/ & ~slot_open & ~slot_avail;/ \& ~slot_open;/' build/alehoof_acq_eco/src/rtl/capture.sv'''
fails = "bench"

[[fault]]
name  = "lost_set_while_disarmed"
build = '''sed -i 's/= trigger & cfg_arm & ~slot_open/= trigger \& ~slot_open/' build/alehoof_acq_eco/src/rtl/capture.sv'''
fails = "bench"

[[fault]]
name  = "lost_set_with_a_slot_open"
build = '''sed -i 's/ & cfg_arm & ~slot_open & ~slot_avail;/ \& cfg_arm \& ~slot_avail;/' build/alehoof_acq_eco/src/rtl/capture.sv'''
fails = "bench"

[[fault]]
name  = "lost_cleared_by_any_ctrl_write"
build = '''sed -i 's/if (write_ctrl \&\& reg_wdata\[0\] \&\& !cfg_arm) begin/if (write_ctrl) begin/' build/alehoof_acq_eco/src/rtl/control_regs.sv'''
fails = "bench"

[[fault]]
name  = "lost_set_by_reset"
build = '''sed -i '/if (!rst_n) begin/{n;s/status_lost <= 1.b0;/status_lost <= 1'"'"'b1;/}' build/alehoof_acq_eco/src/rtl/control_regs.sv'''
fails = "bench"
