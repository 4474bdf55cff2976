# ============================================================
# cts.tcl    Clock trees and macro clock taps
# ============================================================

source flow/setup.tcl

read_db $out_dir/4_place.odb
read_constraints $sdc_files
source $platform/setRC.tcl

# Clock nets above the leaves route on Metal5 and TopMetal1, so they are
# estimated with Metal5, the more resistive of the two. Leaf nets are
# short enough that the difference stays within a few ps.
set_routing_layers -signal Metal1-TopMetal1 -clock Metal5-TopMetal1
set_wire_rc -clock -layer Metal5

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------
# Settings
# ------------------------------------------------------------

set trunk_cell       sg13g2_buf_16
set tap_cell         sg13g2_buf_8
set trunk_step       550.0
set tree_step        400.0
set clock_wire_limit 600.0

# ------------------------------------------------------------
# Helpers
# ------------------------------------------------------------

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Connections are made through the timer's netlist commands, so that the
# tree builder sees them. Objects are kept as odb nets and terminals.
proc sta_net {net} {
    return [get_nets [$net getName]]
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc reconnect {iterm net} {
    set pin [sta_pin $iterm]
    if {[$iterm getNet] ne "NULL"} {
        disconnect_pin [sta_net [$iterm getNet]] $pin
    }
    if {$net ne "NULL"} {
        connect_pin [sta_net $net] $pin
    }
}

# A placed buffer from input_net to a new net named after it
proc add_buffer {name master x y input_net} {
    make_instance $name $master
    set output [make_net ${name}_out]
    connect_pin $output $name/X
    connect_pin [sta_net $input_net] $name/A
    set inst [$::block findInst $name]
    set x [expr {min(max($x, [$::core xMin] / double($::dbu) + 2.0), [$::core xMax] / double($::dbu) - 10.0)}]
    set y [expr {min(max($y, [$::core yMin] / double($::dbu) + 2.0), [$::core yMax] / double($::dbu) - 6.0)}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set net [sta::sta_to_db_net $output]
    $net setSigType CLOCK
    return $net
}

# Buffers spaced at most step um apart along a Manhattan path, the last
# one on the final point
proc add_buffer_line {prefix master points step input_net} {
    set net   $input_net
    set index 0
    lassign [lindex $points 0] x0 y0
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set count  [expr {max(1, int(ceil($length / $step)))}]
        for {set i 1} {$i <= $count} {incr i} {
            set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
            set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
            set net [add_buffer ${prefix}_$index $master $x $y $net]
            incr index
        }
        lassign $point x0 y0
    }
    return $net
}

proc fanout {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

proc move_loads {from_net to_net keep} {
    foreach iterm [$from_net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] in $keep} continue
        reconnect $iterm $to_net
    }
}

# Loads of a net split into groups of at most limit pins by halving the
# wider side, each group behind a buffer at its centre
proc split_loads {net limit master} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [list $iterm {*}[pin_xy $iterm]]
        }
    }
    if {[llength $loads] <= $limit} {
        return 0
    }
    set groups [list $loads]
    while {[tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] > $limit} {
        set next {}
        foreach group $groups {
            if {[llength $group] <= $limit} {
                lappend next $group
                continue
            }
            set xs [lmap load $group {lindex $load 1}]
            set ys [lmap load $group {lindex $load 2}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set group [lsort -real -index $axis $group]
            set half  [expr {[llength $group] / 2}]
            lappend next [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
        }
        set groups $next
    }
    set index 0
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        set output [add_buffer [$net getName]_split_$index $master $x $y $net]
        foreach load $group {
            reconnect [lindex $load 0] $output
        }
        incr index
    }
    return [llength $groups]
}

# ------------------------------------------------------------
# Clock muxes
# ------------------------------------------------------------

