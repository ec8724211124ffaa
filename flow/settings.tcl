# ==============================================================================
# settings.tcl : layout settings of ccpe by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
set platform_dir $::env(PLATFORM_DIR)
set site         asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_R
set vt_flavours  {R L SL}
set vt_libraries {RVT LVT SLVT}
set corner_tag   SS
set macro_derate 0.10

if {[info commands set_thread_count] ne "" && [info exists ::env(NUM_CORES)]} {
    set_thread_count $::env(NUM_CORES)
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The core is (cells + macros) / utilization at an aspect of 5:1. The cell
# area counts the flops as scan flops, because the outline must hold the
# design after the scan swap. It was measured at the RTL freeze (7b18bfc): 7,098
# um2 of cells and taps after the scan swap, against the estimate of 6,500.
set cell_area_um2    7098.0
set macro_area_um2   15217.0
set utilization      0.53
set aspect           5.0
set row_height_um    0.270
set site_width_um    0.054

set core_area_um2    [expr {($cell_area_um2 + $macro_area_um2) / $utilization}]
set core_rows        [expr {int(ceil(sqrt($core_area_um2 / $aspect) / $row_height_um))}]
set core_height_um   [expr {$core_rows * $row_height_um}]
set core_sites       [expr {int(ceil($core_area_um2 / $core_height_um / $site_width_um))}]
set core_width_um    [expr {$core_sites * $site_width_um}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Turned macros: instance pattern, edge, west x in um, orientation, and the x
# that the read data end must face. The pin side of a turned 2048x39 faces the
# core. Its read data take 67 um at one end of that side, so the instruction
# memory turns them toward the engine and the data memories toward the gap
# between them at x = 179 um.
set turned_macros {
    u_imem*   north  15.0  R90    195.0
    u_dmem0*  south  10.0  MYR90  179.0
    u_dmem1*  south 181.0  R270   179.0
}

# Upright rows: master, edge, west and east x in um, pair style. Pairs of
# back-to-back macros show their pins to the channels between the pairs, and
# face-to-face pairs share one pin channel.
set upright_rows {
    fakeregfile_128x64  north 190.0 290.0 back_to_back
    fakeram_256x64      north 298.0 381.0 face_to_face
}

# Halo around every macro kept free of cells, and the least channel that
# holds its own rows and taps. Narrower channels are closed to cells.
set macro_halo_um      2.0
set min_channel_um    14.0
set tap_distance_um   25.0

# A neck is a stretch where north and south macros leave less than
# neck_height_um between them. Placement keeps neck_free_um of its rows'
# height free of cells on average, for the wires to the east end. Run 8 put
# 810 gcell edges over the reserve in the 24 um of rows under u_dir1.
set neck_height_um    40.0
set neck_free_um      18.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Stretches of the north and south edges in um from the west end, and the
# pitch of the west pins around clk, which stands at the centre of that edge.
set pin_order_file    [file join [file dirname [info script]] pin_order.cfg]
set pin_stretch_um    [dict create north {190.0 290.0} south [list 352.0 $core_width_um]]
set pin_layers        {north M5 south M5 west M6}
set west_pin_pitch_um 1.0

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
# Clock nets above the leaves (the trunk and the upper tree) are held to M6
# and M7, so the trunk runs east on M6, the highest horizontal signal layer.
# Signal wires start on M2. On M1 the router widened cell pins with patches
# beside their V0 cuts, which breaks V0.M1.AUX.3 (run 14 at 295.13, 53.32 um).
set signal_layers     M2-M7
set clock_layers      M6-M7
set supply_layers     {M8 M9}
set route_adjustment  0.25

# M5 to M7 hold no cell pins, so the routing stages keep a smaller share of
# their tracks in reserve there. With 0.25 on every layer the global route
# ran 1,464 tracks over the reserve in the channel between the packet buffers
# and u_dmem1, all of them on free tracks.
set upper_layers      M5-M7
set upper_adjustment  0.10

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Straps as width, spacing between the VDD and VSS strap, pitch and offset,
# in um. M5 crosses the rails and the horizontal M4 supply pins of the upright
# macros. M8 crosses the vertical M4 supply pins of the turned macros, at
# least twice for each net over every one of them. M9 holds the block pins.
# The M6 and M7 pads of the via stacks under M8 take the full strap width,
# and M6 may be at most 0.64 um tall, so the M8 straps are 0.60 um wide.
# A height that is a multiple of 64 nm breaks M6.W.3, which rules out 0.576.
set rail_width_um     0.018
set strap_m5          {0.120 0.360  5.40  1.00}
set strap_m8          {0.600 0.800  8.00  0.20}
set strap_m9          {1.600 2.000 20.00  4.00}
set macro_grid_halo   {2.0 2.0 2.0 2.0}

# Masters that get M5 straps of their own, as master and strap pairs. Over
# such a macro the core M5 straps give way to these, which stay at least
# strap_keepout_um clear of its top edge. None by default.
set macro_straps_m5   {}
set strap_keepout_um  0.40

# Via stacks through V6 and V8 need a wider cut pitch than the default arrays.
set cut_pitch_v6      0.078
set cut_pitch_v8      0.114

# M8 and M9 have no resistance in the platform, which stops drop analysis.
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Stretches may overlap by what placement moves a flop after stitching.
# Setup repair and legalization at detailed placement moved boundary flops by
# 2.1 to 6.4 um in the runs so far, against stretches of about 28.7 um, so
# neighbours may share at most 10 um at a boundary.
set scan_chains         16
set scan_length_spread  0.05
set scan_overlap_um     10.0
# Global placement leaves a few flops inside halos and closed channels,
# which detailed placement then moves out by up to 45 um, so the chains are
# stitched on legalized positions.
set scan_stitch_legalized 1
set scan_flop_swap {
    DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R  SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R  SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# Once the tree stands, each chain runs from late to early leaves, and leaves
# within scan_leaf_window_ps of each other count as equally late.
set scan_leaf_window_ps 3.0

set scan_enable_fanout  24
set scan_enable_buffer  BUFx4_ASAP7_75t_R
set scan_out_gate       AND2x2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The placed limit leaves room above the outline's 53% for taps, repair
# buffers and the scan_en tree. Wires longer than max_wire_um are buffered,
# which takes the scan_in and scan_out wires of the east stretches.
set place_density       0.62
set place_utilization   0.60
set place_seed          1
set max_fanout          24
set max_wire_um         100.0
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ------------------------------------------------------------------------------
# Timing corners
# ------------------------------------------------------------------------------
# From the clock tree on, setup and hold are repaired at both corners together.
set timing_corners      {slow SS fast FF}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Targets at the slow corner in ps. The builder aims well under the skew
# target, because routing added 20 to 25 ps to trees built to 20 ps, most of
# it on the branches behind clock gates and on the macro clock pins in closed
# channels. Clock pins are held to the sign-off slew limit.
# Clock wires are estimated on M5, because the platform's default of
# 51 ohm/um overstates a tree on the upper layers.
set clock_port          clk
set clock_skew_ps       40.0
set clock_insertion_ps  450.0
set port_window_ps      [expr {0.05 * $::env(CLOCK_PERIOD_PS)}]
set clock_build_skew_ps 12.0
set clock_wire_layer    M5
set clock_root_buffer   BUFx24_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_sink_slew_ps  60.0

# Leaf clusters span at most clock_leaf_span_um. The gated flit
# entries of u_ni_tx spread over 200 um, and their leaves of up to 47 um
# through the neck came out 25 ps later once routed.
set clock_leaf_span_um  20.0
set trunk_rule          clock_trunk
set trunk_layers        {M6 M7}

# Skew that the clock tree repair on global routes aims at, at the slow
# corner. The builder balances the tree on placement estimates, and 0 leaves
# the tree as built.
set clock_repair_skew_ps 0.0

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Setup repair aims 80 ps above closure. Release 1.1 must keep the +85.0 ps
# of run 16 at the slow corner in sign-off, which read 10.8 ps above the
# flow's extraction there, and a margin of 5 ps left +67.5 ps (run 19).
# Hold is first repaired on global routes. Against sign-off's extraction of
# the routed block, those read hold within -2.7 to +4.0 ps on nine in ten of
# the padded links of run 16, so the repair aims 4 ps above the routed
# block's margin, and the routed-block repair mends the rest.
set setup_margin_ps     80.0
set hold_margin_ps      14.0
set hold_buffer_percent 30

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Detailed routing starts only on a global route with no edge short of tracks
# and with setup within route_min_slack_ps of closure.
set route_iterations    100
set route_min_slack_ps  -60.0

# Repair on the routed and extracted block. Run 14 lost 10 ps of hold from
# the global route to extraction, and sign-off read its hold 1.6 ps below the
# flow's extraction. A top that times the block flat reads hold a few ps
# worse again, so the routed block keeps 10 ps. Setup keeps the margin of
# the earlier stages.
set route_hold_margin_ps  10.0
set route_setup_margin_ps $setup_margin_ps
set route_repair_rounds   3

# Leaves of the routed tree whose earliest sink arrives more than this many
# ps before the mean get a delay stage ahead of the repair
# (flow/clock_balance.tcl). The early sinks are mostly macro clock pins, 15
# to 18 ps before the mean, and a delay stage cannot pull a late leaf in.
# The latest leaves came 28.6 ps after the mean on the 1 GHz grade (run 51)
# and 27.4 ps on the derivative (run 52), so the early side is held at 10 ps
# to keep the skew under 40 ps.
set clock_balance_early_ps 10.0

# Clock gates whose sinks arrive more than clock_late_gate_ps after the mean
# on the routed block take their clock from an earlier gate's net within
# clock_late_gate_reach_um (flow/clock_balance.tcl). 0 moves none.
set clock_late_gate_ps       0.0
set clock_late_gate_reach_um 0.0

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
# Every threshold has its own fillers, because a gap takes the implant of the
# cells beside it.
set fill_masters        {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set fill_cells          {}
foreach flavour $vt_flavours {
    foreach master $fill_masters {
        lappend fill_cells ${master}_ASAP7_75t_$flavour
    }
}

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------
# A grade's own file changes the settings above where its clock needs it.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
