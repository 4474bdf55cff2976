# ============================================================
# extract.tcl    Extracted parasitics and timing of a routed database
# ============================================================

# A session of its own, because extract_parasitics drops the router's
# patches from the database that it reads.
source flow/setup.tcl

read_db $::env(EXTRACT_DB)
set ::clock_tree_built 1
read_constraints $sdc_files

# Reports are named after the database and the mode of the SDC read.
set prefix  $::env(SPEF_PREFIX)
set name    [file tail $prefix]_[file tail [file dirname [lindex $sdc_files 0]]]
set reports $out_dir/reports

# ------------------------------------------------------------
# Extraction
# ------------------------------------------------------------

# Capacitance 12% above nominal at the slow corner and 12% below at the
# fast one, as the hand-off views take it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${prefix}_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef ${prefix}_fast.spef

read_spef -corner slow ${prefix}_slow.spef
read_spef -corner fast ${prefix}_fast.spef

# ------------------------------------------------------------
# Timing
# ------------------------------------------------------------

set file [open $reports/${name}_timing.txt w]
foreach corner {slow fast} {
    puts $file [format "%-28s %9.3f ns" "setup WNS, $corner" [worst_slack -corner $corner -max]]
    puts $file [format "%-28s %9.3f ns" "setup TNS, $corner" [total_negative_slack -corner $corner -max]]
    puts $file [format "%-28s %9.3f ns" "hold WNS, $corner"  [worst_slack -corner $corner -min]]
}
close $file

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/${name}_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    > $reports/${name}_hold_fast.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/${name}_electrical.rpt
