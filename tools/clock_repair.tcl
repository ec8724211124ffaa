# ============================================================================
# clock_repair.tcl : router's clock tree repair on global routes
# ============================================================================

# ----------------------------------------------------------------------------
# Tree repair
# ----------------------------------------------------------------------------
# Rounds are judged by skew alone (-no_timing), because skew is the target
# here. The timing repair that follows in the stage mends setup and hold on
# the evened tree.
repair_clock_tree \
    -no_timing \
    -max_skew $clock_repair_skew_ps \
    -rounds 3
