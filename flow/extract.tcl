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

# ------------------------------------------------------------
# SRAM pins
# ------------------------------------------------------------

# Worst data input slew and output load over the macro pins at the slow
# corner, against the kit's limits and the flow's repair targets (the
# limits of the flow's copy of the SRAM views, which the eco stage
# repairs to). The clock pins have their own report.
set slew_limit  0.5952
set load_limit  64.0
set slew_target 0.45
set load_target 50.0
set worst_slew {0.0 none}
set worst_load {0.0 none}
set scene      [sta::find_scene slow]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        if {[regexp {/A_(BIST_)?CLK$} [get_full_name $pin]]} continue
        if {[get_property $pin direction] eq "input"} {
            set slew [get_property $pin slew_max]
            if {$slew > [lindex $worst_slew 0]} {
                set worst_slew [list $slew [get_full_name $pin]]
            }
        } elseif {[get_property $pin direction] eq "output"} {
            set load [expr {[$net capacitance $scene max] * 1e15}]
            if {$load > [lindex $worst_load 0]} {
                set worst_load [list $load [get_full_name $pin]]
            }
        }
    }
}

set file [open $reports/${name}_sram_pins.txt w]
puts $file [format "%-24s %8.3f ns of %.4f (target %.2f)  %s" "worst SRAM input slew" [lindex $worst_slew 0] $slew_limit $slew_target [lindex $worst_slew 1]]
puts $file [format "%-24s %8.2f fF of %.1f (target %.1f)    %s" "worst SRAM output load" [lindex $worst_load 0] $load_limit $load_target [lindex $worst_load 1]]
close $file
