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
