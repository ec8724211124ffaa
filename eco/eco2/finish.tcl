# ==============================================================================
# finish.tcl : netlist and routed timing of the ECO block
# ==============================================================================

set previous_stage   ccpe
set stage_parasitics extracted
source [file join [file dirname [info script]] .. .. flow open_corners.tcl]
source [file join [file dirname [info script]] paths.tcl]

set eco_dir $::env(ECO_FINAL_DIR)
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] [file join $eco_dir ccpe.v]

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------
set file [open [file join $::env(ECO_WORK_DIR) spares_used.txt]]
set used [split [string trim [read $file]] \n]
close $file

report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner [dict keys $timing_corners] {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}
report_changed_paths "after routing (extracted)" [concat [changed_pins $used] [list _50396_/Y]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports_dir eco_electrical.rpt]
