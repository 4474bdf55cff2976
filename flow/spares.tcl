# ============================================================
# spares.tcl    Spare cell clusters for metal-only changes
# ============================================================

# Sourced by place.tcl after global placement, ahead of scan stitching,
# so that the spare flip-flops join the clk_smp chains.
set spare_block    [ord::get_db_block]
set spare_dbu      [$spare_block getDbUnitsPerMicron]
source flow/spare_recipe.tcl

# ------------------------------------------------------------
# Logic cells and their places
# ------------------------------------------------------------

set spare_points {}
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend spare_points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}] $inst]
}
if {[llength $spare_points] < $spare_clusters * 10} {
    error "spares: only [llength $spare_points] placed cells"
}

proc spare_distance2 {x1 y1 x2 y2} {
    return [expr {($x1 - $x2) * ($x1 - $x2) + ($y1 - $y2) * ($y1 - $y2)}]
}

# ------------------------------------------------------------
# Cluster centres
# ------------------------------------------------------------

# Farthest-point seeds cover the outlying logic (channels, spine), and a
# few mean-shift rounds then pull each centre into its own logic.
set core     [$spare_block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $spare_dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $spare_dbu}]
set nearest  {}
foreach point $spare_points {
    lassign $point x y
    lappend nearest [spare_distance2 $x $y $centre_x $centre_y]
}
set first   [lsearch -exact $nearest [tcl::mathfunc::min {*}$nearest]]
set centres [list [lrange [lindex $spare_points $first] 0 1]]
set nearest [lmap point $spare_points {
    spare_distance2 [lindex $point 0] [lindex $point 1] {*}[lindex $centres 0]
}]
while {[llength $centres] < $spare_clusters} {
    set far  [lsearch -exact $nearest [tcl::mathfunc::max {*}$nearest]]
    set seed [lrange [lindex $spare_points $far] 0 1]
    lappend centres $seed
    set index 0
    foreach point $spare_points {
        set d [spare_distance2 [lindex $point 0] [lindex $point 1] {*}$seed]
        if {$d < [lindex $nearest $index]} {
            lset nearest $index $d
        }
        incr index
    }
}

proc spare_assign {points centres} {
    array set members {}
    foreach point $points {
        lassign $point x y
        set best      0
        set best_dist 1e30
        set index     0
        foreach centre $centres {
            set d [spare_distance2 $x $y {*}$centre]
            if {$d < $best_dist} {
                set best_dist $d
                set best      $index
            }
            incr index
        }
        lappend members($best) $point
    }
    set groups {}
    for {set index 0} {$index < [llength $centres]} {incr index} {
        lappend groups [expr {[info exists members($index)] ? $members($index) : {}}]
    }
    return $groups
}

