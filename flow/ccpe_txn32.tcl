# ==============================================================================
# ccpe_txn32.tcl : layout settings of the 32-transaction derivative
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The block's settings derive the outline from their own cell area before
# this file is read, so the rows, sites and the south pin stretch are derived
# again here from the derivative's area. Run 37 measured 7,671.3 um2 of cells
# and taps after the scan swap (7,598.0 and 73.3), on an outline sized from
# the estimate of 7,630 um2.
set cell_area_um2    7671.3

set core_area_um2    [expr {($cell_area_um2 + $macro_area_um2) / $utilization}]
set core_rows        [expr {int(ceil(sqrt($core_area_um2 / $aspect) / $row_height_um))}]
set core_height_um   [expr {$core_rows * $row_height_um}]
set core_sites       [expr {int(ceil($core_area_um2 / $core_height_um / $site_width_um))}]
set core_width_um    [expr {$core_sites * $site_width_um}]

dict set pin_stretch_um south [list 352.0 $core_width_um]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# One cluster for each box of the grid over the free area, and more where a
# point is left beyond the reach, for changes made in metal alone. Run 41
# planned on the placed cells, and 51 port and clock buffers added later
# came out 25 to 47 um from a cluster.
set spare_cluster_cells {
    NAND2x1_ASAP7_75t_R  2
    NOR2x1_ASAP7_75t_R   2
    INVx2_ASAP7_75t_R    2
    BUFx4_ASAP7_75t_R    1
    AOI22x1_ASAP7_75t_R  1
    OAI22x1_ASAP7_75t_R  1
    AO22x1_ASAP7_75t_R   1
    SDFHx1_ASAP7_75t_R   1
}
set spare_tie_high        TIEHIx1_ASAP7_75t_R
set spare_tie_low         TIELOx1_ASAP7_75t_R
set spare_pitch_um        {31.0 31.0}
set spare_reach_um        25.0
set spare_reach_margin_um 3.0
set spare_sample_um       2.7
set spare_box_points      30
set spare_cluster_span_um 8.0
