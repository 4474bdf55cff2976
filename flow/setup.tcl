# ============================================================
# setup.tcl    Kit views, corners and threads for OpenROAD
# ============================================================

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_dir   $::env(OUT_DIR)
set sdc_files $::env(SDC_FILES)
set macros    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set_thread_count $::env(NUM_THREADS)

# ------------------------------------------------------------
# Corners
# ------------------------------------------------------------

define_corners slow fast

read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
# The SRAM views come from the build, with the output capacitance limit
# in pF (the kit writes 64 fF as 6.4e-14) and the pin limits tightened to
# about 75% of the kit's, so that repair keeps room for routing.
foreach macro $macros {
    read_liberty -corner slow $::env(MACRO_LIB_DIR)/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $::env(MACRO_LIB_DIR)/${macro}_fast_1p32V_m55C.lib
}

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# The stages leave scan_en free, so that repair buffers its net and hold
# repair also covers the scan paths. Sign-off holds it in each mode.
# Nets are repaired to a 1.0 ns slew, well inside Liberty's 2.5 ns,
# because placement parasitics underestimate the long routed nets.
proc read_constraints {files} {
    set ::flow_scan_free 1
    foreach file $files {
        read_sdc $file
    }
    set_max_transition 1.0 [current_design]
}
