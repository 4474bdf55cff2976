# ============================================================
# bank_channels.tcl    Planned cells in the bank channels
# ============================================================

# The channel strip between two facing banks is too small to leave to
# the placer, which took the read data registers out to the read logic
# and left long A_DOUT nets. The cells at the data pins are placed here
# at their pins' x, fixed through global placement and scan stitching,
# and freed before repair and legalisation.

set db           [ord::get_db]
set bank_master  RM_IHPSG13_1P_512x64_c2_bm_bist
set halo_um      40.0
set din_buffer   sg13g2_buf_2
set ::bank_channel_cells {}

# ------------------------------------------------------------
# Geometry
# ------------------------------------------------------------

proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Pin-edge y of a bank in um: the top edge in MX, the bottom in R0
proc pin_edge {inst} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        return [um [$box yMax]]
    }
    return [um [$box yMin]]
}

# Centre x of a macro pin in um
proc pin_x {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "bank_channels: [$inst getName] has no pin $name"
    }
    set box [$iterm getBBox]
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Rows wholly inside the strip between y_low and y_high, lowest first
proc strip_rows {y_low y_high x_low x_high} {
    set found {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[um [$box yMin]] >= $y_low - 1e-6 && [um [$box yMax]] <= $y_high + 1e-6
            && [um [$box xMin]] <= $x_low + 1e-6 && [um [$box xMax]] >= $x_high - 1e-6} {
            lappend found [um [$box yMin]]
        }
    }
    return [lsort -real -unique $found]
}

# Cells as {inst wanted_x}, packed left to right near their x
proc place_row {cells y x_low x_high} {
    set site   0.48
    set cells  [lsort -real -index 1 $cells]
    set placed {}
    set next   $x_low
    foreach cell $cells {
        lassign $cell inst wanted
        set width [um [[$inst getMaster] getWidth]]
        set x     [expr {max($next, floor(($wanted - $width / 2.0) / $site) * $site)}]
        lappend placed [list $inst $x $width]
        set next [expr {$x + $width}]
    }
    set limit $x_high
    for {set i [expr {[llength $placed] - 1}]} {$i >= 0} {incr i -1} {
        lassign [lindex $placed $i] inst x width
        if {$x + $width > $limit} {
            set x [expr {floor(($limit - $width) / $site) * $site}]
            lset placed $i [list $inst $x $width]
        }
        set limit $x
    }
    if {[llength $placed] && [lindex $placed 0 1] < $x_low - 1e-6} {
        error [format "bank_channels: %d cells do not fit the row at y %.2f" [llength $placed] $y]
    }
    set orient ""
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == [dbu $y]} {
            set orient [$row getOrient]
        }
    }
    foreach cell $placed {
        lassign $cell inst x width
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        lappend ::bank_channel_cells $inst
    }
}

# ------------------------------------------------------------
# Pairs
# ------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        lappend banks $inst
    }
}
if {[llength $banks] != 8} {
    error "bank_channels: expected 8 banks, found [llength $banks]"
}

# Facing MX and R0 banks
set pairs {}
foreach lower $banks {
    if {[$lower getOrient] ne "MX"} continue
    set best ""
    foreach upper $banks {
        if {[$upper getOrient] ne "R0"} continue
        if {[[$upper getBBox] xMin] != [[$lower getBBox] xMin]} continue
        set gap [expr {[pin_edge $upper] - [pin_edge $lower]}]
        if {$gap > 0 && $gap < 200.0 && ($best eq "" || $gap < [lindex $best 1])} {
            set best [list $upper $gap]
        }
    }
    if {$best eq ""} {
        error "bank_channels: no facing bank for [$lower getName]"
    }
    lappend pairs [list $lower [lindex $best 0]]
}
if {[llength $pairs] != 4} {
    error "bank_channels: expected 4 bank pairs, found [llength $pairs]"
}

proc read_register {bank bit} {
    set net [[$bank findITerm "A_DOUT\[$bit\]"] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $bank} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![[[lindex $loads 0] getMaster] isSequential]} {
        error "bank_channels: A_DOUT\[$bit\] of [$bank getName] does not drive one register"
    }
    return [lindex $loads 0]
}

