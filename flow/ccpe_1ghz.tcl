# ==============================================================================
# ccpe_1ghz.tcl : layout settings of the 1 GHz speed grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Synthesized for 1 GHz, the registers of the gated query keys of u_mif_rx
# spread over 140 um, and the tree of run 22 came out at 51.9 ps of skew once
# routed. Its BUFx4 leaves on those branches read 20 to 30 ps later there than
# in the tree stage's estimate, so the tree starts at BUFx6f. Without them the
# global route read 46.6 ps of skew and 43 ps less insertion delay.
set clock_buffers       {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# The tree is not repaired on global routes. The repair judges a skew that
# counts the clock gates, which run 57 read at 83.5 ps against its target of
# 25 ps, and that run routed its gated flit entries of u_ni_tx 60 ps later
# than the tree stage's estimate, to an insertion delay of 458.4 ps. Without
# the repair the same netlist routed at 435.4 ps, with its latest leaves
# 30.8 ps after the mean, so the early side is held at 8 ps here.
set clock_repair_skew_ps   0.0
set clock_balance_early_ps 8.0

# Routed, the sinks behind the gate of the flit entry 0 of u_ni_tx came out
# 35 ps after the mean (run 59), 37 ps later than the tree stage's estimate,
# on a gate clocked 17 ps after the gates of entries 1 and 2, 12 um away.
# The gate takes the earlier net.
set clock_late_gate_ps       20.0
set clock_late_gate_reach_um 60.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# The register files of the packet buffer had the worst drop, because the
# core M5 straps cross their M4 supply pins only once or twice for each net.
# Three pairs at half the core pitch now cross each of them, centred on the
# 8.36 um macro, which leaves (8.36 - 2 x 2.70 - 0.60) / 2 = 1.18 um at a side.
set macro_straps_m5   {fakeregfile_128x64 {0.120 0.360 2.70 1.18}}