# A seed on a lone outlier (a port buffer) would keep a cluster to
# itself, so a centre with few members is moved to the far edge of the
# largest cluster.
set spare_min_members 50
for {set round 0} {$round < 6} {incr round} {
    set members [spare_assign $spare_points $centres]
    set sizes   [lmap group $members {llength $group}]
    set largest [lsearch -exact $sizes [tcl::mathfunc::max {*}$sizes]]
    set moved {}
    foreach group $members centre $centres {
        if {[llength $group] < $spare_min_members} {
            set far_dist -1
            foreach point [lindex $members $largest] {
                set d [spare_distance2 [lindex $point 0] [lindex $point 1] {*}[lindex $centres $largest]]
                if {$d > $far_dist} {
                    set far_dist $d
                    set far      [lrange $point 0 1]
                }
            }
            lappend moved $far
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach point $group {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        lappend moved [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    set centres $moved
}
set members [spare_assign $spare_points $centres]

# ------------------------------------------------------------
# Clock, reset and ties
# ------------------------------------------------------------

# Spare flip-flops hang on the ungated clk_smp net behind the clock mux,
# and take the reset and scan enable of the control registers, so that a
# change moves no clock, reset or scan wire. Their D is tied low, and
# scan stitching links their SCD and Q into the chains.
set clock_net [[[lindex [[[$spare_block findBTerm clk_smp] getNet] getITerms] 0] getInst] findITerm X]
set clock_net [$clock_net getNet]
set arm_net   [$spare_block findNet cfg_arm]
if {$arm_net eq "NULL"} {
    error "spares: net cfg_arm not found"
}
set arm_reg   [[$arm_net getFirstOutput] getInst]
set reset_net [[$arm_reg findITerm RESET_B] getNet]
set scan_net  [[$arm_reg findITerm SCE] getNet]
puts "spares: clock [$clock_net getName], reset [$reset_net getName], scan enable [$scan_net getName]"

proc spare_tie {cluster} {
    global spare_block spare_tie_count spare_tie_loads spare_tie_net spare_tie_fanout spare_anchor
    if {[info exists spare_tie_net] && $spare_tie_loads < $spare_tie_fanout} {
        incr spare_tie_loads
        return $spare_tie_net
    }
    set name [format "spare_c%02d_tielo_%d" $cluster $spare_tie_count]
    set tie  [odb::dbInst_create $spare_block [[ord::get_db] findMaster sg13g2_tielo] $name]
    $tie setLocation {*}$spare_anchor
    $tie setPlacementStatus PLACED
    set spare_tie_net [odb::dbNet_create $spare_block [format "spare_c%02d_tie_%d" $cluster $spare_tie_count]]
    [$tie findITerm L_LO] connect $spare_tie_net
    incr spare_tie_count
    set spare_tie_loads 1
    return $spare_tie_net
}

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

# Each cluster is dropped at the logic cell nearest its centre, and
# legalisation spreads it round that spot.
set cluster 0
foreach group $members centre $centres {
    set best_dist 1e30
    foreach point $group {
        set d [spare_distance2 [lindex $point 0] [lindex $point 1] {*}$centre]
        if {$d < $best_dist} {
            set best_dist $d
            set anchor    $point
        }
    }
    set anchor_box   [[lindex $anchor 2] getBBox]
    set spare_anchor [list [$anchor_box xMin] [$anchor_box yMin]]
    unset -nocomplain spare_tie_net
    set spare_tie_count 0

    foreach {master_name count} $spare_recipe {
        set master [[ord::get_db] findMaster $master_name]
        regsub {^sg13g2_} $master_name {} kind
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $spare_block $master [format "spare_c%02d_%s_%d" $cluster $kind $index]]
            $inst setLocation {*}$spare_anchor
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    CLK     { $iterm connect $clock_net }
                    RESET_B { $iterm connect $reset_net }
                    SCE     { $iterm connect $scan_net }
                    SCD     {}
                    default { $iterm connect [spare_tie $cluster] }
                }
            }
            # Scan stitching links each chain from a flip-flop's Q net.
            if {[string match *dfr* $master_name]} {
                [$inst findITerm Q] connect [odb::dbNet_create $spare_block [format "spare_c%02d_q_%d" $cluster $index]]
            }
        }
    }
    puts [format "spares: cluster %2d at %7.1f %7.1f um, %5d logic cells, %d ties" \
        $cluster [expr {[lindex $spare_anchor 0] / double($spare_dbu)}] \
        [expr {[lindex $spare_anchor 1] / double($spare_dbu)}] [llength $group] $spare_tie_count]
    incr cluster
}
# ------------------------------------------------------------
# Supplies and protection
# ------------------------------------------------------------

# global_connect skips dont_touch cells, so supplies come first. The
# tree builder stops on a flip-flop that is dont_touch, so the spare
# flip-flops stay free.
global_connect
foreach inst [$spare_block getInsts] {
    if {![string match spare_c* [$inst getName]]} continue
    if {[string match *dfr* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    if {[string match *tielo* [[$inst getMaster] getName]]} {
        [[$inst findITerm L_LO] getNet] setDoNotTouch 1
    }
}

set spare_total 0
set spare_area  0.0
foreach inst [$spare_block getInsts] {
    if {![string match spare_c* [$inst getName]]} continue
    set master [$inst getMaster]
    incr spare_total
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($spare_dbu * $spare_dbu)}]
}
puts [format "spares: %d cells in %d clusters, %.0f um2" $spare_total $cluster $spare_area]
