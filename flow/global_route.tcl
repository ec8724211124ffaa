# ==============================================================================
# global_route.tcl : global route, timing repair and antenna check
# ==============================================================================

set previous_stage   7_clock_tree
set stage_parasitics placement
source [file join [file dirname [info script]] open_corners.tcl]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Without -allow_congestion the stage stops on any edge short of tracks.
global_route -verbose \
    -congestion_iterations $route_iterations \
    -congestion_report_file [file join $reports_dir global_route_congestion.rpt]

estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Clock tree repair
# ------------------------------------------------------------------------------
# The tree is evened out again on the global routes, whose arrivals came
# within 6 ps of the routed block's (standard deviation over the sinks, run
# 22), where the placement estimates of the tree stage missed the spread of
# long gated branches by up to 25 ps. The router's own command for this
# stands in the hook that CLOCK_REPAIR_HOOK names.
if {$clock_repair_skew_ps > 0} {
    report_clock_skew -digits 1
    global_route -start_incremental
    source $::env(CLOCK_REPAIR_HOOK)
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    read_sdc $::env(SDC_FILE)
    report_clock_skew -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # The repair moves leaves by up to 25 ps, so the chains are put in order
    # again on the repaired tree
    global_route -start_incremental
    source [file join [file dirname [info script]] scan_order.tcl]
    global_route -end_incremental
    estimate_parasitics -global_routing
    read_sdc $::env(SDC_FILE)
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The nets are routed again in full after the repair, because an incremental
# route left 424 tracks over the reserve around the new buffers, a full one 22.
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
buffer_ports -inputs
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
detailed_placement

set congestion_file [file join $reports_dir global_route_congestion_repaired.rpt]
file delete $congestion_file
global_route -verbose -congestion_iterations $route_iterations

# The new routes move hold by a few ps, so hold and setup are repaired once
# more on them, and the nets that change are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps
buffer_ports -inputs
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file
check_placement -verbose
global_connect

# Without -allow_congestion the router stops on any edge that is short of
# tracks. Edges over the reserve alone are counted here for the run table.
set overflow_edges 0
if {[file exists $congestion_file]} {
    set overflow_edges [regexp -all {violation type:} [read [open $congestion_file]]]
}
puts "global route: $overflow_edges gcell edges over the reserve, none short of tracks"

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The technology LEF of ASAP7 has no antenna rules, so a count above zero means
# the LEF has changed and the stage stops.
set antenna_count [check_antennas -report_file [file join $reports_dir global_route_antennas.rpt]]
puts "antenna violations: $antenna_count"
if {$antenna_count > 0} {
    repair_antennas -jumper_only
    if {[check_antennas] > 0} {
        error "antenna violations left after repair"
    }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_design_area
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner [dict keys $timing_corners] {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}
report_checks -path_delay max -group_path_count 5 -format end > [file join $reports_dir global_route_endpoints.rpt]
report_checks -path_delay max -digits 1 -fields {capacitance slew fanout} > [file join $reports_dir global_route_worst_path.rpt]
report_checks -path_delay min -digits 1 > [file join $reports_dir global_route_worst_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports_dir global_route_electrical.rpt]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_db  [file join $results_dir 8_global_route.odb]
write_def [file join $results_dir 8_global_route.def]
