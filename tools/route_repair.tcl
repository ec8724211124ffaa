# ============================================================================
# route_repair.tcl : router's repair and marker mending on routed wires
# ============================================================================

# ----------------------------------------------------------------------------
# Repair and reroute
# ----------------------------------------------------------------------------
# Each round repairs on extracted wires, routes the changed nets and extracts
# again, and a round that makes timing worse is undone.
repair_routed_timing \
    -rounds $route_repair_rounds \
    -setup_margin $route_setup_margin_ps \
    -hold_margin $route_hold_margin_ps \
    -extract_args $extraction

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------
set markers [finish_route -verbose]
puts "router markers after mending: $markers"
