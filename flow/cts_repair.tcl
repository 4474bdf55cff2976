# ============================================================
# cts_repair.tcl    Skew schedule and timing repair after the tree
# ============================================================

source flow/setup.tcl

read_db $out_dir/5_1_cts_tree.odb
set ::clock_tree_built 1
read_constraints $sdc_files
source $platform/setRC.tcl
set_wire_rc -clock -layer Metal5

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

estimate_parasitics -placement

# ------------------------------------------------------------
# Settings
# ------------------------------------------------------------

set macro_offset     -1.0
set gate_window       0.08
set broadcast_window  0.06
set outlier_window    0.2
set leaf_reach        300.0
set hold_margin       0.05
set setup_margin      0.3

# ------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------

# Rising arrival of clk_smp at a clock pin, slow corner, in ns. Early and
# late arrivals differ only by the derates, and their mean is taken.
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
        error "cts_repair: no clk_smp arrival at [get_full_name $pin]"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrival at every clk_smp register, by odb instance name
proc register_arrivals {} {
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        if {![catch {arrival $pin} time]} {
            dict set found [$inst getName] $time
        }
    }
    return $found
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Registers clocked through a net, found through buffers and gates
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
            if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master] || [string match *gcp* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {![[$inst getMaster] isBlock]} {
                lappend found [$inst getName]
            }
        }
    }
    return $found
}

# The first driver above a clock net that is not a buffer: a clock gate,
# or the clock mux at the root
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

