# ==============================================================================
# route_repair.tcl : timing repair and marker fixes on the routed block
# ==============================================================================

set previous_stage   9_detail_route
set stage_parasitics none
source [file join [file dirname [info script]] open_corners.tcl]

set extraction [list -ext_model_file [file join $platform_dir rcx_patterns.rules]]

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------
extract_parasitics {*}$extraction -for_timing
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Repair and reroute
# ------------------------------------------------------------------------------
# The global route stage repairs on estimated wires. Here the changed nets are
# routed and extracted again after each round, and a round that makes timing
# worse is undone.
repair_routed_timing \
    -rounds $route_repair_rounds \
    -setup_margin $route_setup_margin_ps \
    -hold_margin $route_hold_margin_ps \
    -extract_args $extraction

# ------------------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------------------
# The router leaves a marker where a pin sits under a supply via stack and no
# track frees it (run 14, M3 corner spacing at 293.03, 40.25 um). The mending
# step moves wires and, where needed, the cell, and routes again there.
set markers [finish_route -verbose]
puts "router markers after mending: $markers"

# ------------------------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc [file join $reports_dir route_repair_drc.rpt]

extract_parasitics {*}$extraction -for_timing
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_db  [file join $results_dir 10_route_repair.odb]
write_def [file join $results_dir 10_route_repair.def]