# Global placement pulls each clock mux towards the middle of its
# registers. Each is moved next to its clock pin and fixed once legal,
# because the tree builder otherwise moves it back to the middle.
set clock_roots {}
set clock_muxes {}
foreach port {clk_smp hclk clk_rd} {
    set bterm [$block findBTerm $port]
    set mux   [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set box   [$bterm getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x     [expr {min(max($x, [$core xMin] / double($dbu) + 2.0), [$core xMax] / double($dbu) - 12.0)}]
    set y     [expr {min(max($y, [$core yMin] / double($dbu) + 2.0), [$core yMax] / double($dbu) - 6.0)}]
    $mux setLocation [dbu $x] [dbu $y]
    lappend clock_muxes $mux
    dict set clock_roots $port [[$mux findITerm X] getNet]
}

# ------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------

# The tree builder ignores clock latency set on pins, so the macro clock
# pins leave the tree here and are driven from their own taps below.
set smp_root [dict get $clock_roots clk_smp]
set macros   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        reconnect [$inst findITerm A_CLK] NULL
        lappend macros $inst
    }
}

# ------------------------------------------------------------
# clk_smp trunk
# ------------------------------------------------------------

set mux [[$smp_root getFirstOutput] getInst]
lassign [pin_xy [$mux findITerm X]] root_x root_y

set banks [lmap inst $macros {expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" ? $inst : [continue]}}]
set west_x [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] xMin}]]
set west_right 0.0
set east_left  1e9
set band_top   1e9
foreach inst $banks {
    set box [$inst getBBox]
    set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
    if {[$box xMin] == $west_x} {
        set west_right [expr {max($west_right, [$box xMax] / double($dbu))}]
    } else {
        set east_left [expr {min($east_left, [$box xMin] / double($dbu))}]
    }
}
set spine_x [expr {($west_right + $east_left) / 2.0}]
set trunk_y [expr {$band_top - 16.0}]

set root_net  [add_buffer clk_smp_root $trunk_cell [expr {$root_x + 4.0}] $root_y $smp_root]
set spine_net [add_buffer_line clk_smp_south $trunk_cell \
    [list [list $root_x $root_y] [list $root_x $trunk_y] [list $spine_x $trunk_y]] $trunk_step $root_net]

# The register tree starts at the middle of its sinks, which the trunk
# reaches up the spine.
set sum_x 0.0
set sum_y 0.0
set sinks {}
foreach iterm [$smp_root getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $mux} continue
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend sinks $iterm
}
set centre_x [expr {$sum_x / [llength $sinks]}]
set centre_y [expr {$sum_y / [llength $sinks]}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[dbu $centre_x] > [$box xMin] && [dbu $centre_x] < [$box xMax] && [dbu $centre_y] > [$box yMin] && [dbu $centre_y] < [$box yMax]} {
        set centre_y $trunk_y
    }
}
set register_net [add_buffer_line clk_smp_spine $trunk_cell \
    [list [list $spine_x $trunk_y] [list $spine_x $centre_y] [list $centre_x $centre_y]] $trunk_step $spine_net]

move_loads $smp_root $register_net [list $mux [$block findInst clk_smp_root]]
puts [format "cts: clk_smp trunk to %.0f %.0f um, %d sinks" $centre_x $centre_y [llength $sinks]]

# ------------------------------------------------------------
# Stray gated registers
# ------------------------------------------------------------

# A gated register placed far from the rest of its gate's registers
# hangs on a long repeated leg of the gate's tree and arrives late (in
# run 13 the top byte of the high band's spare history sat 880 um away,
# 0.52 ns after the mean). Such registers join the others before the
# tree is built, and repair after the tree buffers their data nets.
set stray_limit 500.0
set strays      0
foreach gate [$block getInsts] {
    if {![string match *gcp* [[$gate getMaster] getName]]} continue
    set registers {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            lappend registers [$iterm getInst]
        }
    }
    if {[llength $registers] < 8} continue
    set xs [lmap register $registers {lindex [$register getLocation] 0}]
    set ys [lmap register $registers {lindex [$register getLocation] 1}]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach register $registers {
        lassign [$register getLocation] x y
        if {abs($x - $centre_x) + abs($y - $centre_y) > [dbu $stray_limit]} {
            $register setLocation $centre_x $centre_y
            incr strays
        }
    }
}
puts "cts: $strays gated registers moved to their gate's registers"

