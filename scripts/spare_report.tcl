# ============================================================
# spare_report.tcl    Spare clusters, their use and reach
# ============================================================

source flow/spare_recipe.tcl

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set failures {}

# A spare taken out of the database must fail the report.
if {[info exists ::env(SPARE_DROP)]} {
    set victim [$block findInst $::env(SPARE_DROP)]
    if {$victim eq "NULL"} {
        error "spare_report: $::env(SPARE_DROP) not found"
    }
    $victim setDoNotTouch 0
    odb::dbInst_destroy $victim
    puts "spare_report: $::env(SPARE_DROP) removed for the bad case"
}

# ------------------------------------------------------------
# Regions of the floorplan
# ------------------------------------------------------------

set regions {
    capture         0    400     0   480
    recombiner    400   2000     0   480
    output       2000   2400   105   480
    spine         800    950   480  1500
    bank_column_W  10    794   495  1476
    bank_column_E 955   1740   495  1476
    control      1780   2400   480  1200
    AHB          1780   2400  1200  1500
}

proc region_of {x y} {
    foreach {name x1 x2 y1 y2} $::regions {
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return $name
        }
    }
    return other
}

# ------------------------------------------------------------
# Spares by cluster
# ------------------------------------------------------------

proc is_tie_net {net} {
    return [expr {$net ne "NULL" && [string match spare_c*_tie_* [$net getName]]}]
}

# A spare is free while every data input is on its cluster's tie net
# and its output drives nothing (a flip-flop's Q feeds only its chain).
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            if {$pin in {CLK RESET_B SCD SCE}} continue
            if {![is_tie_net [$iterm getNet]]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && ![string match *dfr* [[$inst getMaster] getName]]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                return 0
            }
        }
    }
    return 1
}

array set contents {}
array set used {}
array set xs {}
array set ys {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_(.+)_\d+$} [$inst getName] -> cluster kind]} continue
    set cluster [scan $cluster %d]
    set master [[$inst getMaster] getName]
    dict incr contents($cluster) $master
    if {$kind ne "tielo" && ![spare_free $inst]} {
        lappend used($cluster) [$inst getName]
    }
    set box [$inst getBBox]
    lappend xs($cluster) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys($cluster) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    # Spare flip-flops stay on the clock and reset and in a chain.
    if {[string match *dfr* $master]} {
        foreach pin {CLK RESET_B SCD SCE} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                lappend failures "[$inst getName] has no $pin"
            }
        }
        set q [[$inst findITerm Q] getNet]
        if {$q eq "NULL" || [llength [$q getITerms]] + [llength [$q getBTerms]] < 2} {
            lappend failures "[$inst getName] ends no chain link"
        }
    }
}

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

set centres {}
puts [format "%-7s %-14s %9s %9s %9s %6s %5s  %s" cluster region x_um y_um spread_um cells used "used cells"]
for {set cluster 0} {$cluster < $spare_clusters} {incr cluster} {
    if {![info exists contents($cluster)]} {
        lappend failures "cluster $cluster is missing"
        continue
    }
    foreach {master count} $spare_recipe {
        set found [expr {[dict exists $contents($cluster) $master] ? [dict get $contents($cluster) $master] : 0}]
        if {$found != $count} {
            lappend failures "cluster $cluster holds $found $master of $count"
        }
    }
    set x [expr {[tcl::mathfunc::max {*}$xs($cluster)] / 2.0 + [tcl::mathfunc::min {*}$xs($cluster)] / 2.0}]
    set y [expr {[tcl::mathfunc::max {*}$ys($cluster)] / 2.0 + [tcl::mathfunc::min {*}$ys($cluster)] / 2.0}]
    set spread [expr {max([tcl::mathfunc::max {*}$xs($cluster)] - [tcl::mathfunc::min {*}$xs($cluster)], \
        [tcl::mathfunc::max {*}$ys($cluster)] - [tcl::mathfunc::min {*}$ys($cluster)])}]
    lappend centres [list $x $y]
    set names [expr {[info exists used($cluster)] ? $used($cluster) : {}}]
    puts [format "%-7d %-14s %9.1f %9.1f %9.1f %6d %5d  %s" $cluster \
        [region_of [expr {$x - $core_x}] [expr {$y - $core_y}]] $x $y $spread \
        [llength $xs($cluster)] [llength $names] [join $names " "]]
}
puts ""
puts "Contents of each cluster:"
foreach {master count} $spare_recipe {
    puts [format "  %-18s %d" $master $count]
}
puts "  sg13g2_tielo       as needed, at most $spare_tie_fanout loads each"

# Distance from every logic cell to the nearest cluster
set distances {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_c* [$inst getName]]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set best 1e30
    foreach centre $centres {
        lassign $centre cx cy
        set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
    }
    lappend distances $best
}
set distances [lsort -real $distances]
set count [llength $distances]
if {$count == 0} {
    lappend failures "no logic cells found"
} else {
    puts ""
    puts [format "Distance from a logic cell to the nearest cluster: median %.0f um, 95%% %.0f um, 99%% %.0f um, max %.0f um over %d cells" \
        [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {int($count * 0.95)}]] \
        [lindex $distances [expr {int($count * 0.99)}]] [lindex $distances end] $count]
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "spare_report: $failure"
    }
    puts "spare_report: FAIL, [llength $failures] problems"
    exit 1
}
puts "spare_report: PASS, $spare_clusters clusters"
