# ============================================================
# fix.tcl    Last repairs on the routed database
# ============================================================

# The eco stage repairs on parasitics extracted before its own reroute,
# and the reroute can leave a pin just past a limit (run 28: a shift-mode
# hold miss of 0.7 ps and an SRAM address pin at 0.736 ns of slew). This
# stage reads the eco stage's final extraction in shift mode, where
# every path is timed, and changes only the pins that miss and the
# branches of the clk_smp tree that arrive too late.
source flow/setup.tcl

read_db $out_dir/7_eco.odb
set ::clock_tree_built 1
read_constraints $sdc_files
source $platform/setRC.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $out_dir/reports
set started [clock seconds]

read_spef -corner slow $out_dir/7_eco_slow.spef
read_spef -corner fast $out_dir/7_eco_fast.spef

set hold_before [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
puts [format "fix: before, shift hold %.3f ns" $hold_before]

# ------------------------------------------------------------
# Bookkeeping
# ------------------------------------------------------------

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
# Pins that miss
# ------------------------------------------------------------

# The SRAM pins are read before the first change, and the hold misses
# after the scan clock delays below, which move them.
set slew_limit  0.5952
set hold_margin 0.02
set slow_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getMTerm] getName]
        if {[regexp {^A_(BIST_)?CLK$} $name]} continue
        set slew [get_property [get_pins [$inst getName]/$name] slew_max]
        if {$slew > $slew_limit} {
            lappend slow_pins [list $inst $iterm $slew]
        }
    }
}
# ------------------------------------------------------------
# Shift-mode clock balance
# ------------------------------------------------------------

# In shift mode scan_clk reaches the three trees through the muxes' A1
# pins, and the clk_smp tree is about 2 ns deeper than the other two.
# Sign-off holds every port register within 1.2 ns of the mean register
# arrival. In run 28's first build two buffers on scan_clk's branch to
# the clk_smp mux made that tree 0.49 ns later in shift mode, and the
# clk_rd registers stood 1.31 ns before the mean. A mux whose registers
# arrive more than mux_window before the mean gets delay cells ahead of
# its A1 pin, which only shift mode uses, so that they stand about
# mux_target before it. A later hclk or clk_rd tree also helps the
# shift-mode hold of the crossings into clk_smp.
set mux_window 0.6
set mux_target 0.45
set mux_delays {
    0.62 sg13g2_dlygate4sd3_1
    0.33 sg13g2_dlygate4sd1_1
    0.13 sg13g2_buf_1
}

proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times  {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ slow \S+ scan_clk \^ \(clock prop\)} [$path tag]]} {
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

proc clock_mux_above {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set above [$driver getInst]
        if {[string match *mux2* [[$above getMaster] getName]]} {
            return $above
        }
        set net [[$above findITerm [expr {[string match *gcp* [[$above getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return ""
}

sta::worst_slack_cmd max
set all_times {}
set mux_times {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match *gcp* [[$inst getMaster] getName]]} continue
    set time [arrival $pin]
    set mux  [clock_mux_above $inst]
    if {$time eq "" || $mux eq ""} continue
    lappend all_times $time
    dict lappend mux_times [$mux getName] $time
}
if {![llength $all_times]} {
    error "fix: no register has a scan_clk arrival"
}
set all_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
set mux_cells 0
dict for {name times} $mux_times {
    set early [expr {$all_mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
    set added {}
    if {$early > $mux_window} {
        set short [expr {$early - $mux_target}]
        foreach {delay cell} $mux_delays {
            while {$short >= $delay - 0.05} {
                set mux [$block findInst $name]
                lassign [$mux getLocation] x y
                insert_buffer -buffer_cell $cell -net [get_nets [[[$mux findITerm A1] getNet] getName]] \
                    -load_pins [get_pins $name/A1] -location [list [expr {double($x) / $dbu - 6.0}] [expr {double($y) / $dbu}]] \
                    -buffer_name fix_scan_delay_$mux_cells -net_name fix_scan_delay_net_$mux_cells
                lappend added $cell
                incr mux_cells
                set short [expr {$short - $delay}]
            }
        }
    }
    puts [format "fix: %-24s %4d registers, %.3f ns before the mean of %.3f ns%s" $name [llength $times] $early $all_mean \
        [expr {[llength $added] ? ", [join $added { and }] added" : ""}]]
}

# ------------------------------------------------------------
# Late branches of the register tree
# ------------------------------------------------------------

# The antenna rounds of the eco stage reroute clock wires after its leaf
# move. In run 28 they took the 578 um leg from clkbuf_6_53_0 to
# clkbuf_7_107 from 646 to 968 ohm, and that buffer's registers arrived
# 0.28 ns after the mean (2.734 ns of insertion against the limit of
# 2.7). A tree buffer whose registers all arrive more than branch_window
# after the mean is fed instead from the net ahead of a late leaf tap's
# driver within branch_reach, where the delay cells that bring the tap's
# registers to the mean end. The bank channels have no free site, and a
# new cell there pushes routed cells along the row (run 29's trials: a
# cell 49 um away, whose rerouted scan net then failed the antenna check
# through four rounds). The branch's driver is therefore one of the tree
# builder's dummy loads below it, a placed clock buffer whose output is
# free. It takes the master, no wider than its own, that brings the
# branch's registers nearest the mean. The limit stands about 0.25 ns
# after the mean (mean 2.452 ns in run 28), and branch_window keeps
# 0.02 ns of that for this stage's reroute. Below the clock muxes the
# tree is the same in both modes, so scan_clk's arrivals place a branch
# against the mean as clk_smp's do.
set branch_window 0.23
set branch_reach  150.0
set branch_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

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
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                lappend found [$inst getName]
            }
        }
    }
    return $found
}

set smp_registers {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match *gcp* [[$inst getMaster] getName]]} continue
    set mux [clock_mux_above $inst]
    if {$mux ne "" && [$mux getName] eq "u_clk_smp_mux.u_mux"} {
        lappend smp_registers [$inst getName]
    }
}
if {![llength $smp_registers]} {
    error "fix: no register below the clk_smp mux"
}

proc smp_arrivals {} {
    sta::worst_slack_cmd max
    set found {}
    foreach name $::smp_registers {
        set time [arrival [get_pins $name/CLK]]
        if {$time eq ""} {
            error "fix: no scan_clk arrival at $name"
        }
        dict set found $name $time
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The branch's registers against the mean of all, ns
proc branch_error {below} {
    set times [smp_arrivals]
    return [expr {[mean [lmap name $below {dict get $times $name}]] - [mean [dict values $times]]}]
}

# The buffers of the tree below the clk_smp mux, gates not passed
set smp_mux [$block findInst u_clk_smp_mux.u_mux]
if {$smp_mux eq "NULL"} {
    error "fix: no clk_smp mux"
}
set tree_buffers {}
set pending [list [[$smp_mux findITerm X] getNet]]
while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
            lappend tree_buffers $inst
            lappend pending [[$inst findITerm X] getNet]
        }
    }
}

set times [smp_arrivals]
set smp_mean [mean [dict values $times]]
set late_buffers {}
foreach inst $tree_buffers {
    set name [$inst getName]
    if {[string match clk_smp_* $name]} continue
    set below [registers_below [[$inst findITerm X] getNet]]
    set below [lmap register $below {expr {[dict exists $times $register] ? $register : [continue]}}]
    if {![llength $below]} continue
    set early [tcl::mathfunc::min {*}[lmap register $below {dict get $times $register}]]
    if {$early - $smp_mean > $branch_window} {
        dict set late_buffers $name $below
    }
}
# Only the highest late buffer on each branch moves
set branches {}
dict for {name below} $late_buffers {
    set driver [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $late_buffers [[$driver getInst] getName]]} continue
    dict set branches $name $below
}

# Dummy loads below a net: buffers whose output drives nothing
proc dummy_loads {net} {
    set found   {}
    set pending [list $net]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} {
                lappend found $inst
            } else {
                lappend pending $output
            }
        }
    }
    return $found
}

