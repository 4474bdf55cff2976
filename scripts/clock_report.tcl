# ============================================================
# clock_report.tcl    clk_smp skew schedule and hold-cell measurement
# ============================================================

source flow/setup.tcl

set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

proc target {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

if {[catch {

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------

set clock           [target CLOCK_NAME clk_smp]
set corner          [target CLOCK_CORNER slow]
set judged          [target CLOCK_JUDGED 1]
set max_insertion   [target CLOCK_MAX_INSERTION_NS 2.7]
set max_spread      [target CLOCK_MAX_SPREAD_NS    0.6]
set macro_offset    [target CLOCK_MACRO_OFFSET_NS  -1.0]
set macro_tolerance [target CLOCK_MACRO_TOL_NS     0.15]
set broadcast_tol   [target CLOCK_BROADCAST_TOL_NS 0.1]
set max_hold_share  [target CLOCK_MAX_HOLD_PCT     8.0]

# ------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
foreach file $sdc_files {
    read_sdc $file
}
source $platform/setRC.tcl

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef -corner $corner $::env(CLOCK_SPEF)
    set source "SPEF $::env(CLOCK_SPEF)"
} else {
    # Same clock-wire model as the tree stage
    set_wire_rc -clock -layer Metal5
    estimate_parasitics -placement
    set source "placement estimate"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

puts "database    $::env(CLOCK_DB)"
puts "parasitics  $source"
puts "corner      $corner, $clock rising edge, mean of early and late arrival"

# ------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------

proc arrival {pin} {
    set pattern "^\\S+ $::corner \\S+ $::clock \\^ \\(clock prop\\)"
    set vertex [lindex [$pin vertices] 0]
    set times  {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp $pattern [$path tag]]} {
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

sta::worst_slack_cmd max

set registers {}
set macros    {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match *gcp* [[$inst getMaster] getName]]} continue
    set time [arrival $pin]
    if {$time eq ""} continue
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $time
    } else {
        dict set registers [$inst getName] $time
    }
}

if {[dict size $registers] == 0} {
    error "no register has a propagated $clock arrival"
}
set macro_instances [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
if {[dict size $macros] != [llength $macro_instances]} {
    error "[llength $macro_instances] macros, but only [dict size $macros] with a $clock arrival"
}

set times  [dict values $registers]
set mean   [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
set early  [tcl::mathfunc::min {*}$times]
set late   [tcl::mathfunc::max {*}$times]

# ------------------------------------------------------------
# Insertion delay and register spread
# ------------------------------------------------------------

set worst_sink ""
set worst_time -1e9
dict for {name time} [dict merge $registers $macros] {
    if {$time > $worst_time} {
        set worst_time $time
        set worst_sink $name
    }
}

puts ""
puts [format "%-36s %10s %10s  %s" "figure" "measured" "target" "result"]

proc count {label value} {
    puts [format "%-36s %10d" $label $value]
}

# The limits hold at the slow corner. Another corner is reported unjudged.
proc row {label value limit ok} {
    if {!$::judged} {
        puts [format "%-36s %10.3f %10s  %s" $label $value $limit "not judged"]
        return
    }
    puts [format "%-36s %10.3f %10s  %s" $label $value $limit [expr {$ok ? "pass" : "FAIL"}]]
    if {!$ok} {
        fail "$label: [format %.3f $value] against $limit"
    }
}

count "registers" [dict size $registers]
puts [format "%-36s %10.3f" "mean register arrival, ns" $mean]
if {$clock eq "clk_smp"} {
    row "insertion delay, max, ns" $worst_time "<= $max_insertion" [expr {$worst_time <= $max_insertion}]
    puts "    at $worst_sink"
    row "register spread, ns"      [expr {$late - $early}] "<= $max_spread" [expr {$late - $early <= $max_spread}]
    puts [format "    %.3f to %.3f ns" $early $late]
}

# ------------------------------------------------------------
# Shift mode
# ------------------------------------------------------------

# In shift mode scan_clk reaches every tree through its clock mux. Chains
# stay inside one domain, so the spread is given for each mux.
proc clock_mux_above {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set above [$driver getInst]
        if {[string match *mux2* [[$above getMaster] getName]]} {
            return [$above getName]
        }
        set input [expr {[string match *gcp* [[$above getMaster] getName]] ? "CLK" : "A"}]
        set net [[$above findITerm $input] getNet]
    }
    return ""
}

if {$clock ne "clk_smp"} {
    set domains {}
    dict for {name time} $registers {
        dict lappend domains [clock_mux_above [$block findInst $name]] $time
    }
    puts ""
    puts [format "%-36s %8s %9s %9s %9s" "clock mux" "count" "earliest" "latest" "spread"]
    dict for {mux values} $domains {
        if {$mux eq ""} {
            error "[llength $values] registers reached by $clock without a clock mux"
        }
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts [format "%-36s %8d %9.3f %9.3f %9.3f" $mux [llength $values] $low $high [expr {$high - $low}]]
    }
} else {

# ------------------------------------------------------------
# Macro clock offset
# ------------------------------------------------------------

puts ""
puts [format "%-44s %9s %9s %9s  %s" "macro clock pin" "arrival" "offset" "error" "result"]
dict for {name time} $macros {
    set offset [expr {$time - $mean}]
    set error  [expr {$offset - $macro_offset}]
    set ok     [expr {abs($error) <= $macro_tolerance}]
    set result [expr {!$judged ? "not judged" : $ok ? "pass" : "FAIL"}]
    puts [format "%-44s %9.3f %9.3f %+9.3f  %s" $name $time $offset $error $result]
    if {$judged && !$ok} {
        fail "$name/A_CLK offset [format %.3f $offset] ns, target $macro_offset +- $macro_tolerance ns"
    }
}

# ------------------------------------------------------------
# Write broadcast registers
# ------------------------------------------------------------

# The registers that drive the bank macros' address, data and enables,
# found through the steering logic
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

set visited {}
foreach inst $macro_instances {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    foreach iterm [$inst getITerms] {
        if {[regexp {^A_(ADDR|DIN|WEN|REN|MEN)} [[$iterm getMTerm] getName]]} {
            fanin_registers $iterm $registers 0 visited
        }
    }
}
set broadcast [dict keys [dict filter $visited value 1]]
if {[llength $broadcast] == 0} {
    error "no register drives a bank macro input"
}
set offsets [lmap name $broadcast {expr {[dict get $registers $name] - $mean}}]
set low     [tcl::mathfunc::min {*}$offsets]
set high    [tcl::mathfunc::max {*}$offsets]
set worst   [expr {max(abs($low), abs($high))}]
set worst_register [lindex $broadcast [lsearch -exact [lmap offset $offsets {expr {abs($offset)}}] $worst]]

puts ""
count "broadcast registers" [llength $broadcast]
row "broadcast offset from mean, max, ns" $worst "<= $broadcast_tol" [expr {$worst <= $broadcast_tol}]
puts [format "    %+.3f to %+.3f ns, furthest %s" $low $high $worst_register]

# ------------------------------------------------------------
# One-cycle loops
# ------------------------------------------------------------

# Registers that feed themselves in one cycle take no offset.
puts ""
puts [format "%-36s %8s %9s %9s" "one-cycle loop" "count" "earliest" "latest"]
foreach {label patterns} {
    "bank arbiter grant state" {u_bank_array.g_bank*.u_sram.read_en* u_bank_array.g_bank*.u_sram.write_en* u_read_sequencer.last_band*}
    "NCO phase accumulator"    {u_nco_mixer.phase_*}
} {
    set offsets {}
    dict for {name time} $registers {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend offsets [expr {$time - $mean}]
                break
            }
        }
    }
    if {![llength $offsets]} {
        error "no register of the $label"
    }
    puts [format "%-36s %8d %+9.3f %+9.3f" $label [llength $offsets] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# ------------------------------------------------------------
# Hold buffers and delay cells
# ------------------------------------------------------------

# Hold repair names its buffers hold*. Every delay cell counts, those of
# the macro clock taps included.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] || [regexp {^sg13g2_dly} [$master getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area <= 0.0} {
    error "no standard cells"
}
set share [expr {100.0 * $hold_area / $cell_area}]

puts ""
count "standard-cell area, um2"       [expr {round($cell_area)}]
count "hold and delay cells"          $hold_count
count "hold and delay cell area, um2" [expr {round($hold_area)}]
row "hold and delay cell share, %" $share "< $max_hold_share" [expr {$share < $max_hold_share}]

}

} message]} {
    fail "not measured: $message"
}

puts ""
if {[llength $failures]} {
    puts "CLOCK REPORT FAIL ([llength $failures])"
    exit 1
}
puts "CLOCK REPORT PASS"
exit 0
