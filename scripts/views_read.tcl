# ============================================================
# views_read.tcl    The hand-off views read as an integrator reads them
# ============================================================
#
# OpenSTA (sta), one session per corner and mode. Reads only what the
# hand-off gives: the final netlist, the SPEF of the corner, the plain
# SDC of the mode, and the kit's Liberty of the corner, with none of
# this flow's scripts or databases. Prints the worst setup and hold
# slack and the worst hold path, and fails when a file is missing, a
# slack can't be computed or a slack is negative.
#
# Environment:
#   HANDOFF_DIR  folder of the views (alehoof_acq.v, _slow/_fast.spef,
#                _func/_shift.sdc)
#   SDC_FILE     the SDC to read (the mode's SDC from HANDOFF_DIR, or a
#                bad copy)
#   CORNER       slow or fast
#   MODE         func or shift (for the report only)
#   KIT_LIB      the platform's Liberty folder

proc fail {text} {
    puts "views_read: FAIL, $text"
    exit 1
}

foreach name {HANDOFF_DIR SDC_FILE CORNER MODE KIT_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set handoff $::env(HANDOFF_DIR)
set corner  $::env(CORNER)
set mode    $::env(MODE)
set design  alehoof_acq

switch -- $corner {
    slow { set cell_lib sg13g2_stdcell_slow_1p08V_125C; set macro_lib slow_1p08V_125C }
    fast { set cell_lib sg13g2_stdcell_fast_1p32V_m40C; set macro_lib fast_1p32V_m55C }
    default { fail "unknown corner $corner" }
}

set libs [list $::env(KIT_LIB)/$cell_lib.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend libs $::env(KIT_LIB)/${macro}_$macro_lib.lib
}
set netlist $handoff/$design.v
set spef    $handoff/${design}_$corner.spef
set sdc     $::env(SDC_FILE)
foreach file [concat $libs [list $netlist $spef $sdc]] {
    if {![file readable $file]} { fail "$file can't be read" }
}

if {[catch {
    foreach lib $libs { read_liberty $lib }
    read_verilog $netlist
    link_design $design
    read_spef $spef
    read_sdc $sdc
} message]} {
    fail "reading the views: $message"
}

set slack {}
foreach side {max min} {
    if {[catch { set value [sta::worst_slack_cmd $side] } message]} { fail "worst $side slack: $message" }
    # An unconstrained design reports a huge slack; a real one is within a period.
    if {![string is double -strict $value] || abs($value) > 1e-6} { fail "worst $side slack not computed ($value)" }
    dict set slack $side [expr {$value * 1e9}]
}

report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
puts [format "views_read: %s %s setup %+.3f ns, hold %+.3f ns" \
    $mode $corner [dict get $slack max] [dict get $slack min]]
foreach side {max min} {
    if {[dict get $slack $side] < 0} {
        fail [format "%s %s %s slack %+.3f ns" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] [dict get $slack $side]]
    }
}
puts "views_read: PASS, $mode $corner"
exit 0
