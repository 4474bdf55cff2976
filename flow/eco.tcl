# ============================================================
# eco.tcl    Timing repair on the routed database
# ============================================================

# Two passes, each in a session of its own. The func pass repairs slew,
# capacitance, setup and hold. The shift pass repairs the hold of shift
# mode, where every register runs on scan_clk and the crossings between
# the functional clocks become timed paths.
source flow/setup.tcl

set mode   $::env(ECO_MODE)
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

read_db $out_dir/$input.odb
set ::clock_tree_built 1
read_constraints $sdc_files
source $platform/setRC.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $out_dir/reports
set started [clock seconds]

# ------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------

# flow/extract.tcl wrote them in a session of its own.
read_spef -corner slow $out_dir/${input}_slow.spef
read_spef -corner fast $out_dir/${input}_fast.spef

set setup_before [worst_slack -corner slow -max]
set tns_before   [total_negative_slack -corner slow -max]
set hold_before  [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
puts [format "eco $mode: before repair, setup %.3f ns (TNS %.3f), hold %.3f ns" $setup_before $tns_before $hold_before]

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/eco_${mode}_setup_before.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    > $reports/eco_${mode}_hold_before.rpt

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

# Each net's pins and each cell's master and place, to find afterwards
# the nets whose wires no longer fit.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set pins_before  [dict create]
set cells_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

global_route -start_incremental

# ------------------------------------------------------------
# Macro clock taps
# ------------------------------------------------------------

# The tree stage sets each tap on estimated clock wires, and the routed
# leaf nets move the mean register arrival by about 0.3 ns. Each tap is
# trimmed here against the extracted arrivals: a delay cell ahead of its
# driver when the macros arrive early of the mean plus the offset, and the
# tree stage's delay cell taken out when they arrive late.
proc arrival {pin} {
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
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Arrival at every clk_smp register, by odb instance name
proc register_arrivals {} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [string match *gcp* [[$inst getMaster] getName]]} continue
        set time [arrival $pin]
        if {$time ne ""} {
            dict set found [$inst getName] $time
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc fanout {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

# Registers clocked through a net, found through buffers and delay cells
proc registers_below {net} {
    set found   {}
    set pending [list $net]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master]} {
                # The tree builder's dummy loads drive nothing
                if {[[$inst findITerm X] getNet] ne "NULL"} {
                    lappend pending [[$inst findITerm X] getNet]
                }
            } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                lappend found [$inst getName]
            }
        }
    }
    return $found
}

