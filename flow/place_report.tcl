# ============================================================
# place_report.tcl    Timing, area and congestion after placement
# ============================================================

# The placed database is timed in a fresh session, because the figures
# left in the placement session after repair read up to 1.5 ns better.
source flow/setup.tcl

read_db $out_dir/4_place.odb
read_constraints $sdc_files
source $platform/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set file [open $out_dir/reports/place.txt w]
foreach corner {slow fast} {
    puts $file [format "%-28s %9.3f ns" "setup WNS, $corner"  [worst_slack -corner $corner -max]]
    puts $file [format "%-28s %9.3f ns" "setup TNS, $corner"  [total_negative_slack -corner $corner -max]]
    puts $file [format "%-28s %9.3f ns" "hold WNS, $corner"   [worst_slack -corner $corner -min]]
}
puts $file [format "%-28s %9.0f um2" "standard cells"       $cell_area]
puts $file [format "%-28s %9.0f um2" "macros"               $macro_area]
puts $file [format "%-28s %9.1f %%"  "utilisation"          [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $file [format "%-28s %9d"       "instances"            [llength [$block getInsts]]]
close $file

report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    > $out_dir/reports/place_setup_slow.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 -format full_clock_expanded \
    > $out_dir/reports/place_hold_fast.rpt

# Global routing here only estimates congestion and is not saved.
set_global_routing_layer_adjustment Metal1             0.80
set_global_routing_layer_adjustment Metal2             0.65
set_global_routing_layer_adjustment Metal3             0.50
set_global_routing_layer_adjustment Metal4-TopMetal1   0.15

global_route -allow_congestion -verbose
