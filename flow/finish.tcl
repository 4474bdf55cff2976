# ============================================================
# finish.tcl    Filler cells and the final database
# ============================================================

source flow/setup.tcl

read_db $out_dir/7_eco.odb

set block [ord::get_db_block]

# ------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------

# Plain fill only. The kit's decap cells break M1.b beside some cells.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement -verbose

# ------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------

global_connect

# An unconnected supply pin or an island of grid fails the stage.
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out_dir/reports/final_grid_$net.rpt
}

# ------------------------------------------------------------
# Final database, DEF and netlist
# ------------------------------------------------------------

write_db      $out_dir/8_final.odb
write_def     $out_dir/8_final.def
write_verilog -remove_cells $fillers $out_dir/8_final.v

set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fillers} {
        incr fill_count
    }
}
set file [open $out_dir/reports/finish.txt w]
puts $file [format "%-24s %10d" "filler cells" $fill_count]
puts $file [format "%-24s %10d" "instances"    [llength [$block getInsts]]]
close $file
