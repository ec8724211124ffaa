# ==============================================================================
# finish.tcl : final database, DEF, netlist and routed timing
# ==============================================================================

set previous_stage   10_route_repair
set stage_parasitics none
source [file join [file dirname [info script]] open_corners.tcl]

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db  [file join $final_dir ccpe.odb]
write_def [file join $final_dir ccpe.def]
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] [file join $final_dir ccpe.v]

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules] -for_timing
read_sdc $::env(SDC_FILE)
report_design_area
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner [dict keys $timing_corners] {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}
report_checks -path_delay max -group_path_count 10 -format end > [file join $reports_dir finish_endpoints.rpt]
report_checks -path_delay max -digits 1 -fields {capacitance slew fanout} > [file join $reports_dir finish_worst_path.rpt]
report_checks -path_delay min -digits 1 > [file join $reports_dir finish_worst_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports_dir finish_electrical.rpt]

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# scan_en reaches every scan flop and clock gate, so its net must stay
# buffered within the fanout limit.
set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set buffers 0
set largest 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
            incr buffers
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set largest [expr {max($largest, $loads)}]
}
puts "scan_en tree: $buffers buffers, largest fanout $largest"
if {$largest > $max_fanout} {
    error "scan_en drives $largest loads from one net, over the limit of $max_fanout"
}
