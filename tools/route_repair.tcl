# ============================================================================
# route_repair.tcl : router's repair and marker mending on routed wires
# ============================================================================

# ----------------------------------------------------------------------------
# Repair and reroute
# ----------------------------------------------------------------------------
# Each round repairs on extracted wires, routes the changed nets and extracts
# again, and a round that makes timing worse is undone. Hold repair pads only
# the ends under the margin. By default it also pads ends that meet it
# narrowly, which took 908 pads in run 16 where the worst end already held
# 12.7 ps.
repair_routed_timing \
    -rounds $route_repair_rounds \
    -setup_margin $route_setup_margin_ps \
    -hold_margin $route_hold_margin_ps \
    -hold_args {-hold_missed_only} \
    -extract_args $extraction

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------
set markers [finish_route -verbose]
puts "router markers after mending: $markers"
