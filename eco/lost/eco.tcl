# ============================================================
# eco.tcl    STATUS.LOST on spare cells, metal only
# ============================================================

source flow/setup.tcl

set base_dir $::env(BASE_DIR)
read_db $base_dir/8_final.odb
set ::clock_tree_built 1
read_constraints $sdc_files
source $platform/setRC.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $out_dir/reports
set started [clock seconds]
file mkdir $reports

# ------------------------------------------------------------
# Lookups
# ------------------------------------------------------------

proc plain {name} {
    return [string map {\\ {}} $name]
}

array set net_by_name {}
foreach net [$block getNets] {
    set net_by_name([plain [$net getName]]) $net
}

proc find_net {name} {
    if {![info exists ::net_by_name($name)]} {
        error "eco: net $name not found"
    }
    return $::net_by_name($name)
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The register that drives a named net, and the net on one of its pins
proc register_pin {q_name pin} {
    set output [driver [find_net $q_name]]
    if {$output eq ""} {
        error "eco: $q_name has no driver"
    }
    set inst [$output getInst]
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        error "eco: $q_name is driven by [[$inst getMaster] getName], not a register"
    }
    return [[$inst findITerm $pin] getNet]
}

# The net behind any repair buffers
proc source_net {net} {
    while 1 {
        set output [driver $net]
        if {$output eq ""} {
            return $net
        }
        set inst [$output getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc expect_master {iterm pattern} {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match $pattern $master]} {
        error "eco: [[$iterm getInst] getName] is $master, where the patch expects $pattern"
    }
}

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------
# Nets that the change joins
# ------------------------------------------------------------

# The flag is set when a trigger finds CTRL.ARM set, no slot open and
# none free. With no slot open, the next state of the open flag
# (capture_busy) is exactly "armed and a slot free", so its D net stands
# for slot_avail. The clearing write is the next state of CTRL.ARM
# rising from 0.
set trigger      [find_net u_capture.trigger]
set arm          [find_net cfg_arm]
set arm_next     [register_pin cfg_arm D]
set open         [find_net capture_busy]
set open_next    [register_pin capture_busy D]

# STATUS reads through reg_rdata. Bit 2 of the read data ORs into the
# first input of the gate that qualifies the read (o21ai, as in bit 1),
# and the STATUS address decode is the net that meets capture_busy in
# bit 1's read mux.
set rdata2_d     [driver [register_pin {reg_rdata[2]} D]]
expect_master $rdata2_d sg13g2_o21ai_*
set read_gate    [driver [[[$rdata2_d getInst] findITerm B1] getNet]]
expect_master $read_gate sg13g2_o21ai_*
set read_input   [[$read_gate getInst] findITerm A1]
set read_term    [$read_input getNet]

set hit_status ""
set visit [list [driver [register_pin {reg_rdata[1]} D]]]
for {set depth 0} {$depth < 4 && $hit_status eq ""} {incr depth} {
    set next {}
    foreach output $visit {
        set inst [$output getInst]
        set pairs [dict create A1 A2 A2 A1 B1 B2 B2 B1 A B B A]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {[source_net [$iterm getNet]] eq $open && [dict exists $pairs $pin]} {
                set hit_status [[$inst findITerm [dict get $pairs $pin]] getNet]
                puts "eco: STATUS decode [$hit_status getName] at [$inst getName]/[dict get $pairs $pin]"
                break
            }
            set upstream [driver [$iterm getNet]]
            if {$upstream ne ""} {
                lappend next $upstream
            }
        }
        if {$hit_status ne ""} break
    }
    set visit $next
}
if {$hit_status eq ""} {
    error "eco: the STATUS decode was not found in bit 1's read mux"
}

# ------------------------------------------------------------
# Spare cluster
# ------------------------------------------------------------

# The free cluster nearest the joined pins that holds every kind needed
set needed {sdfrbpq_1 1 inv_1 2 nor2_1 2 nand2_1 2 mux2_1 1 a21oi_1 1}

proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_c*_tie_* [$net getName]]} {
            return 0
        }
    }
    if {![string match *dfr* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return 0
            }
        }
    }
    return 1
}

array set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_(.+)_\d+$} [$inst getName] -> cluster kind]} continue
    if {$kind eq "tielo" || ![spare_free $inst]} continue
    lappend free($cluster,$kind) $inst
}

set joined_x 0
set joined_y 0
set joined   0
foreach net [list $trigger $arm $arm_next $open $open_next $hit_status $read_term] {
    foreach iterm [$net getITerms] {
        lassign [centre $iterm] x y
        incr joined_x $x
        incr joined_y $y
        incr joined
    }
}
set target_x [expr {$joined_x / $joined}]
set target_y [expr {$joined_y / $joined}]

