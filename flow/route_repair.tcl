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
# Clock balance
# ------------------------------------------------------------------------------
if {$clock_balance_early_ps > 0} {
    source [file join [file dirname [info script]] clock_balance.tcl]
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# ------------------------------------------------------------------------------
# Scan order on the balanced tree
# ------------------------------------------------------------------------------
# Delay stages move their leaves by a stage delay, so the chains are put in
# order again, and the scan nets that change are routed again.
if {$clock_balance_early_ps > 0 && $delayed + $moved > 0} {
    source [file join [file dirname [info script]] scan_order.tcl]
    global_route -start_incremental
    foreach net_name [lsort -unique $::scan_order_nets] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [file join $reports_dir scan_order_drc.rpt] -verbose 0
    extract_parasitics {*}$extraction -for_timing
    read_sdc $::env(SDC_FILE)
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# ------------------------------------------------------------------------------
# Repair, reroute and marker mending
# ------------------------------------------------------------------------------
# The global route stage repairs on estimated wires, which put 8.6 ps more on
# the scan_in hold buffers of run 14 than extraction found. Here the router
# repairs on extracted wires to route_hold_margin_ps and mends any marker
# left where a pin sits under a supply via stack (run 14, M3 corner spacing
# at 293.03, 40.25 um). The router's own commands for this stand in the hook
# that ROUTE_REPAIR_HOOK names.
source $::env(ROUTE_REPAIR_HOOK)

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
