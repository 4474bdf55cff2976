# ============================================================
# place.tcl    Global and detailed placement with repair
# ============================================================

source flow/setup.tcl

read_db $out_dir/3_pdn.odb
read_constraints $sdc_files
source $platform/setRC.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# buffer_ports skips inputs under case analysis.
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $port] -buffer_name ${port}_buffer
}

# ------------------------------------------------------------
# Bank channels
# ------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source flow/bank_channels.tcl

# ------------------------------------------------------------
# Global placement
# ------------------------------------------------------------

set_global_routing_layer_adjustment Metal1             0.80
set_global_routing_layer_adjustment Metal2             0.65
set_global_routing_layer_adjustment Metal3             0.50
set_global_routing_layer_adjustment Metal4-TopMetal1   0.15

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# ------------------------------------------------------------
# Spare cells and scan chains
# ------------------------------------------------------------

source flow/spares.tcl
source flow/scan_stitch.tcl
release_bank_channel_cells

# ------------------------------------------------------------
# Repair and legalisation
# ------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out_dir/4_place.odb
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out_dir/4_place.png