# The first driver above a clock net that is not a buffer or delay cell
proc gate_above {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

set tap_trims {}
if {$mode eq "func"} {
    set macro_offset   -1.0
    set trim_tolerance  0.06
    set delay_cells {
        0.45 sg13g2_dlygate4sd3_1
        0.25 sg13g2_dlygate4sd1_1
        0.13 sg13g2_buf_1
    }
    # The gate trims use the delays that the tree stage measured ahead of
    # the gates, which drive one light pin.
    set gate_delays {
        0.62 sg13g2_dlygate4sd3_1
        0.33 sg13g2_dlygate4sd1_1
        0.13 sg13g2_buf_1
    }
    set cell_delay [dict create {*}[lreverse $gate_delays]]

    # --------------------------------------------------------
    # Clock gates
    # --------------------------------------------------------

    # The tree stage set the delay ahead of each clock gate on estimated
    # wire. Each gate whose registers arrive more than the tolerance from
    # the mean on the extracted layout gets the one change among adding a
    # delay cell, changing the one ahead of it or taking that out, that
    # leaves the smallest error.
    set times [register_arrivals]
    set mean  [mean [dict values $times]]
    set gate_trim 0
    foreach gate [$block getInsts] {
        if {![string match *gcp* [[$gate getMaster] getName]]} continue
        set pin   CLK
        set below [registers_below [[$gate getFirstOutput] getNet]]
        set below [lmap name $below {expr {[dict exists $times $name] ? $name : [continue]}}]
        if {![llength $below]} continue
        set error [expr {[mean [lmap name $below {dict get $times $name}]] - $mean}]
        set action "kept"
        if {abs($error) > $trim_tolerance} {
            set clock  [$gate findITerm $pin]
            set input  [$clock getNet]
            set above  [[$input getFirstOutput] getInst]
            set current 0.0
            if {[string match clk_smp_gate_delay* [$above getName]] && [fanout $input] == 1} {
                set current [dict get $cell_delay [[$above getMaster] getName]]
            }
            # Candidate changes as {new error, action}
            set best [list [expr {abs($error)}] ""]
            if {$error < 0} {
                foreach {delay cell} $gate_delays {
                    if {abs($error + $delay) < [lindex $best 0]} {
                        set best [list [expr {abs($error + $delay)}] [list add $cell]]
                    }
                }
            }
            if {$current > 0} {
                if {abs($error - $current) < [lindex $best 0]} {
                    set best [list [expr {abs($error - $current)}] [list remove]]
                }
                foreach {delay cell} $gate_delays {
                    if {abs($error - $current + $delay) < [lindex $best 0]} {
                        set best [list [expr {abs($error - $current + $delay)}] [list swap $cell]]
                    }
                }
            }
            lassign [lindex $best 1] change cell
            switch -- $change {
                add {
                    lassign [$gate getLocation] x y
                    insert_buffer -buffer_cell $cell \
                        -net         [get_nets [$input getName]] \
                        -load_pins   [get_pins [$gate getName]/$pin] \
                        -location    [list [expr {double($x) / $dbu - 4.0}] [expr {double($y) / $dbu}]] \
                        -buffer_name clk_smp_gate_trim \
                        -net_name    clk_smp_gate_trim_net
                    set action "$cell added"
                }
                remove {
                    set source [[$above findITerm A] getNet]
                    set action "[[$above getMaster] getName] removed"
                    $clock disconnect
                    $clock connect $source
                    odb::dbInst_destroy $above
                    if {[llength [$input getITerms]] == 0} {
                        odb::dbNet_destroy $input
                    }
                }
                swap {
                    set old [[$above getMaster] getName]
                    replace_cell [get_cells [$above getName]] $cell
                    set action "$old changed to $cell"
                }
            }
            if {$change ne ""} {
                incr gate_trim
            }
        }
        lappend tap_trims [format "%-50s %+7.3f ns  %s" [$gate getName] $error $action]
        puts "eco func: gate [lindex $tap_trims end]"
    }
    puts "eco func: $gate_trim clock gates trimmed"

    # --------------------------------------------------------
    # Write data taps
    # --------------------------------------------------------

    # The write data registers stand within 0.1 ns of the mean (finding
    # B3), and a delay cell's delay here follows its load: in run 18 a
    # buf_1 changed to a dlygate4sd1 ahead of a tap's buf_16 added 0.10 ns,
    # not the 0.20 ns of the gates' table. Each tap is therefore trimmed
    # by measurement: the delay cell next ahead of its buffer (one is put
    # in if there is none) takes the master, and then the tap buffer the
    # size, that brings the tap's registers nearest the mean. A changed
    # master keeps the extracted wires, so the timer reads it as routed.
    # The late leaf taps are trimmed the same way.
    proc tap_error {below} {
        set times [register_arrivals]
        set below [lmap register $below {expr {[dict exists $times $register] ? $register : [continue]}}]
        return [expr {[mean [lmap register $below {dict get $times $register}]] - [mean [dict values $times]]}]
    }
    proc best_master {cell masters below} {
        set errors {}
        foreach master $masters {
            replace_cell [get_cells [$cell getName]] $master
            dict set errors $master [tap_error $below]
        }
        set best [lindex [lsort -real -index 1 [lmap {master error} $errors {list $master [expr {abs($error)}]}]] 0 0]
        replace_cell [get_cells [$cell getName]] $best
        return [list $best [dict get $errors $best] \
            [join [lmap {master error} $errors {format "%s %+.3f" $master $error}] ", "]]
    }
    foreach driver [$block getInsts] {
        set name [$driver getName]
        if {![regexp {^clk_smp_[wl]tap_\d+_driver$} $name]} continue
        set below  [registers_below [[$driver getFirstOutput] getNet]]
        set before [tap_error $below]
        set input  [[$driver findITerm A] getNet]
        set above  [[$input getFirstOutput] getInst]
        if {!([string match clk_smp_gate_delay* [$above getName]] || [string match ${name}_trim* [$above getName]])
            || [fanout $input] != 1} {
            lassign [$driver getLocation] x y
            insert_buffer -buffer_cell sg13g2_buf_1 \
                -net         [get_nets [$input getName]] \
                -load_pins   [get_pins $name/A] \
                -location    [list [expr {double($x) / $dbu - 4.0}] [expr {double($y) / $dbu}]] \
                -buffer_name ${name}_trim \
                -net_name    ${name}_trim_net
            set above [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
        }
        lassign [best_master $above {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} $below] \
            delay_master delay_error delay_trials
        puts "eco func: tap $name, [$above getName] as $delay_master: $delay_trials"
        lassign [best_master $driver {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $below] \
            size_master error size_trials
        puts "eco func: tap $name as $size_master: $size_trials"
        lappend tap_trims [format "%-50s %+7.3f ns  %s ahead, %s, now %+.3f ns" $name $before $delay_master $size_master $error]
        puts "eco func: tap [lindex $tap_trims end]"
    }

    # --------------------------------------------------------
    # Write broadcast registers
    # --------------------------------------------------------

    # The bank channels' leaf nets route around the macros, and in run 15
    # a group of broadcast registers arrived 0.12 ns later against the
    # mean than on the tree stage's estimate. Each broadcast register
    # further than broadcast_window from the mean moves to the registers-
    # only clock net within reach, behind the same gate and below the
    # fanout limit, whose registers arrive nearest the mean.
    set broadcast_window 0.07
    set leaf_reach       200.0
    proc fanin_registers {iterm registers depth found_var} {
        upvar $found_var found
        set net [$iterm getNet]
        if {$net eq "NULL" || $depth > 16} return
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set name [$inst getName]
            if {[dict exists $found $name]} continue
            dict set found $name [dict exists $registers $name]
            if {[dict exists $registers $name]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    fanin_registers $input $registers [expr {$depth + 1}] found
                }
            }
        }
    }
    set times   [register_arrivals]
    set mean    [mean [dict values $times]]
    set visited {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
        foreach iterm [$inst getITerms] {
            if {[regexp {^A_(ADDR|DIN|WEN|REN|MEN)} [[$iterm getMTerm] getName]]} {
                fanin_registers $iterm $times 0 visited
            }
        }
    }
    set broadcast [dict keys [dict filter $visited value 1]]

    # Registers-only clock nets below the fanout limit, with their mean
    # arrival and driver's place
    set leaves {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        if {![llength $loads] || [llength $loads] >= 8} continue
        set names [lmap inst $loads {expr {[dict exists $times [$inst getName]] ? [$inst getName] : [continue]}}]
        if {[llength $names] != [llength $loads]} continue
        lassign [$driver getAvgXY] ok x y
        dict set leaves [$net getName] [list [mean [lmap name $names {dict get $times $name}]] $x $y [gate_above $net]]
    }

    # A clock net whose driver lies across a bank from the register or
    # leaf driver that would join it is left out: in run 16 the feed chosen
    # for a late leaf routed round the bank's end and made the leaf later
    # still (0.150 to 0.177 ns).
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    proc bank_between {x1 y1 x2 y2 boxes} {
        foreach box $boxes {
            lassign $box left bottom right top
            if {min($y1, $y2) <= $bottom && max($y1, $y2) >= $top
                && (($x1 > $left && $x1 < $right) || ($x2 > $left && $x2 < $right))} {
                return 1
            }
            if {min($x1, $x2) <= $left && max($x1, $x2) >= $right
                && (($y1 > $bottom && $y1 < $top) || ($y2 > $bottom && $y2 < $top))} {
                return 1
            }
        }
        return 0
    }
    set broadcast_moves 0
    foreach name $broadcast {
        set offset [expr {[dict get $times $name] - $mean}]
        if {abs($offset) <= $broadcast_window} continue
        set clock [[$block findInst $name] findITerm CLK]
        set own   [$clock getNet]
        set gate  [gate_above $own]
        lassign [$clock getAvgXY] ok x y
        set best      ""
        set best_cost [expr {abs($offset)}]
        dict for {leaf entry} $leaves {
            lassign $entry time leaf_x leaf_y leaf_gate
            if {$leaf eq [$own getName] || $leaf_gate ne $gate} continue
            set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
            set net [$block findNet $leaf]
            if {$distance > $leaf_reach || [fanout $net] >= 8} continue
            if {[bank_between $leaf_x $leaf_y $x $y $macro_boxes]} continue
            # The leaf's own arrival, with about 0.1 ns a mm of extra wire
            set cost [expr {abs($time - $mean) + $distance / 10000.0}]
            if {$cost < $best_cost} {
                set best      $net
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            puts [format "eco func: broadcast %s %+.3f ns from the mean, no clock net within reach" $name $offset]
            continue
        }
        $clock disconnect
        $clock connect $best
        incr broadcast_moves
        puts [format "eco func: broadcast %s %+.3f ns from the mean, moved to %s" $name $offset [$best getName]]
    }
    puts "eco func: $broadcast_moves broadcast registers moved"

    # A leaf whose broadcast registers still arrive late with no room
    # nearby (in run 16, bank 0's write data bits 35 to 43, 0.15 ns after
    # the mean) has its driver moved to another clock net within reach,
    # behind the same gate and below the fanout limit, whose loads arrive
    # earlier than the driver's input by about the lateness.
    set times [register_arrivals]
    set late_leaves {}
    foreach name $broadcast {
        set offset [expr {[dict get $times $name] - $mean}]
        if {$offset > $broadcast_window} {
            dict lappend late_leaves [[[$block findInst $name] findITerm CLK] getNet] $offset
        }
    }
    # Any other register that the routed tree leaves far after the mean
    # has its leaf moved the same way, so that insertion delay and spread
    # keep their limits. The lines and taps of the tree stage are no feed,
    # because their registers are balanced on them: in run 27 leaves hung
    # on the write data taps moved the broadcast registers to 0.122 ns.
    set spread_window 0.25
    dict for {name time} $times {
        if {$time - $mean > $spread_window && $name ni $broadcast} {
            dict lappend late_leaves [[[$block findInst $name] findITerm CLK] getNet] [expr {$time - $mean}]
        }
    }
    set feeds {}
    if {[dict size $late_leaves]} {
        foreach net [$block getNets] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
            if {[fanout $net] >= 8 || [string match clk_smp_* [[$driver getInst] getName]]} continue
            set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
            if {$load eq ""} continue
            set time [arrival [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
            if {$time eq ""} continue
            lassign [$driver getAvgXY] ok x y
            dict set feeds [$net getName] [list $time $x $y [gate_above $net]]
        }
    }
    set leaves_raised 0
    dict for {leaf offsets} $late_leaves {
        set late   [tcl::mathfunc::max {*}$offsets]
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver [$driver getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        set input [[$driver findITerm A] getNet]
        set now   [arrival [get_pins [$driver getName]/A]]
        if {$now eq "" || [fanout $input] < 2} continue
        set gate [gate_above $input]
        lassign [[$driver findITerm A] getAvgXY] ok x y
        set best      ""
        set best_cost [expr {$late - 0.03}]
        dict for {name entry} $feeds {
            lassign $entry time feed_x feed_y feed_gate
            if {$name eq [$input getName] || $name eq [$leaf getName] || $feed_gate ne $gate} continue
            # Fanout is read again here, since earlier moves fill a feed
            if {[fanout [$block findNet $name]] >= 8} continue
            set distance [expr {(abs($feed_x - $x) + abs($feed_y - $y)) / double($dbu)}]
            if {$distance > 2 * $leaf_reach || [bank_between $feed_x $feed_y $x $y $macro_boxes]} continue
            set cost [expr {abs($late + $time - $now) + $distance / 10000.0}]
            if {$cost < $best_cost} {
                set best      $name
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            puts [format "eco func: leaf %s %+.3f ns late, no earlier clock net within reach" [$leaf getName] $late]
            continue
        }
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect [$block findNet $best]
        dict set feeds $best [lreplace [dict get $feeds $best] 0 0 [lindex [dict get $feeds $best] 0]]
        incr leaves_raised
        puts [format "eco func: leaf %s %+.3f ns late, driver moved to %s (%.3f ns earlier)" [$leaf getName] $late $best \
            [expr {$now - [lindex [dict get $feeds $best] 0]}]]
    }
    puts "eco func: $leaves_raised clock leaves moved"

    # --------------------------------------------------------
    # Macro clock taps
    # --------------------------------------------------------

    set mean   [mean [dict values [register_arrivals]]]
    set target [expr {$mean + $macro_offset}]
    puts [format "eco func: mean register arrival %.3f ns, macro target %.3f ns" $mean $target]

    foreach driver [$block getInsts] {
        set name [$driver getName]
        if {![string match clk_smp_tap_*_driver $name]} continue
        set macro_pins [lmap iterm [[[$driver findITerm X] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        set arrivals [lmap iterm $macro_pins {
            arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }]
        set error [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - $target}]
        set action "kept"

        set input [[$driver findITerm A] getNet]
        set above [[$input getFirstOutput] getInst]
        if {$error > $trim_tolerance && [string match sg13g2_dly* [[$above getMaster] getName]]} {
            # Late: the delay cell ahead of the driver is taken out.
            set source [[$above findITerm A] getNet]
            [$driver findITerm A] disconnect
            [$driver findITerm A] connect $source
            odb::dbInst_destroy $above
            if {[llength [$input getITerms]] == 0} {
                odb::dbNet_destroy $input
            }
            set action "delay cell removed"
        } elseif {$error > $trim_tolerance && [string match clk_smp_tap_*_trunk_* [$above getName]]
                  && [fanout $input] == 1 && [[[$above findITerm A] getNet] getFirstOutput] ne "NULL"} {
            # Late with no delay cell: the last trunk repeater stands next to
            # the driver (the line ends on the driver's place), so it is
            # taken out and the driver takes the line one stage earlier
            # (about 0.11 ns in run 16).
            set source [[$above findITerm A] getNet]
            set action "trunk repeater [$above getName] removed"
            [$driver findITerm A] disconnect
            [$driver findITerm A] connect $source
            odb::dbInst_destroy $above
            if {[llength [$input getITerms]] == 0} {
                odb::dbNet_destroy $input
            }
        } elseif {$error < -$trim_tolerance} {
            # The cell whose delay leaves the smallest error, if any improves it
            set best ""
            set best_error [expr {abs($error)}]
            foreach {delay cell} $delay_cells {
                if {abs($error + $delay) < $best_error} {
                    set best       $cell
                    set best_error [expr {abs($error + $delay)}]
                }
            }
            if {$best ne ""} {
                lassign [$driver getLocation] x y
                insert_buffer -buffer_cell $best \
                    -net         [get_nets [$input getName]] \
                    -load_pins   [get_pins $name/A] \
                    -location    [list [expr {double($x) / $dbu - 4.0}] [expr {double($y) / $dbu}]] \
                    -buffer_name ${name}_trim \
                    -net_name    ${name}_trim_net
                set action "$best added"
            }
        }
        lappend tap_trims [format "%-28s %+7.3f ns  %s" $name $error $action]
        puts "eco func: [lindex $tap_trims end]"
    }
}

if {$mode eq "func"} {
    # SRAM pins against the flow's repair targets on the extracted layout:
    # the limits of the flow's copy of the SRAM views (0.45 ns of the kit's
    # 0.5952, 50 fF of 64; see the Makefile), so that the routed pins keep
    # the margin that placement and the tree repaired for. Judged against
    # the kit's own limits, bank 1's A_WEN came out at 0.480 ns in runs 19
    # and 20, above the target and so with less room than planned.
    set target_slew 0.45
    set target_load 50e-15
    set scene    [sta::find_scene slow]
    set over     {}
    set within   {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [regexp {/A_(BIST_)?CLK$} [get_full_name $pin]]} continue
            if {[get_property $pin direction] eq "input"} {
                set ok [expr {[get_property $pin slew_max] <= $target_slew}]
            } else {
                set ok [expr {[$net capacitance $scene max] <= $target_load}]
            }
            if {!$ok} {
                lappend over [list $inst [get_property $pin lib_pin_name]]
                dict set within [get_full_name $net] 0
            } elseif {![dict exists $within [get_full_name $net]]} {
                dict set within [get_full_name $net] 1
            }
        }
    }

    # Repair judges by estimated wire. In run 14 it made a 0.59 ns SRAM
    # address net 0.96 ns with a buf_1 330 um short of the pin, so SRAM nets
    # already within the targets are held through the electrical repair.
    set held [dict keys [dict filter $within value 1]]
    foreach name $held {
        set_dont_touch [get_nets $name]
    }

    # test_mode is constant in both modes, so repair skips the nets behind it,
    # but their slew and capacitance are still judged. It is freed for the
    # electrical repair alone.
    # In run 15 a fanout buffer that this repair chose as sg13g2_buf_1 came
    # to drive 319 fF once routed (0.80 ns slew, the worst setup path), so
    # the smallest buffer is not used here.
    unset_case_analysis [get_ports test_mode]
    set_dont_use sg13g2_buf_1
    repair_design -slew_margin 10 -cap_margin 10
    unset_dont_use sg13g2_buf_1
    set_case_analysis 0 [get_ports test_mode]
    foreach name $held {
        unset_dont_touch [get_nets $name]
    }

    # Each SRAM pin over its target before repair that repair left over it
    # gets a buffer of its own, placed outside the pin-edge halo.
    set macro_pins {}
    foreach entry $over {
        lassign $entry inst pin_name
        set pin [get_pins [$inst getName]/$pin_name]
        set net [get_nets -of_objects $pin]
        if {[get_property $pin direction] eq "input"} {
            set ok [expr {[get_property $pin slew_max] <= $target_slew}]
        } else {
            set ok [expr {[$net capacitance $scene max] <= $target_load}]
        }
        if {!$ok} {
            lappend macro_pins $entry
        }
    }
    puts "eco $mode: [llength $over] SRAM pins over the targets, [llength $held] SRAM nets held, [llength $macro_pins] pins still over after repair"

    set pin_buffers 0
    foreach entry $macro_pins {
        lassign $entry inst pin_name
        set iterm [$inst findITerm $pin_name]
        set net   [[$iterm getNet] getName]
        set pin   [$iterm getBBox]
        set edge  [$inst getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        if {[$pin yMin] - [$edge yMin] < [$edge yMax] - [$pin yMax]} {
            set y [expr {[$edge yMin] / double($dbu) - 42.0}]
        } else {
            set y [expr {[$edge yMax] / double($dbu) + 42.0}]
        }
        set options [list -buffer_cell sg13g2_buf_4 -net [get_nets $net] -location [list $x $y] \
            -buffer_name eco_macro_$pin_buffers -net_name eco_macro_net_$pin_buffers]
        if {[$iterm isInputSignal]} {
            lappend options -load_pins [get_pins [$inst getName]/$pin_name]
        }
        insert_buffer {*}$options
        incr pin_buffers
    }
    puts "eco $mode: $pin_buffers buffers at SRAM pins"

    repair_timing -setup -setup_margin 0.05 -verbose
}

# Rerouted nets read up to 0.05 ns worse than their estimates (run 9,
# shift pass), hence the hold margin. In run 15 a shift-mode path still
# missed by 0.012 ns after the reroute, and shift mode has over 20 ns of
# setup slack, so its margin is twice that.
repair_timing -hold -hold_margin [expr {$mode eq "shift" ? 0.1 : 0.05}] -verbose

# repair_timing leaves some scan-data hold misses behind clock gates
# (RSZ-0064). Each register pin that still misses gets one delay cell,
# where its setup slack can pay for it.
set delay_cells 0
foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
                          -endpoint_path_count 1 -slack_max 0.0] {
        set pin   [$path_end pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [get_property $pin slack_max] < 1.0} continue
        set net [[$iterm getNet] getName]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets $net] -load_pins [list $pin] \
            -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells
        incr delay_cells
    }
}
puts "eco $mode: $delay_cells delay cells at remaining hold misses"

detailed_placement
check_placement -verbose

# A net is rerouted when its pins changed or one of its cells was
# resized or moved.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
set rerouted 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
set cells_added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "eco $mode: $cells_added cells added, $rerouted nets to reroute"

global_route -end_incremental -congestion_report_file $reports/eco_${mode}_congestion.rpt

# ------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------

set route_options [list -output_drc $reports/eco_${mode}_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# The router's check leaves out the Metal2 that an SRAM input carries
# inside the macro (ANTENNAPARTIALMETALAREA, up to 13.9 um2 ahead of a
# 0.20 um2 gate at A_ADDR[5], a ratio of 69.3 of the kit's 200) and the
# Metal1 of a cell's own input pin (0.69 at sg13g2_buf_2 A). Diodes
# therefore go on every net whose cumulative ratio comes within 36% of
# the limit, in at most three rounds until one adds none.
#
# The kit gives its metal layers a cumulative limit only, and
# repair_antennas applies -ratio_margin to partial ratios alone, so the
# margin is set by lowering each routing layer's limit to 128 for these
# rounds. The kit's limits are put back before the final check and the
# database is written.
set tech       [ord::get_db_tech]
set car_limits {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} {
        continue
    }
    set rule [$layer getDefaultAntennaRule]
    dict set car_limits [$layer getName] [$rule getCAR]
    $rule setCAR [expr {[$rule getCAR] * 0.64}]
}

set margin_rounds 0
while {$margin_rounds < 3} {
    set cells [llength [$block getInsts]]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 36 -diode_only
    if {[llength [$block getInsts]] == $cells} break
    detailed_route {*}$route_options
    incr margin_rounds
}

dict for {name limit} $car_limits {
    [[$tech findLayer $name] getDefaultAntennaRule] setCAR $limit
}

# Nets that the margin rounds' reroute left over the kit's limits
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 4} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin [expr {$antenna_rounds < 2 ? 30 : 50}]
    detailed_route {*}$route_options
    incr antenna_rounds
}

set antenna_nets [check_antennas -report_file $reports/eco_${mode}_antennas.rpt]

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------

set violations 0
set drc_file [open $reports/eco_${mode}_drc.rpt]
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

set clean [expr {$violations == 0 && $antenna_nets == 0 && $unrouted == 0}]
if {$clean} {
    write_db $out_dir/$output.odb
} else {
    write_db $out_dir/${output}_unclean.odb
}

set file [open $reports/eco_$mode.txt w]
puts $file [format "%-34s %12.3f ns" "setup WNS slow, before"          $setup_before]
puts $file [format "%-34s %12.3f ns" "setup TNS slow, before"          $tns_before]
puts $file [format "%-34s %12.3f ns" "hold WNS, before"                $hold_before]
puts $file [format "%-34s %12d"      "cells added"                     $cells_added]
puts $file [format "%-34s %12d"      "delay cells at hold misses"      $delay_cells]
puts $file [format "%-34s %12d"      "nets rerouted"                   $rerouted]
puts $file [format "%-34s %12d"      "antenna rounds"                  $antenna_rounds]
puts $file [format "%-34s %12d"      "antenna rounds at 36% margin"    $margin_rounds]
puts $file [format "%-34s %12d"      "antenna nets"                    $antenna_nets]
puts $file [format "%-34s %12d"      "router violations"               $violations]
puts $file [format "%-34s %12d"      "unrouted signal nets"            $unrouted]
puts $file [format "%-34s %12.1f min" "stage" [expr {([clock seconds] - $started) / 60.0}]]
puts $file [format "%-34s %12d"      "threads"                         $::env(NUM_THREADS)]
foreach line $tap_trims {
    puts $file "tap $line"
}
close $file

if {!$clean} {
    puts "eco $mode: $violations router violations, $antenna_nets antenna nets, $unrouted unrouted nets"
    exit 1
}
