# ============================================================
# finish.tcl    Filler cells and the final database
# ============================================================

source flow/setup.tcl

read_db $out_dir/7_fix.odb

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
# Unique names
# ------------------------------------------------------------

# insert_buffer numbers the buffer and the net that it is given from one
# counter, so a net given the buffer's own base name can take the name of
# another cell (in run 16, 41 nets behind the clock gates' delay cells).
# A netlist may not use one name for a net and a cell, and sign-off's
# parasitics check then found 30 of those nets without parasitics. The
# tree and eco stages now give their nets a base of their own ending in
# _net, so the count here is expected to be zero; a net that still shares
# a cell's name is renamed.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    set suffix 0
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        set new ${name}_net_[incr suffix]
    }
    $net rename $new
    incr renamed
}
puts "finish: $renamed nets renamed that shared a cell's name"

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
puts $file [format "%-24s %10d" "nets renamed" $renamed]
close $file