# ------------------------------------------------------------
# Clock gate taps
# ------------------------------------------------------------

# A clock gate hung on the register tree arrives with the registers, and
# its own branch (gate and tree below it, about 0.75 ns) then comes on
# top: in run 15 the low band's taps gate reached its registers 0.38 ns
# after the mean on estimated wire and 0.41 ns on the routed layout, and
# moving gates up the tree found no net near the mean. Each gate therefore
# leaves the register tree and is driven by a repeated line from the
# trunk, which arrives early; the repair stage then puts delay cells ahead
# of each gate until its registers arrive at the mean.
#
# Gates are split into regions of at most region_size um across, each
# reached by its own line from the root, and each region into groups of
# at most eight gates behind one driver. The lines leave the trunk at the
# root, not at the spine: the spine arrives 0.45 ns later, and in a trial
# the extra load there delayed the macro taps by up to 0.25 ns. Their
# buffers stand at most gate_step apart, below the repeater limit of the
# clock net repair.
set region_size  600.0
set gate_step    550.0
set gate_pins    {}
foreach iterm [$register_net getITerms] {
    if {[$iterm isInputSignal] && [string match *gcp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_pins [list $iterm {*}[pin_xy $iterm]]
    }
}

# Items {object x y} split by halving the wider side until each part has at
# most count items and spans at most size um
proc halve {items count size} {
    set parts [list $items]
    set done  {}
    while {[llength $parts]} {
        set part  [lindex $parts 0]
        set parts [lrange $parts 1 end]
        set xs [lmap item $part {lindex $item 1}]
        set ys [lmap item $part {lindex $item 2}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $part] <= $count && $width <= $size && $height <= $size} {
            lappend done $part
            continue
        }
        set part [lsort -real -index [expr {$width > $height ? 1 : 2}] $part]
        set half [expr {[llength $part] / 2}]
        lappend parts [lrange $part 0 [expr {$half - 1}]] [lrange $part $half end]
    }
    return $done
}

proc centre {items} {
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double([llength $items])}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double([llength $items])}]
    return [list $x $y]
}

# Buffers spaced evenly along the whole of a Manhattan path, at most step
# um apart, the last one on the final point
proc add_buffer_path {prefix master points step input_net} {
    set lengths {}
    set total   0.0
    lassign [lindex $points 0] x0 y0
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
        lassign $point x0 y0
    }
    set count [expr {max(1, int(ceil($total / $step)))}]
    set net   $input_net
    for {set i 1} {$i <= $count} {incr i} {
        set left [expr {$total * $i / double($count)}]
        lassign [lindex $points 0] x0 y0
        foreach point [lrange $points 1 end] {
            lassign $point x1 y1
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$left <= $length || $point eq [lindex $points end]} {
                set share [expr {$length > 0 ? min(1.0, $left / $length) : 1.0}]
                set x [expr {$x0 + ($x1 - $x0) * $share}]
                set y [expr {$y0 + ($y1 - $y0) * $share}]
                break
            }
            set left [expr {$left - $length}]
            lassign $point x0 y0
        }
        set net [add_buffer ${prefix}_[expr {$i - 1}] $master $x $y $net]
    }
    return $net
}