set best_cluster ""
set best_dist    1e30
foreach key [array names free *,sdfrbpq_1] {
    set cluster [lindex [split $key ,] 0]
    set complete 1
    foreach {kind count} $needed {
        if {![info exists free($cluster,$kind)] || [llength $free($cluster,$kind)] < $count} {
            set complete 0
        }
    }
    if {!$complete} continue
    lassign [centre [[lindex $free($cluster,sdfrbpq_1) 0] findITerm Q]] x y
    set dist [expr {hypot($x - $target_x, $y - $target_y)}]
    if {$dist < $best_dist} {
        set best_dist    $dist
        set best_cluster $cluster
    }
}
if {$best_cluster eq ""} {
    error "eco: no cluster holds the spares that the change needs"
}
puts [format "eco: cluster %s, %.0f um from the joined pins at %.0f %.0f um" $best_cluster \
    [expr {$best_dist / $dbu}] [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}]]

proc take {kind} {
    global free best_cluster
    set inst [lindex $free($best_cluster,$kind) 0]
    set free($best_cluster,$kind) [lrange $free($best_cluster,$kind) 1 end]
    $inst setDoNotTouch 0
    lappend ::used [$inst getName]
    return $inst
}

# ------------------------------------------------------------
# Patch
# ------------------------------------------------------------

global_route -start_incremental

set touched [dict create]
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old   [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        dict set ::touched [$old getName] $old
        if {[string match spare_c*_tie_* [$old getName]]} {
            $old setDoNotTouch 1
        }
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    set ::net_by_name($name) $net
    dict set ::touched $name $net
    return $net
}

set used {}
set lost       [take sdfrbpq_1]
set lost_q     [[$lost findITerm Q] getNet]
set lost_n     [take inv_1]
set idle       [take nor2_1]
set set_n      [take nand2_1]
set held       [take nand2_1]
set cleared    [take nor2_1]
set next_state [take mux2_1]
set read_or_n  [take a21oi_1]
set read_or    [take inv_1]

# lost_next = CTRL.ARM ? lost | (trigger & !open & !open_next)
#                      : lost & !arm_next
join_pin $lost_n     A  $lost_q
join_pin $lost_n     Y  [new_net eco_lost_n]
join_pin $idle       A  $open
join_pin $idle       B  $open_next
join_pin $idle       Y  [new_net eco_lost_idle]
join_pin $set_n      A  $trigger
join_pin $set_n      B  [find_net eco_lost_idle]
join_pin $set_n      Y  [new_net eco_lost_set_n]
join_pin $held       A  [find_net eco_lost_n]
join_pin $held       B  [find_net eco_lost_set_n]
join_pin $held       Y  [new_net eco_lost_armed]
join_pin $cleared    A  [find_net eco_lost_n]
join_pin $cleared    B  $arm_next
join_pin $cleared    Y  [new_net eco_lost_disarmed]
join_pin $next_state A0 [find_net eco_lost_disarmed]
join_pin $next_state A1 [find_net eco_lost_armed]
join_pin $next_state S  $arm
join_pin $next_state X  [new_net eco_lost_next]
join_pin $lost       D  [find_net eco_lost_next]

# read_data[2] |= STATUS hit & lost
join_pin $read_or_n  A1 $lost_q
join_pin $read_or_n  A2 $hit_status
join_pin $read_or_n  B1 $read_term
join_pin $read_or_n  Y  [new_net eco_lost_read_n]
join_pin $read_or    A  [find_net eco_lost_read_n]
join_pin $read_or    Y  [new_net eco_lost_read]
join_pin [$read_gate getInst] A1 [find_net eco_lost_read]

puts "eco: spares used: [join $used { }]"

# ------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------

# Only the nets whose pins changed lose their wires. No cell is added,
# moved or resized, so every layer below Metal1 stays as it was.
set rerouted {}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
puts "eco: [llength $rerouted] nets to route: [join [lsort $rerouted] { }]"

global_route -end_incremental -congestion_report_file $reports/eco_lost_congestion.rpt

set route_options [list -output_drc $reports/eco_lost_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options
set antenna_nets [check_antennas -report_file $reports/eco_lost_antennas.rpt]

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------

set violations 0
set drc_file [open $reports/eco_lost_drc.rpt]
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

global_connect

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set clean [expr {$violations == 0 && $antenna_nets == 0 && $unrouted == 0}]
if {$clean} {
    write_db      $out_dir/8_final.odb
    write_def     $out_dir/8_final.def
    write_verilog -remove_cells $fillers $out_dir/8_final.v
} else {
    write_db $out_dir/8_final_unclean.odb
}

set file [open $reports/eco_lost.txt w]
puts $file [format "%-28s %s"         "cluster"            $best_cluster]
puts $file [format "%-28s %12.0f um"  "distance to pins"   [expr {$best_dist / $dbu}]]
puts $file [format "%-28s %12d"       "spares used"        [llength $used]]
puts $file [format "%-28s %12d"       "nets routed"        [llength $rerouted]]
puts $file [format "%-28s %12d"       "antenna nets"       $antenna_nets]
puts $file [format "%-28s %12d"       "router violations"  $violations]
puts $file [format "%-28s %12d"       "unrouted nets"      $unrouted]
puts $file [format "%-28s %12.1f min" "stage" [expr {([clock seconds] - $started) / 60.0}]]
puts $file "spares: [join $used { }]"
puts $file "nets: [join [lsort $rerouted] { }]"
close $file

if {!$clean} {
    puts "eco: $violations router violations, $antenna_nets antenna nets, $unrouted unrouted nets"
    exit 1
}