set pair_index 0
set report {}
foreach pair $pairs {
    lassign $pair lower upper
    set x_low  [um [[$lower getBBox] xMin]]
    set x_high [um [[$lower getBBox] xMax]]
    set rows   [strip_rows [expr {[pin_edge $lower] + $halo_um}] [expr {[pin_edge $upper] - $halo_um}] $x_low $x_high]
    if {[llength $rows] < 5} {
        error "bank_channels: the channel of [$lower getName] has [llength $rows] free rows, 5 are needed"
    }
    # Two rows for each bank's registers, the middle one for buffers and ties
    set middle [lindex $rows [expr {[llength $rows] / 2}]]
    set row_of [dict create \
        [$lower getName] [list [lindex $rows 0] [lindex $rows 1]] \
        [$upper getName] [list [lindex $rows end] [lindex $rows end-1]]]

    foreach bank [list $lower $upper] {
        set by_row [dict create 0 {} 1 {}]
        for {set bit 0} {$bit < 64} {incr bit} {
            dict lappend by_row [expr {$bit % 2}] [list [read_register $bank $bit] [pin_x $bank "A_DOUT\[$bit\]"]]
        }
        foreach side {0 1} {
            place_row [dict get $by_row $side] [lindex [dict get $row_of [$bank getName]] $side] $x_low $x_high
        }
    }

    set buffers {}
    for {set bit 0} {$bit < 64} {incr bit} {
        set pin    "A_DIN\[$bit\]"
        set name   bank_pair${pair_index}_din_buffer_$bit
        set source [[$lower findITerm $pin] getNet]
        set inst   [odb::dbInst_create $block [$::db findMaster $din_buffer] $name]
        set net    [odb::dbNet_create $block bank_pair${pair_index}_din_$bit]
        foreach bank [list $lower $upper] {
            set iterm [$bank findITerm $pin]
            if {[$iterm getNet] ne $source} {
                error "bank_channels: $pin of the pair [$lower getName] is not on one net"
            }
            $iterm disconnect
            $iterm connect $net
        }
        [$inst findITerm A] connect $source
        [$inst findITerm X] connect $net
        lappend buffers [list $inst [pin_x $lower $pin]]
    }

    # Every constant macro pin came with a tie cell of its own, over 400 to
    # a channel, which overflowed the strip. Up to eight pins of one value
    # (the library's fanout limit) now share one.
    #
    # The BIST address pins keep their own tie cells. Each one carries 8.6
    # to 13.7 um2 of Metal2 inside the macro, and the kit allows 40 um2 on
    # a 0.20 um2 gate that no diode joins. A shared tie net that joins
    # neighbouring address pins on Metal2 at the pin edge adds all their
    # Metal2 to the one gate among them that sits on Metal2, while the tie
    # cell's diffusion may join only from Metal3 up. Bank 6's A_BIST_ADDR
    # 2, 3 and 5 came to a ratio of 225 that way, 174 of it inside the macro.
    set tie_pins [dict create]
    set ties {}
    foreach bank [list $lower $upper] {
        foreach iterm [$bank getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set tie [$driver getInst]
            set master [[$tie getMaster] getName]
            if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
            if {[llength [$net getITerms]] != 2} continue
            set box [$iterm getBBox]
            set x   [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {[string match A_BIST_ADDR* [[$iterm getMTerm] getName]]} {
                lappend ties [list $tie $x]
                continue
            }
            dict lappend tie_pins $master [list $iterm $x $tie]
        }
    }
    set ties_removed 0
    dict for {master entries} $tie_pins {
        set entries [lsort -real -index 1 $entries]
        for {set first 0} {$first < [llength $entries]} {incr first 8} {
            set group [lrange $entries $first [expr {$first + 7}]]
            lassign [lindex $group 0] iterm x keep
            set net [[$keep findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
            foreach entry [lrange $group 1 end] {
                lassign $entry iterm x tie
                set old [$iterm getNet]
                $iterm disconnect
                $iterm connect $net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
                incr ties_removed
            }
            set xs [lmap entry $group {lindex $entry 1}]
            lappend ties [list $keep [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]]
        }
    }
    place_row [concat $buffers $ties] $middle $x_low $x_high

    lappend report [format "pair %d  %-40s %-40s rows %s, %d tie cells shared, %d removed" $pair_index \
        [$lower getName] [$upper getName] [join [lmap y $rows {format %.2f $y}] " "] [llength $ties] $ties_removed]
    incr pair_index
}

# Repair would take the short buffered nets for slack to spend.
foreach inst $::bank_channel_cells {
    if {[string match *_din_buffer_* [$inst getName]]} {
        set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
    }
}

set file [open $out_dir/reports/bank_channels.txt w]
puts $file [join $report \n]
puts $file [format "%d cells fixed in the bank channels" [llength $::bank_channel_cells]]
close $file
puts [join $report \n]

proc release_bank_channel_cells {} {
    foreach inst $::bank_channel_cells {
        $inst setPlacementStatus PLACED
    }
}