# Lines from the root run east 42 um above the macros along the core's
# south edge (the segment table), as the segment table's own tap does.
set line_y $root_y
foreach inst $macros {
    set top [expr {[[$inst getBBox] yMax] / double($dbu)}]
    if {$top < $band_top} {
        set line_y [expr {max($line_y, $top + 42.0)}]
    }
}
if {[llength $gate_pins]} {
    foreach item $gate_pins {
        reconnect [lindex $item 0] NULL
    }
    # The lines get a root buffer of their own beside the trunk's, which
    # in a trial slowed every tap by 0.06 ns when it drove them too.
    set gate_root [add_buffer clk_smp_gates $trunk_cell [expr {$root_x + 4.0}] [expr {$root_y + 6.0}] $smp_root]
    set region_index 0
    set group_count  0
    foreach region [halve $gate_pins 64 $region_size] {
        lassign [centre $region] x y
        # Up the core's west edge to the row above the root, east below
        # the banks, then to the region
        set source $gate_root
        set path   [list [list $root_x $root_y] [list $root_x $line_y] [list $x $line_y] [list $x $y]]
        set net [add_buffer_path clk_smp_gtap_${region_index}_trunk $trunk_cell $path $gate_step $source]
        set group_index 0
        foreach group [halve $region 8 1e9] {
            lassign [centre $group] group_x group_y
            set output [add_buffer clk_smp_gtap_${region_index}_driver_$group_index sg13g2_buf_8 \
                $group_x $group_y $net]
            foreach item $group {
                reconnect [lindex $item 0] $output
            }
            incr group_index
            incr group_count
        }
        puts [format "cts: clock gate region %d at %.0f %.0f um, %d gates, from %s" \
            $region_index $x $y [llength $region] [$source getName]]
        incr region_index
    }
    puts "cts: [llength $gate_pins] clock gates on $region_index regions and $group_count drivers"
}

# ------------------------------------------------------------
# Write data taps
# ------------------------------------------------------------

# The write data registers drive every bank's A_DIN through the write
# buffers and stand within 0.1 ns of the mean register arrival (finding
# B3). Synthesis keeps one copy of them, in a row 540 um long along bank
# 0's south edge, west of the spine, where the register tree's branch
# points lie across a bank or far to the east: in runs 15 to 17 they
# arrived up to 0.13 to 0.18 ns after the mean once routed, and four
# attempts inside the register tree did not bring them within the limit
# (runs/r17_bank_crossings.rst). They therefore leave the register tree
# as the clock gates do: each region of at most wtap_size um gets a line
# from the gate lines' root and a tap buffer at its middle with a tree of
# its own below it, and the repair stage and the eco stage put delay
# cells ahead of the tap buffer until its registers arrive at the mean,
# on the estimate and then on the extracted layout.
set wtap_size 300.0

# Registers in the fan-in of a pin, through combinational cells
proc fanin_registers {iterm depth found_var} {
    upvar $found_var found
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 16} return
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[dict exists $found [$inst getName]]} continue
        dict set found [$inst getName] [expr {[$master isSequential] && ![$master isBlock]}]
        if {[$master isSequential] || [$master isBlock]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                fanin_registers $input [expr {$depth + 1}] found
            }
        }
    }
}

set visited {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    foreach iterm [$inst getITerms] {
        if {[string match A_DIN* [[$iterm getMTerm] getName]]} {
            fanin_registers $iterm 0 visited
        }
    }
}
set wtap_pins {}
foreach iterm [$register_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $visited $name] && [dict get $visited $name]} {
        lappend wtap_pins [list $iterm {*}[pin_xy $iterm]]
    }
}
set wtap_nets {}
if {[llength $wtap_pins]} {
    set wtap_regions [halve $wtap_pins [llength $wtap_pins] $wtap_size]
    if {![info exists gate_root]} {
        set gate_root [add_buffer clk_smp_gates $trunk_cell [expr {$root_x + 4.0}] [expr {$root_y + 6.0}] $smp_root]
    }
    # A root of their own beside the gate lines' when those leave no room
    # within the fanout limit of 8
    set wtap_root $gate_root
    if {[fanout $gate_root] + [llength $wtap_regions] > 8} {
        set wtap_root [add_buffer clk_smp_wtaps $trunk_cell [expr {$root_x + 8.0}] [expr {$root_y + 6.0}] $smp_root]
    }
    foreach region $wtap_regions {
        set index [llength $wtap_nets]
        lassign [centre $region] x y
        set path [list [list $root_x $root_y] [list $root_x $line_y] [list $x $line_y] [list $x $y]]
        set net  [add_buffer_path clk_smp_wtap_${index}_trunk $trunk_cell $path $gate_step $wtap_root]
        set output [add_buffer clk_smp_wtap_${index}_driver sg13g2_buf_8 $x $y $net]
        foreach item $region {
            reconnect [lindex $item 0] $output
        }
        lappend wtap_nets $output
        puts [format "cts: write data tap %d at %.0f %.0f um, %d registers" $index $x $y [llength $region]]
    }
}
set line_roots {}
if {[info exists gate_root]} {
    lappend line_roots $gate_root
}
if {[info exists wtap_root] && $wtap_root ne $gate_root} {
    lappend line_roots $wtap_root
}
foreach root $line_roots {
    if {[fanout $root] > 8} {
        error "cts: [$root getName] drives [fanout $root] lines, more than 8"
    }
}

