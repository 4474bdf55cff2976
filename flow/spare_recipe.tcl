# ============================================================
# spare_recipe.tcl    Contents and count of spare clusters
# ============================================================

# Each input of a spare gate and each spare D is tied low by a tie cell
# of its own cluster, at most spare_tie_fanout loads a tie cell.
set spare_clusters 32
set spare_recipe {
    sg13g2_sdfrbpq_1 2
    sg13g2_nand2_1   3
    sg13g2_nor2_1    3
    sg13g2_inv_1     4
    sg13g2_a21oi_1   2
    sg13g2_o21ai_1   2
    sg13g2_mux2_1    1
    sg13g2_xor2_1    1
    sg13g2_buf_1     1
    sg13g2_buf_4     1
}
set spare_tie_fanout 8
