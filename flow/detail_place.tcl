# ==============================================================================
# detail_place.tcl : placement repair, legalization and reports
# ==============================================================================

set previous_stage 5_scan_stitch
source [file join [file dirname [info script]] open_stage.tcl]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Cells are only legalized here, so that every chain stays in the stretch
# where it was stitched.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_um
detailed_placement

# Setup repair on placement wires, so that the placed netlist is timed as
# closely as the clock tree stage will see it
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Spare cells stay in their clusters. Wire length pulls a spare flop toward
# its chain neighbours, 27 um away in run 43.
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend spares $inst
    }
}
improve_placement
foreach inst $spares {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Constraint gaps
# ------------------------------------------------------------------------------
# An unconstrained endpoint, an unclocked register or a loop stops the flow.
# The check waits for this stage because scan inputs are tied until the chains
# are stitched.
with_output_to_variable setup_gaps { check_setup -verbose }
if {[string trim $setup_gaps] ne ""} {
    puts $setup_gaps
    error "detail_place: the constraints leave endpoints or clocks unchecked"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end > [file join $reports_dir detail_place_endpoints.rpt]
report_checks -path_delay max -digits 1 > [file join $reports_dir detail_place_worst_path.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports_dir detail_place_electrical.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $reports_dir detail_place_$net.rpt]
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_db  [file join $results_dir 6_detail_place.odb]
write_def [file join $results_dir 6_detail_place.def]
write_verilog -remove_cells [list $tap_master] [file join $results_dir 6_detail_place.v]

# ------------------------------------------------------------------------------
# Pin access and congestion
# ------------------------------------------------------------------------------
# Both run after the results are written, so the database keeps no routes.
# Pin access stops the stage if any pin, those of the turned macros included,
# has no legal access.
pin_access
global_route -verbose -allow_congestion -congestion_report_file [file join $reports_dir detail_place_congestion.rpt]