# ------------------------------------------------------------
# Register trees
# ------------------------------------------------------------

set tree_nets [list $register_net [dict get $clock_roots hclk] [dict get $clock_roots clk_rd] {*}$wtap_nets]
foreach inst [$block getInsts] {
    if {[string match *gcp* [[$inst getMaster] getName]]} {
        lappend tree_nets [[$inst findITerm GCLK] getNet]
    }
}

detailed_placement
foreach mux $clock_muxes {
    $mux setPlacementStatus FIRM
}
estimate_parasitics -placement

# The fanout limit of 8 in the kit's Liberty holds on clock nets too.
clock_tree_synthesis \
    -clk_nets                     [join [lmap net $tree_nets {$net getName}] " "] \
    -buf_list                     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf                     sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size         8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers     $tree_step \
    -repair_clock_nets \
    -apply_ndr                    none

# ------------------------------------------------------------
# Tree buffers on the far side of a bank
# ------------------------------------------------------------

# A branch point that falls inside a bank is moved to the nearest free
# row, which can lie on the far side of the bank from every load of the
# buffer placed there. In run 16 eight such buffers stood in the channel
# north of bank 0 and drove 25 leaves south of it. Their routed nets went
# round the bank's west end, which the placement estimate does not see:
# the leaves' registers, 37 write broadcast registers among them, came
# 0.05 ns later against the mean than estimated on average and up to
# 0.124 ns later (runs/r17_bank_crossings.rst). A buffer that drives only
# leaves, all across one bank, moves to the middle of its leaves with the
# dummy loads (clkload) that the tree builder put beside it, so that its
# input net crosses the bank instead; that net also serves buffers on
# the near side and the router takes it over the bank on TopMetal1, as
# it did the level-4 net of run 16. A move that would put a second bank
# between the buffer and its driver is not made, and a buffer with loads
# on both sides keeps its place.
#
# The moved buffers lengthen their driver's net by the crossing and a run
# along the far side, which the estimate does see: in a trial on run
# 16's placement the registers below them stood 0.07 to 0.11 ns after
# the mean at this stage, where run 16 found the same lateness only once
# routed. The repair stage and the eco stage then balance on what is
# seen. Copying the driver across the bank, moving buffers of higher
# levels as well, moving leaves to another buffer, or lifting late
# subtrees one level up the tree made whole branches later or the tree
# less balanced in trials (broadcast offset 0.103 to 0.19 ns on the
# estimate, spread up to 1.1 ns) and is not done.
proc banks_between {x1 y1 x2 y2} {
    set found {}
    foreach inst $::macros {
        set box [$inst getBBox]
        set left   [expr {[$box xMin] / double($::dbu)}]
        set right  [expr {[$box xMax] / double($::dbu)}]
        set bottom [expr {[$box yMin] / double($::dbu)}]
        set top    [expr {[$box yMax] / double($::dbu)}]
        if {min($y1, $y2) <= $bottom && max($y1, $y2) >= $top
            && (($x1 > $left && $x1 < $right) || ($x2 > $left && $x2 < $right))} {
            lappend found [$inst getName]
        }
    }
    return $found
}

