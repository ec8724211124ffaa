# ==============================================================================
# path_report.tcl : worst slack of the budgeted engine paths
# ==============================================================================
# Reads a placed stage at the slow corner and reports the four paths that the
# specification budgets (EX enables, EX macro address, MEM packet-buffer load,
# MEM data-memory stall), each as its worst setup slack.

set previous_stage $::env(PATH_STAGE)
source [file join [file dirname [info script]] .. flow open_stage.tcl]
if {[string match *global_route* $previous_stage]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
} elseif {[string match *clock_tree* $previous_stage]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    estimate_parasitics -placement
}

proc worst_slack {pins} {
    if {[llength $pins] == 0} { error "path_report: no pins" }
    set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    if {[llength $path] == 0} { error "path_report: no path" }
    return [format %.1f [get_property [lindex $path 0] slack]]
}

proc worst_slack_from {pins} {
    if {[llength $pins] == 0} { error "path_report: no pins" }
    set path [find_timing_paths -from $pins -path_delay max -group_path_count 1]
    if {[llength $path] == 0} { error "path_report: no path" }
    return [format %.1f [get_property [lindex $path 0] slack]]
}

# endpoints and start points
set enables   [get_pins -quiet {u_pbuf*.u_macro/ren_in u_dmem*.u_macro/ce_in u_dmem*.u_macro/we_in}]
set addresses [get_pins -quiet {u_pbuf*.u_macro/raddr_in[*] u_dmem*.u_macro/addr_in[*]}]
set pbuf_data [get_pins -quiet {u_pbuf*.u_macro/rdata_out[*]}]
set dmem_data [get_pins -quiet {u_dmem*.u_macro/rd_out[*]}]

puts [format "path  %-28s %8s ps" "EX enables"             [worst_slack $enables]]
puts [format "path  %-28s %8s ps" "EX macro address"       [worst_slack $addresses]]
puts [format "path  %-28s %8s ps" "MEM packet-buffer load" [worst_slack_from $pbuf_data]]
puts [format "path  %-28s %8s ps" "MEM data-memory stall"  [worst_slack_from $dmem_data]]
report_checks -to $enables -path_delay max -digits 1
