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
# global route read 46.6 ps of skew and 43 ps less insertion delay. The repair
# on global routes then took the skew to 35.4 ps.
set clock_buffers       {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_repair_skew_ps 25.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# The register files of the packet buffer had the worst drop, because the
# core M5 straps cross their M4 supply pins only once or twice for each net.
# Three pairs at half the core pitch now cross each of them, centred on the
# 8.36 um macro, which leaves (8.36 - 2 x 2.70 - 0.60) / 2 = 1.18 um at a side.
set macro_straps_m5   {fakeregfile_128x64 {0.120 0.360 2.70 1.18}}