set crossing_moves 0
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_\d+_} [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    set net    [$output getNet]
    set input  [[$inst findITerm A] getNet]
    if {$net eq "NULL" || $input eq "NULL" || [$input getFirstOutput] eq "NULL"} continue
    set loads   {}
    set dummies {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match clkload* [[$iterm getInst] getName]]} {
            lappend dummies [$iterm getInst]
        } else {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} continue
    lassign [pin_xy $output] x y
    set macro ""
    foreach iterm $loads {
        lassign [pin_xy $iterm] load_x load_y
        set between [banks_between $x $y $load_x $load_y]
        if {![string match clkbuf_leaf_* [[$iterm getInst] getName]] || [llength $between] != 1
            || ($macro ne "" && $between ne $macro)} {
            set macro ""
            break
        }
        set macro $between
    }
    if {$macro eq ""} continue
    set load_x [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [pin_xy $iterm] 0}]] / [llength $loads]}]
    set load_y [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [pin_xy $iterm] 1}]] / [llength $loads]}]
    lassign [pin_xy [$input getFirstOutput]] driver_x driver_y
    if {[llength [banks_between $driver_x $driver_y $load_x $load_y]] > 1} continue
    $inst setLocation [dbu $load_x] [dbu $load_y]
    $inst setPlacementStatus PLACED
    foreach dummy $dummies {
        $dummy setLocation [dbu [expr {$load_x + 4.0}]] [dbu $load_y]
        $dummy setPlacementStatus PLACED
    }
    puts [format "cts: %s moved from %.0f %.0f to %.0f %.0f, its %d leaves lie across %s" \
        [$inst getName] $x $y $load_x $load_y [llength $loads] [join $macro]]
    incr crossing_moves
}
puts "cts: $crossing_moves tree buffers moved to their leaves' side of a bank"


# Leaf clusters in the bank channels hang far from the branch points,
# which obstruction-aware placement moves out of the macros into the
# spine. Long clock wires get repeaters.
repair_clock_nets -max_wire_length $clock_wire_limit

# ------------------------------------------------------------
# Fanout limit
# ------------------------------------------------------------

# The tree builder leaves the first level of small trees driving up to
# 32 loads, past the kit's fanout limit of 8, so those nets get one more
# level of buffers.
set split   0
set pending [dict values $clock_roots]
while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[split_loads $net 8 sg13g2_buf_8]} {
        incr split
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2)_} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
puts "cts: $split clock nets split for fanout"

# ------------------------------------------------------------
# Macro clock taps
# ------------------------------------------------------------

# Facing banks share one tap in the middle of their channel. A macro
# alone gets its tap just past its pin-edge keep-out.
set groups {}
foreach inst $macros {
    set pin [$inst findITerm A_CLK]
    lassign [pin_xy $pin] x y
    set found -1
    for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [pin_xy [lindex $groups $i 0 0]] other_x other_y
        if {abs($other_x - $x) < 1.0 && abs($other_y - $y) < 120.0} {
            set found $i
        }
    }
    if {$found < 0} {
        lappend groups [list [list $pin $inst]]
    } else {
        lset groups $found [linsert [lindex $groups $found] end [list $pin $inst]]
    }
}

set index 0
foreach group $groups {
    set name clk_smp_tap_$index
    lassign [pin_xy [lindex $group 0 0]] x y
    if {[llength $group] > 1} {
        set y [expr {([lindex [pin_xy [lindex $group 0 0]] 1] + [lindex [pin_xy [lindex $group 1 0]] 1]) / 2.0}]
        set path [list [list $spine_x $trunk_y] [list $spine_x $y] [list $x $y]]
        set net  [add_buffer_line ${name}_trunk $trunk_cell $path $trunk_step $spine_net]
    } else {
        set box  [[lindex $group 0 1] getBBox]
        set y    [expr {abs($y - [$box yMax] / double($dbu)) < abs($y - [$box yMin] / double($dbu)) ? $y + 42.0 : $y - 42.0}]
        set path [list [list $root_x $root_y] [list $root_x $y] [list $x $y]]
        set net  [add_buffer_line ${name}_trunk $trunk_cell $path $trunk_step $root_net]
    }
    set output [add_buffer ${name}_driver $tap_cell [expr {$x + 2.0}] $y $net]
    foreach member $group {
        reconnect [lindex $member 0] $output
    }
    incr index
}