proc fanout {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

# ------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------

# The tree stage drives each clock gate, each write data tap and each
# late leaf tap from a line off the trunk that arrives early. Delay cells go in ahead of each
# gate or tap while its registers arrive early of the mean register
# arrival by more than about half the smallest cell's delay, as at the
# macro taps. One that arrives late has no earlier source and is
# reported.
proc clock_input {inst} {
    return [$inst findITerm [expr {[string match *gcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
set gates {}
foreach inst [$block getInsts] {
    if {[string match *gcp* [[$inst getMaster] getName]] || [regexp {^clk_smp_[wl]tap_\d+_driver$} [$inst getName]]} {
        set below [registers_below [[$inst getFirstOutput] getNet]]
        if {[llength $below]} {
            dict set gates [$inst getName] $below
        }
    }
}

# Delays at the slow corner as the tree stage measured them (in a trial
# the dlygate4sd3 ahead of a gate took 0.62 ns). A cell goes in only where
# it overshoots the mean by at most gate_overshoot.
set gate_delays {
    0.62 sg13g2_dlygate4sd3_1
    0.33 sg13g2_dlygate4sd1_1
    0.13 sg13g2_buf_1
}
set gate_overshoot 0.04
set gate_cells 0
for {set round 0} {$round < 16} {incr round} {
    set times   [register_arrivals]
    set all     [mean [dict values $times]]
    set changed 0
    dict for {name below} $gates {
        set short [expr {$all - [mean [lmap register $below {dict get $times $register}]]}]
        set master ""
        foreach {delay cell} $gate_delays {
            if {$short >= $delay - $gate_overshoot} {
                set master $cell
                break
            }
        }
        if {$master eq ""} continue
        set gate  [$block findInst $name]
        set clock [clock_input $gate]
        lassign [$gate getLocation] x y
        insert_buffer -buffer_cell $master \
            -net         [get_nets [[$clock getNet] getName]] \
            -load_pins   [sta_pin $clock] \
            -location    [list [expr {double($x) / $dbu - 4.0}] [expr {double($y) / $dbu}]] \
            -buffer_name clk_smp_gate_delay \
            -net_name    clk_smp_gate_delay_net
        incr gate_cells
        set changed 1
    }
    if {!$changed} break
    estimate_parasitics -placement
}

# A write data tap's registers stand within 0.1 ns of the mean (finding
# B3), closer than the smallest delay cell's step, so each tap driver,
# and each late leaf tap driver with it, then takes the size that brings
# its registers nearest the mean.
set tap_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
dict for {name below} $gates {
    if {![regexp {^clk_smp_[wl]tap_\d+_driver$} $name]} continue
    set errors {}
    foreach master $tap_sizes {
        replace_cell [get_cells $name] $master
        estimate_parasitics -placement
        set times [register_arrivals]
        dict set errors $master [expr {[mean [lmap register $below {dict get $times $register}]] - [mean [dict values $times]]}]
    }
    set best [lindex [lsort -real -index 1 [lmap {master error} $errors {list $master [expr {abs($error)}]}]] 0 0]
    replace_cell [get_cells $name] $best
    estimate_parasitics -placement
    puts [format "cts_repair: %s as %s, %+.3f ns from the mean (%s)" $name $best [dict get $errors $best] \
        [join [lmap {master error} $errors {format "%s %+.3f" $master $error}] ", "]]
}

set times [register_arrivals]
set all   [mean [dict values $times]]
puts [format "cts_repair: %d delay cells ahead of clock gates, mean register arrival %.3f ns" $gate_cells $all]
dict for {name below} $gates {
    set offset [expr {[mean [lmap register $below {dict get $times $register}]] - $all}]
    puts [format "cts_repair: gate %-50s %3d registers %+.3f ns from the mean%s" $name [llength $below] $offset \
        [expr {$offset > $gate_window ? ", late" : ""}]]
}

# ------------------------------------------------------------
# Write broadcast registers and outliers
# ------------------------------------------------------------

# The registers that drive the bank macros' inputs, found through the
# steering logic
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

# A broadcast register that the tree left early or late, or any register
# far out in the spread, moves once to a clock net nearby whose loads
# arrive close to the mean. The net must keep
# below the fanout limit and sit behind the same clock gate, or none, as
# the register's own net.
proc clock_nets {} {
    set found {}
    foreach net [$::block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        if {[fanout $net] >= 8} continue
        # An SRAM counts as sequential, and a register moved onto a macro
        # tap's net would arrive about 1 ns early.
        set registers_only 1
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && (![$master isSequential] || [$master isBlock])} {
                set registers_only 0
            }
        }
        if {!$registers_only} continue
        set gate [gate_above $net]
        if {$gate eq "" || ![regexp {mux2|gcp} [[[$::block findInst $gate] getMaster] getName]]} continue
        set times {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![catch {arrival [sta_pin $iterm]} time]} {
                lappend times $time
            }
        }
        if {![llength $times]} continue
        lassign [$driver getAvgXY] ok x y
        dict set found [$net getName] [list $net [mean $times] $x $y $gate]
    }
    return $found
}

set done  {}
set moves {}
for {set round 0} {$round < 3} {incr round} {
    set times [register_arrivals]
    set all   [mean [dict values $times]]
    set leaves [clock_nets]
    set moved 0
    set outliers [dict keys [dict filter $times script {name time} {expr {abs($time - $all) > $outlier_window}}]]
    foreach name [concat $broadcast $outliers] {
        set window [expr {$name in $broadcast ? $broadcast_window : $outlier_window}]
        if {$name in $done || abs([dict get $times $name] - $all) <= $window} continue
        lappend done $name
        set clock [[$block findInst $name] findITerm CLK]
        set gate  [gate_above [$clock getNet]]
        lassign [$clock getAvgXY] ok x y
        set best ""
        set best_cost 1e9
        dict for {leaf entry} $leaves {
            lassign $entry net time leaf_x leaf_y leaf_gate
            if {$leaf_gate ne $gate} continue
            set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
            if {$distance > $leaf_reach || [fanout $net] >= 8} continue
            set cost [expr {abs($time - $all) + $distance / 1000.0}]
            if {$cost < $best_cost} {
                set best      $net
                set best_cost $cost
            }
        }
        set offset [expr {[dict get $times $name] - $all}]
        if {$best eq "" && $offset < 0.0} {
            # Every leaf nearby is full, so an early register gets a buffer of its own.
            insert_buffer -buffer_cell sg13g2_buf_1 \
                -net         [get_nets [[$clock getNet] getName]] \
                -load_pins   [sta_pin $clock] \
                -location    [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 4.0}]] \
                -buffer_name clk_smp_trim \
                -net_name    clk_smp_trim_net
            puts [format "cts_repair: %s %+.3f ns from the mean, own clock buffer" $name $offset]
            incr moved
            continue
        }
        if {$best eq "" || $best eq [$clock getNet]} {
            puts [format "cts_repair: %s %+.3f ns from the mean, no clock net nearby to move to" $name $offset]
            continue
        }
        set pin [sta_pin $clock]
        dict set moves $name [list [[$clock getNet] getName] $offset]
        disconnect_pin [get_nets [[$clock getNet] getName]] $pin
        connect_pin [get_nets [$best getName]] $pin
        puts [format "cts_repair: %s %+.3f ns from the mean, moved to %s" $name $offset [$best getName]]
        incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
}

# A move that left its register further from the mean is undone. Several
# registers moved onto one leaf can slow it beyond where they came from.
set times  [register_arrivals]
set all    [mean [dict values $times]]
set undone 0
dict for {name entry} $moves {
    lassign $entry net offset
    set now [expr {[dict get $times $name] - $all}]
    if {abs($now) <= abs($offset)} continue
    # A net that took other registers since keeps below the fanout limit
    if {[fanout [$block findNet $net]] >= 8} {
        puts [format "cts_repair: %s %+.3f ns from the mean after its move, its net is full" $name $now]
        continue
    }
    set clock [[$block findInst $name] findITerm CLK]
    set pin   [sta_pin $clock]
    disconnect_pin [get_nets [[$clock getNet] getName]] $pin
    connect_pin [get_nets $net] $pin
    puts [format "cts_repair: %s %+.3f ns from the mean after its move, moved back" $name $now]
    incr undone
}
if {$undone} {
    estimate_parasitics -placement
}

# ------------------------------------------------------------
# Macro clock offset
# ------------------------------------------------------------

# Delay cells go in ahead of each tap's driver while its macro clock pins
# arrive early of the mean register arrival plus the offset by more than
# about half the smallest cell's delay. The driver keeps the edge at the macro sharp, because the
# macros' input hold grows with clock slew.
set delay_cells {
    0.45 sg13g2_dlygate4sd3_1
    0.25 sg13g2_dlygate4sd1_1
    0.13 sg13g2_buf_1
}
set times  [register_arrivals]
set target [expr {[mean [dict values $times]] + $macro_offset}]
puts [format "cts_repair: mean register arrival %.3f ns, macro target %.3f ns" [expr {$target - $macro_offset}] $target]

set drivers [lmap inst [$block getInsts] {
    expr {[string match clk_smp_tap_*_driver [$inst getName]] ? $inst : [continue]}
}]
for {set round 0} {$round < 16} {incr round} {
    set changed 0
    foreach driver $drivers {
        set name   [$driver getName]
        set output [[$driver findITerm X] getNet]
        set macro  [lindex [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set short  [expr {$target - [arrival [sta_pin $macro]]}]
        set master ""
        foreach {delay cell} $delay_cells {
            if {$short >= $delay * 0.55} {
                set master $cell
                break
            }
        }
        if {$master eq ""} continue
        lassign [$driver getLocation] x y
        insert_buffer -buffer_cell $master \
            -net         [get_nets [[[$driver findITerm A] getNet] getName]] \
            -load_pins   [get_pins $name/A] \
            -location    [list [expr {double($x) / $dbu - 4.0}] [expr {double($y) / $dbu}]] \
            -buffer_name ${name}_delay \
            -net_name    ${name}_delay_net
        set changed 1
    }
    if {!$changed} break
    estimate_parasitics -placement
}

foreach driver $drivers {
    set output [[$driver findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            set time [arrival [sta_pin $iterm]]
            puts [format "cts_repair: %-44s %6.3f ns, %+6.3f ns from the mean" [[$iterm getInst] getName] $time [expr {$time - $target + $macro_offset}]]
        }
    }
}

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------

# Port budgets count from the mean register arrival of the final tree.
read_constraints $sdc_files
estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10

# Long data nets lost up to 0.8 ns from placement parasitics to the
# routed layout in run 7, so setup is repaired with 0.3 ns in hand.
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------

# Double width and spacing on the trunk layers. The rule goes on after
# repair, because timing repair stops on nets that carry one (ODB-0445).
set tech   [[ord::get_db] getTech]
set widths {}
set spaces {}
foreach name {Metal5 TopMetal1} {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
    lappend spaces $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spaces
set rule    [$block findNonDefaultRule clock_trunk]
set trunks  0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^clk_smp_(root|south|spine|gates|[gwl]?tap_\d+_trunk)} [[$driver getInst] getName]]} {
        $net setNonDefaultRule $rule
        incr trunks
    }
}
puts "cts_repair: trunk rule on $trunks nets"

write_db $out_dir/5_cts.odb

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}

