# ============================================================
# route.tcl    Global and detailed routing with antenna repair
# ============================================================

source flow/setup.tcl

read_db $out_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_files
source $platform/setRC.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block   [ord::get_db_block]
set reports $out_dir/reports
set started [clock seconds]

# The channel write buffers' nets are held only through placement and
# the tree, and take antenna diodes and repair from here on.
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
file delete {*}[glob -nocomplain $reports/route_*.rpt]

proc minutes_since {start} {
    return [format "%.1f" [expr {([clock seconds] - $start) / 60.0}]]
}

# ------------------------------------------------------------
# Tracks and layers
# ------------------------------------------------------------

# The platform's tracks miss the cells' pin grid, so every grid is
# rebuilt here on the 0.48 x 0.42 um pitch, whatever the floorplan left.
foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}
make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# TopMetal2 carries only the supply straps.
set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1

# Crowding Metal2 slows detailed routing more than anything else.
# Metal5 and TopMetal1 take no adjustment, because the SRAM straps
# already leave one or two Metal5 tracks a cell at the bank columns'
# edges, and 0.15 there overflowed 97 cells (50 extra iterations).
set_global_routing_layer_adjustment Metal1             0.80
set_global_routing_layer_adjustment Metal2             0.65
set_global_routing_layer_adjustment Metal3             0.50
set_global_routing_layer_adjustment Metal4             0.15
set_global_routing_layer_adjustment Metal5-TopMetal1   0.0

# The SRAMs' abstracts leave gaps on Metal2 to Metal4 between their own
# shapes, which global routing counts as room. Nets from the east
# channels to the south band were routed through them over bank 4 and
# ended in over 400 shorts and spacing faults against the macros' Metal4
# supply pins (run 13). Signals cross the macros on Metal5 and TopMetal1
# only, and a 2 um strip at the pin edge stays open for pin access.
set tech [[ord::get_db] getTech]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box    [$inst getBBox]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set y1     [$box yMin]
    set y2     [$box yMax]
    if {[$inst getOrient] eq "MX"} {
        set y2 [expr {$y2 - $margin}]
    } else {
        set y1 [expr {$y1 + $margin}]
    }
    foreach layer {Metal2 Metal3 Metal4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $y1 [$box xMax] $y2
    }
}

# ------------------------------------------------------------
# Antenna diodes at the SRAM pins
# ------------------------------------------------------------

# The router's check reads the SRAM pins' gate areas from the LEF but
# not the Metal2 that each input pin carries inside the macro. One diode
# goes beside each SRAM input pin, and beside each register gate on an
# SRAM output, of a net longer than 150 um. Shorter nets, the channel's read data and write
# buffer nets among them, join their driver within Metal2 and get none:
# in the full channel strip their diodes were legalised up to 220 um away
# and added 68 fF to A_DOUT nets and 1.1 ns of slew to an A_ADDR net
# (run 14). A diode that legalisation moves more than 60 um (the 40 um
# halo in front of an SRAM pin and a row of the strip) is taken out again.
# Pins tied by a tie cell get none. Their tie cells stand in the channel
# row in front of them, and each BIST address pin has one of its own,
# because its Metal2 inside the macro alone takes most of the Metal2 that
# the kit allows ahead of its gate (flow/bank_channels.tcl).
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set dbu          [$block getDbUnitsPerMicron]
set diodes       {}

proc place_diode {net x y} {
    global block diode_master diodes
    set inst [odb::dbInst_create $block $diode_master macro_diode_[llength $diodes]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    odb::dbITerm_connect [$inst findITerm A] $net
    lappend diodes [list $inst $x $y]
}

proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set box [$iterm getBBox]
        }
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend xs [[$bpin getBBox] xMin]
            lappend ys [[$bpin getBBox] yMin]
        }
    }
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

set short_nets 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        if {[net_span $net] < 150.0} {
            incr short_nets
            continue
        }
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
            set box [$iterm getBBox]
            place_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    place_diode $net $x $y
                }
            }
        }
    }
}
global_connect
detailed_placement

set dropped 0
foreach entry $diodes {
    lassign $entry inst x y
    lassign [$inst getLocation] placed_x placed_y
    if {abs($placed_x - $x) + abs($placed_y - $y) > 60 * $dbu} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}