# ------------------------------------------------------------
# Late leaves
# ------------------------------------------------------------

# A leaf cluster in a bank channel can hang on a long leg of the register
# tree that the clock net repair has repeated. In run 27 three leaves of
# bank 6's and 7's read data registers sat behind two repeaters on a
# 780 um net, arrived 0.31 ns after the mean on the estimate and 0.43 ns
# once routed, and no clock net nearby arrived early enough to take
# them. Leaves that arrive more than late_window after the mean of the
# register tree therefore leave it, in groups of at most eight within
# late_size um, for a line off the spine with a driver of its own, as
# the macro taps do. The repair stage and the eco stage then put delay
# ahead of each driver until its registers arrive at the mean, and the
# repeaters left without loads are removed.
set late_window 0.2
set late_size   300.0

proc arrival {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set times  {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ slow \S+ clk_smp \^ \(clock prop\)} [$path tag]]} {
                lappend times [expr {[$path arrival] * 1e9}]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "cts: no clk_smp arrival at [get_full_name $pin]"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Buffers below a net, through buffers only, that drive registers
proc leaf_drivers {net} {
    set found   {}
    set pending [list $net]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                if {[[$inst findITerm X] getNet] ne "NULL"} {
                    lappend pending [[$inst findITerm X] getNet]
                }
            } elseif {[$master isSequential] && ![$master isBlock]} {
                set driver [[$net getFirstOutput] getInst]
                if {$driver ni $found} {
                    lappend found $driver
                }
            }
        }
    }
    return $found
}

set_propagated_clock [get_clocks clk_smp]
estimate_parasitics -placement
set leaf_times {}
set all_times  {}
foreach leaf [leaf_drivers $register_net] {
    set times {}
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
            lappend times [arrival [sta_pin $iterm]]
        }
    }
    dict set leaf_times $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend all_times {*}$times
}
set tree_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
set late_leaves {}
dict for {leaf time} $leaf_times {
    if {$time - $tree_mean > $late_window} {
        lappend late_leaves [list $leaf {*}[pin_xy [$leaf findITerm A]]]
        puts [format "cts: leaf %s %+.3f ns from the register tree's mean" [$leaf getName] [expr {$time - $tree_mean}]]
    }
}

set late_index 0
foreach group [halve $late_leaves 8 $late_size] {
    set name clk_smp_ltap_$late_index
    lassign [centre $group] x y
    set path   [list [list $spine_x $trunk_y] [list $spine_x $y] [list $x $y]]
    set net    [add_buffer_line ${name}_trunk $trunk_cell $path $trunk_step $spine_net]
    set output [add_buffer ${name}_driver $tap_cell [expr {$x + 2.0}] $y $net]
    set removed 0
    foreach item $group {
        set input [[lindex $item 0] findITerm A]
        set old   [$input getNet]
        reconnect $input $output
        # Drivers left with no load but the tree builder's dummy loads go
        while {[$old getFirstOutput] ne "NULL"} {
            set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
            if {[llength [lmap inst $loads {expr {[string match clkload* [$inst getName]] ? [continue] : $inst}}]]} break
            set driver [[$old getFirstOutput] getInst]
            if {![regexp {^(wire|clkbuf_)} [$driver getName]]} break
            set above [[$driver findITerm A] getNet]
            foreach inst [concat $loads [list $driver]] {
                delete_instance [$inst getName]
                incr removed
            }
            delete_net [$old getName]
            set old $above
        }
    }
    puts [format "cts: late leaf tap %d at %.0f %.0f um, %d leaves, %d cells removed" \
        $late_index $x $y [llength $group] $removed]
    incr late_index
}
puts "cts: $late_index late leaf taps"
foreach net [list $root_net $spine_net] {
    if {[fanout $net] > 8} {
        error "cts: trunk net [$net getName] drives [fanout $net] loads, more than 8"
    }
}

# ------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------

detailed_placement
check_placement -verbose

write_db $out_dir/5_1_cts_tree.odb