set feeds [lmap inst [$block getInsts] {expr {[regexp {^clk_smp_ltap_\d+_driver$} [$inst getName]] ? $inst : [continue]}}]
set branch_moves {}
set branch_index 0
dict for {name below} $branches {
    set inst  [$block findInst $name]
    set input [$inst findITerm A]
    lassign [$input getAvgXY] ok x y
    set before [branch_error $below]
    set feed   ""
    set reach  $branch_reach
    foreach driver $feeds {
        lassign [[$driver findITerm A] getAvgXY] ok fx fy
        set distance [expr {(abs($fx - $x) + abs($fy - $y)) / double($dbu)}]
        if {$distance <= $reach} {
            set feed  $driver
            set reach $distance
        }
    }
    set dummy ""
    set reach 1e9
    foreach load [dummy_loads [[$inst findITerm X] getNet]] {
        lassign [[$load findITerm A] getAvgXY] ok dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        if {$distance < $reach} {
            set dummy $load
            set reach $distance
        }
    }
    if {$feed eq "" || $dummy eq ""} {
        lappend branch_moves [format "%-44s %3d registers %+.3f ns, %s" $name [llength $below] $before \
                                  [expr {$feed eq "" ? "no late leaf tap within [format %.0f $branch_reach] um" : "no dummy load below"}]]
        puts "fix: branch [lindex $branch_moves end]"
        continue
    }
    # The dummy leaves its leaf net, takes the feed and drives the branch
    set dummy_name [$dummy getName]
    set dummy_pin  [get_pins $dummy_name/A]
    disconnect_pin [get_nets [[[$dummy findITerm A] getNet] getName]] $dummy_pin
    connect_pin    [get_nets [[[$feed findITerm A] getNet] getName]] $dummy_pin
    set branch_net [make_net clk_smp_branch_net_$branch_index]
    connect_pin    $branch_net $dummy_name/X
    disconnect_pin [get_nets [[$input getNet] getName]] [get_pins $name/A]
    connect_pin    $branch_net [get_pins $name/A]
    [sta::sta_to_db_net $branch_net] setSigType CLOCK
    set width [[$dummy getMaster] getWidth]
    set errors {}
    foreach master $branch_masters {
        if {[[[ord::get_db] findMaster $master] getWidth] > $width} continue
        replace_cell [get_cells $dummy_name] $master
        dict set errors $master [branch_error $below]
    }
    set best [lindex [lsort -real -index 1 [lmap {master error} $errors {list $master [expr {abs($error)}]}]] 0 0]
    replace_cell [get_cells $dummy_name] $best
    lappend branch_moves [format "%-44s %3d registers %+.3f ns, dummy load %s %.0f um away as %s from %s, now %+.3f ns (%s)" \
                              $name [llength $below] $before $dummy_name $reach $best [$feed getName] \
                              [dict get $errors $best] \
                              [join [lmap {master error} $errors {format "%s %+.3f" $master $error}] ", "]]
    puts "fix: branch [lindex $branch_moves end]"
    incr branch_index
}
puts [format "fix: %d late branches after the mean of %.3f ns, %d moved" [dict size $branches] $smp_mean $branch_index]

# ------------------------------------------------------------
# Hold misses
# ------------------------------------------------------------

set hold_pins {}
foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
                          -endpoint_path_count 1 -slack_max $hold_margin] {
        # A path end is read before any other query, which frees it
        set pin   [$path_end pin]
        set slack [expr {[$path_end slack] * 1e9}]
        set name  [get_full_name $pin]
        if {[dict exists $hold_pins $name] || [sta::sta_to_db_pin $pin] eq "NULL"} continue
        if {[get_property $pin slack_max] < 1.0} continue
        dict set hold_pins $name [list [sta::sta_to_db_pin $pin] $slack $corner]
    }
}

# ------------------------------------------------------------
# SRAM input slew
# ------------------------------------------------------------