set file [open $out_dir/reports/cts.txt w]
foreach corner {slow fast} {
    puts $file [format "%-28s %9.3f ns" "setup WNS, $corner" [worst_slack -corner $corner -max]]
    puts $file [format "%-28s %9.3f ns" "setup TNS, $corner" [total_negative_slack -corner $corner -max]]
    puts $file [format "%-28s %9.3f ns" "hold WNS, $corner"  [worst_slack -corner $corner -min]]
    puts $file [format "%-28s %9.3f ns" "hold TNS, $corner"  [total_negative_slack -corner $corner -min]]
}
puts $file [format "%-28s %9.0f um2" "standard cells"           $cell_area]
puts $file [format "%-28s %9.0f um2" "hold and delay cells"     $hold_area]
puts $file [format "%-28s %9.2f %%"  "hold and delay cell share" [expr {100.0 * $hold_area / $cell_area}]]
puts $file [format "%-28s %9d"       "instances"                [llength [$block getInsts]]]
close $file

report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    > $out_dir/reports/cts_setup_slow.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 -format full_clock_expanded \
    > $out_dir/reports/cts_hold_fast.rpt
report_checks -path_delay min -corner slow -sort_by_slack -group_path_count 5 -format full_clock_expanded \
    > $out_dir/reports/cts_hold_slow.rpt