check_placement -verbose
puts "route: [expr {[llength $diodes] - $dropped}] antenna diodes at SRAM pins, $dropped dropped after legalisation, $short_nets pins on nets under 150 um"

# ------------------------------------------------------------
# Global routing
# ------------------------------------------------------------

# Overflow stops the stage here, ahead of the long detailed route.
if {[catch {global_route -congestion_report_file $reports/route_congestion.rpt -verbose} message]} {
    puts "route: global routing failed ($message)"
    puts "route: congestion markers are in $reports/route_congestion.rpt"
    exit 1
}
estimate_parasitics -global_routing
set hold_before [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
set setup_before [worst_slack -corner slow -max]

# ------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------

# Only hold is repaired here. Setup reads about 0.6 ns pessimistic on
# global-route parasitics, so a setup repair would add needless cells.
set hold_buffers 0
if {$hold_before < 0.0} {
    set count_before [llength [$block getInsts]]
    global_route -start_incremental
    repair_timing -hold -hold_margin 0.03
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
    set hold_buffers [expr {[llength [$block getInsts]] - $count_before}]
    estimate_parasitics -global_routing
}
set hold_after  [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
set setup_after [worst_slack -corner slow -max]

# ------------------------------------------------------------
# Antenna repair on the global routes
# ------------------------------------------------------------

# A margin of 30% leaves room for the detours of detailed routing.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
set antenna_global [check_antennas -report_file $reports/route_antennas_global.rpt]

write_db $out_dir/6_groute.odb
set global_minutes [minutes_since $started]

# ------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------

# The thread count comes from NUM_THREADS, so a rerun repeats exactly.
set detail_started [clock seconds]
set route_options [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# Rerouted nets can break the antenna rule again, and each round
# costs another detailed route. In run 15 one net along the west edge
# (470 um of Metal2 into an o21ai input) still broke it after two rounds
# at a 30% margin, so up to two more rounds follow at 50%.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 4} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin [expr {$antenna_rounds < 2 ? 30 : 50}]
    detailed_route {*}$route_options
    incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $reports/route_antennas.rpt]
set detail_minutes [minutes_since $detail_started]

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------

set violations 0
set drc_file [open $reports/route_drc.rpt]
foreach line [split [read $drc_file] \n] {
    if {[string match "violation type*" $line]} {
        incr violations
    }
}
close $drc_file

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}

# An unclean result is kept under another name, so that make does not
# take it for a finished stage.
set clean [expr {$violations == 0 && $antenna_nets == 0 && $unrouted == 0}]
if {$clean} {
    write_db $out_dir/7_route.odb
} else {
    write_db $out_dir/7_route_unclean.odb
}

set file [open $reports/route.txt w]
puts $file [format "%-34s %12s"      "global routing overflow"         0]
puts $file [format "%-34s %12.3f ns" "setup WNS slow, global route"    $setup_before]
puts $file [format "%-34s %12.3f ns" "hold WNS, global route"          $hold_before]
puts $file [format "%-34s %12d"      "instances added by hold repair"  $hold_buffers]
puts $file [format "%-34s %12.3f ns" "setup WNS slow, after repair"    $setup_after]
puts $file [format "%-34s %12.3f ns" "hold WNS, after repair"          $hold_after]
puts $file [format "%-34s %12d"      "antenna nets, global route"      $antenna_global]
puts $file [format "%-34s %12d"      "antenna rounds after routing"    $antenna_rounds]
puts $file [format "%-34s %12d"      "antenna nets, final"             $antenna_nets]
puts $file [format "%-34s %12d"      "router violations"               $violations]
puts $file [format "%-34s %12d"      "unrouted signal nets"            $unrouted]
puts $file [format "%-34s %12s min"  "global routing and repair"       $global_minutes]
puts $file [format "%-34s %12s min"  "detailed routing"                $detail_minutes]
puts $file [format "%-34s %12d"      "threads"                         $::env(NUM_THREADS)]
close $file

if {!$clean} {
    puts "route: $violations router violations, $antenna_nets antenna nets, $unrouted unrouted nets"
    exit 1
}
