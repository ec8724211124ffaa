# ==============================================================================
# detail_route.tcl : detailed route and router DRC
# ==============================================================================

set previous_stage   8_global_route
set stage_parasitics global_routing
source [file join [file dirname [info script]] open_corners.tcl]

# ------------------------------------------------------------------------------
# Entry check
# ------------------------------------------------------------------------------
# A global route with overflow or a setup miss beyond route_min_slack_ps would
# only waste the router's time.
with_output_to_variable report {report_worst_slack -max -digits 3}
regexp {(-?[0-9.]+)\s*$} [string trim $report] -> setup_slack
puts [format "setup slack at entry %.1f ps" $setup_slack]
if {$setup_slack < $route_min_slack_ps} {
    error [format "setup slack %.1f ps is below %.1f ps, so the design is not routed" $setup_slack $route_min_slack_ps]
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route \
    -output_drc [file join $reports_dir detail_route_drc.rpt] \
    -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Fill comes after the repair on the routed block, which needs free sites.
check_placement -verbose

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_db  [file join $results_dir 9_detail_route.odb]
write_def [file join $results_dir 9_detail_route.def]