# A pin over the kit's limit gets a buffer in the channel in front of it,
# 42 um off the macro edge, as in the eco stage.
set pin_buffers 0
foreach entry $slow_pins {
    lassign $entry inst iterm slew
    set name [[$iterm getMTerm] getName]
    set net  [[$iterm getNet] getName]
    unset_dont_touch [get_nets $net]
    set box  [$iterm getBBox]
    set edge [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[$box yMin] - [$edge yMin] < [$edge yMax] - [$box yMax]} {
        set y [expr {[$edge yMin] / double($dbu) - 42.0}]
    } else {
        set y [expr {[$edge yMax] / double($dbu) + 42.0}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net] -load_pins [get_pins [$inst getName]/$name] \
        -location [list $x $y] -buffer_name fix_macro_$pin_buffers -net_name fix_macro_net_$pin_buffers
    puts [format "fix: %s/%s %.3f ns, buffer at %.1f %.1f um" [$inst getName] $name $slew $x $y]
    incr pin_buffers
}

# ------------------------------------------------------------
# Hold
# ------------------------------------------------------------

# A register pin within hold_margin of a miss gets one delay cell, which
# adds about 0.15 ns at the fast corner, where its setup slack can pay.
set delay_cells 0
dict for {name entry} $hold_pins {
    lassign $entry iterm slack corner
    puts [format "fix: hold %s %+.4f ns (%s)" $name $slack $corner]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets [[$iterm getNet] getName]] \
        -load_pins [get_pins $name] -buffer_name fix_hold_$delay_cells -net_name fix_hold_net_$delay_cells
    incr delay_cells
}
puts "fix: $pin_buffers buffers at SRAM pins, $mux_cells delay cells at the scan clock muxes, $delay_cells delay cells at hold misses"

detailed_placement
check_placement -verbose

# ------------------------------------------------------------
# Reroute
# ------------------------------------------------------------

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
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set rerouted [dict size $changed]
puts "fix: $rerouted nets to reroute"

global_route -end_incremental -congestion_report_file $reports/fix_congestion.rpt

set route_options [list -output_drc $reports/fix_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# The eco stage's antenna margin on the cumulative limits, then the
# kit's limits
set tech       [ord::get_db_tech]
set car_limits {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} continue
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

set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 4} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    detailed_route {*}$route_options
    incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $reports/fix_antennas.rpt]

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------

set violations 0
set drc_file [open $reports/fix_drc.rpt]
foreach line [split [read $drc_file] \n] {
    if {[string match "violation type*" $line]} {
        incr violations
    }
}
close $drc_file

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}

set clean [expr {$violations == 0 && $antenna_nets == 0 && $unrouted == 0}]
write_db $out_dir/[expr {$clean ? "7_fix.odb" : "7_fix_unclean.odb"}]

set file [open $reports/fix.txt w]
puts $file [format "%-34s %12.3f ns" "shift hold WNS, before"          $hold_before]
puts $file [format "%-34s %12d"      "buffers at SRAM pins"            $pin_buffers]
puts $file [format "%-34s %12d"      "delay cells at scan clock muxes" $mux_cells]
puts $file [format "%-34s %12d"      "late branches moved"             $branch_index]
foreach line $branch_moves {
    puts $file "branch $line"
}
puts $file [format "%-34s %12d"      "delay cells at hold misses"      $delay_cells]
puts $file [format "%-34s %12d"      "nets rerouted"                   $rerouted]
puts $file [format "%-34s %12d"      "antenna rounds at 36% margin"    $margin_rounds]
puts $file [format "%-34s %12d"      "antenna rounds"                  $antenna_rounds]
puts $file [format "%-34s %12d"      "antenna nets"                    $antenna_nets]
puts $file [format "%-34s %12d"      "router violations"               $violations]
puts $file [format "%-34s %12d"      "unrouted signal nets"            $unrouted]
puts $file [format "%-34s %12.1f min" "stage" [expr {([clock seconds] - $started) / 60.0}]]
close $file

if {!$clean} {
    puts "fix: $violations router violations, $antenna_nets antenna nets, $unrouted unrouted nets"
    exit 1
}
