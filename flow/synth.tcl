# ============================================================
# synth.tcl    Yosys synthesis of alehoof_acq
# ============================================================

yosys -import

set out_dir     $::env(OUT_DIR)
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs  [list \
    $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]

# Clock gates are instantiated in the RTL, never inferred, and the
# platform's problem cells stay out of mapping.
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
    lappend dont_use -dont_use $cell
}

# ------------------------------------------------------------
# Read
# ------------------------------------------------------------

read_liberty -overwrite -setattr liberty_cell -lib $stdcell_lib {*}$macro_libs

set slang_args [list --top alehoof_acq -G TAPS=$::env(TAPS) --ignore-assertions]
foreach dir $::env(RTL_INCLUDES) {
    lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top alehoof_acq

# ------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------

# Register arrays are mapped to flip-flops ahead of synth. Read as
# memories, synth widens them (bank_word by four) and the flip-flops lose
# their RTL names, so the register-by-register comparison with the RTL
# finds no partner for them.
yosys proc
flatten
memory_collect
memory_map

# Every flip-flop stays until it is mapped to a cell. Without this, synth
# merges flip-flops that behave alike once loaded (two run flags, the top
# bit of a binary pointer and its Gray copy), and the netlist no longer
# has one flip-flop for each RTL register.
setattr -set keep 1 t:\$*dff*
synth -flatten -booth -top alehoof_acq
opt -purge

# Name every register after the wire it drives, so that timing
# scripts and equivalence can find it by its RTL name.
splitnets
yosys rename -wire t:*DFF*

# ------------------------------------------------------------
# Mapping
# ------------------------------------------------------------

dfflibmap -liberty $stdcell_lib {*}$dont_use
setattr -unset keep t:*
opt
setundef -zero

set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 10.0"
close $file

abc -script flow/abc.script -liberty $stdcell_lib {*}$dont_use \
    -constr $constraints -D $::env(ABC_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

set stat_args [list -liberty $stdcell_lib]
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
tee -q -o $out_dir/reports/synth_stat.txt stat {*}$stat_args

proc count {selection} {
    return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}
set macros     [count {t:RM_IHPSG13_*}]
set buffers    [count {t:sg13g2_buf_*}]
set ties       [count {t:sg13g2_tiehi t:sg13g2_tielo}]
set registers  [count {t:sg13g2_dfrbp* t:sg13g2_sdf*}]
set all        [count {t:*}]
set logic      [expr {$all - $macros - $buffers - $ties}]

set file [open $out_dir/reports/synth_cells.txt w]
puts $file [format "%-28s %8d" "cells, macros aside"      [expr {$all - $macros}]]
puts $file [format "%-28s %8d" "logic cells"              $logic]
puts $file [format "%-28s %8d" "  of which registers"     $registers]
puts $file [format "%-28s %8d" "buffers"                  $buffers]
puts $file [format "%-28s %8d" "ties"                     $ties]
puts $file [format "%-28s %8d" "macros"                   $macros]
close $file
