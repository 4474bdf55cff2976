# ============================================================
# floorplan.tcl    Outline, rows, macros and pins
# ============================================================

source flow/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

read_verilog $::env(NETLIST)
link_design alehoof_acq
read_constraints $sdc_files

# ABC buffers are sized for a guessed load, so they are removed and
# repair buffers the placed nets instead.
remove_buffers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

set site_width  0.48
set row_height  3.78
set margin_x    10.08
set margin_y    11.34

# The outline was fixed at RTL freeze (doc/plan.rst, Outline): 52% of
# the core held the frozen netlist's cells and macros at an aspect of
# 1.6. It stays fixed, so that a later synthesis change moves no macro,
# pin or strap.
set core_width  2352.48
set core_height 1470.42
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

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

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site CoreSite

# ------------------------------------------------------------
# Tracks and routing layers
# ------------------------------------------------------------

# The platform's Metal1 to Metal5 tracks miss the cells' pin grid.
make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

# Plan coordinates are for a 2400 x 1500 um core and scale with the
# actual one. Pin edges are the bottom edge in R0 and the top in MX.
set scale_x [expr {$core_width / 2400.0}]
set scale_y [expr {$core_height / 1500.0}]
set halo    40.0

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set banks      [instances_of $block RM_IHPSG13_1P_512x64_c2_bm_bist]
set descriptor [instances_of $block RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $banks] != 8 || [llength $descriptor] != 1} {
    error "floorplan: expected 8 bank SRAMs and 1 descriptor SRAM, found [llength $banks] and [llength $descriptor]"
}

set bank_width  784.48
set bank_height 191.34
set desc_width  784.48

# Each column holds two pairs of banks, and each pair faces a 100 um
# channel. The stack keeps its size and hangs from the scaled top edge,
# so a smaller core takes its loss from the south band.
set channel      100.0
set pair_gap     15.64
set stack_top    [expr {1476.0 * $scale_y}]
set stack_bottom [expr {$stack_top - 4 * $bank_height - 2 * $channel - $pair_gap}]
if {$stack_bottom < 200.0} {
    error [format "floorplan: the bank stack leaves a south band of %.1f um; the core is too small" $stack_bottom]
}

proc row_above {y} {
    return [expr {ceil($y / 3.78 - 1e-6) * 3.78}]
}
set row_y [list [row_above $stack_bottom]]
foreach space [list $channel $pair_gap $channel] {
    lappend row_y [row_above [expr {[lindex $row_y end] + $bank_height + $space}]]
}
if {[lindex $row_y end] + $bank_height > $core_height} {
    error "floorplan: the bank stack runs past the top of the core"
}

# Macros sit on the site grid in x and on row boundaries in y.
set row_orient {MX R0 MX R0}
set column_x   [list [expr {10.0 * $scale_x}] [expr {955.0 * $scale_x}]]
if {[lindex $column_x 1] - [lindex $column_x 0] - $bank_width < 100.0 || [lindex $column_x 1] + $bank_width > $core_width} {
    error "floorplan: the bank columns do not fit the core with a 100 um spine"
}

set keepouts {}
foreach name $banks index {0 1 2 3 4 5 6 7} {
    set x      [expr {$margin_x + floor([lindex $column_x [expr {$index / 4}]] / $site_width) * $site_width}]
    set y      [expr {$margin_y + [lindex $row_y [expr {$index % 4}]]}]
    set orient [lindex $row_orient [expr {$index % 4}]]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    if {$orient eq "MX"} {
        lappend keepouts [list $x [expr {$y + $bank_height}] [expr {$x + $bank_width}] [expr {$y + $bank_height + $halo}]]
    } else {
        lappend keepouts [list $x [expr {$y - $halo}] [expr {$x + $bank_width}] $y]
    }
}

# The gap between the two pairs of a column faces no pins. Cells placed
# there sit far from their logic and pull long nets across the banks.
foreach column $column_x {
    set x [expr {$margin_x + floor($column / $site_width) * $site_width}]
    lappend keepouts [list $x [expr {$margin_y + [lindex $row_y 1] + $bank_height}] \
        [expr {$x + $bank_width}] [expr {$margin_y + [lindex $row_y 2]}]]
}

set desc_x [expr {$margin_x + floor(($core_width - $desc_width) / $site_width) * $site_width}]
set desc_y $margin_y
place_macro -macro_name [lindex $descriptor 0] -location [list $desc_x $desc_y] -orientation MX -exact
lappend keepouts [list $desc_x [expr {$desc_y + 64.36}] [expr {$desc_x + $desc_width}] [expr {$desc_y + 64.36 + $halo}]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Pin-edge keep-outs hold the halo free for pin access.
foreach box $keepouts {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# A row shorter than the 75.6 um TopMetal1 strap pitch may miss every
# strap, and its rail would float (the strip west of the bank columns).
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 80.0

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------

proc edge_range {edge from to} {
    return [format "%s:%.2f-%.2f" $edge $from $to]
}
set x0 $margin_x
set y0 $margin_y

set_io_pin_constraint -group -order -pin_names {clk_smp rst_smp_n} \
    -region [edge_range left [expr {$y0 + 10}] [expr {$y0 + 30}]]
set_io_pin_constraint -group -pin_names [get_ports {adc_*}] \
    -region [edge_range left [expr {$y0 + 40}] [expr {$y0 + 480 * $scale_y}]]

set_io_pin_constraint -group -order -pin_names {clk_rd rst_rd_n} \
    -region [edge_range right [expr {$y0 + 480 * $scale_y - 30}] [expr {$y0 + 480 * $scale_y}]]
set_io_pin_constraint -group -pin_names [get_ports {rd_*}] \
    -region [edge_range right [expr {$y0 + 105 * $scale_y}] [expr {$y0 + 480 * $scale_y - 40}]]

set_io_pin_constraint -group -order -pin_names {hclk hresetn} \
    -region [edge_range top [expr {$x0 + 1780 * $scale_x}] [expr {$x0 + 1780 * $scale_x + 20}]]
set_io_pin_constraint -group -pin_names [get_ports {ahb_*}] \
    -region [edge_range top [expr {$x0 + 1780 * $scale_x + 30}] [expr {$x0 + 2400 * $scale_x - 10}]]

set_io_pin_constraint -group -order -pin_names {scan_clk} \
    -region [edge_range bottom [expr {$x0 + 400 * $scale_x}] [expr {$x0 + 400 * $scale_x + 10}]]
set_io_pin_constraint -group -pin_names [get_ports {scan_en test_mode scan_in[*] scan_out[*]}] \
    -region [edge_range bottom [expr {$x0 + 420 * $scale_x}] [expr {$x0 + 1580 * $scale_x}]]

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 1

# ------------------------------------------------------------
# Save
# ------------------------------------------------------------

write_db $out_dir/2_floorplan.odb

set file [open $out_dir/reports/floorplan.txt w]
puts $file [format "%-24s %10.2f x %.2f um" "core"       $core_width $core_height]
puts $file [format "%-24s %10.2f x %.2f um" "die"        $die_width $die_height]
puts $file [format "%-24s %10.0f um2" "standard cells"   $cell_area]
puts $file [format "%-24s %10.0f um2" "macros"           $macro_area]
puts $file [format "%-24s %10.1f %%" "utilisation"       [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $file [format "%-24s %10.1f um" "bank channel"      $channel]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        puts $file [format "%-44s %-4s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
close $file
