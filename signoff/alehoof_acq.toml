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
