# ==============================================================================
# clock_tree.tcl : clock trunk and tree, then timing repair
# ==============================================================================

set previous_stage   6_detail_place
set stage_parasitics placement
set ::clock_tree_built 0
source [file join [file dirname [info script]] open_corners.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every switching port gets a buffer of its own between it and the logic, as
# sign-off asks. Global placement removed those of synthesis.
buffer_ports
detailed_placement

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# The macro clock pins stay on the clock while the tree is built. The builder
# gives each macro its own leaf at the depth of the registers around it, which
# kept them within 9 ps of the mean. Taking the pins off and hanging them on
# the finished tree cost 60 ps of skew or more.
#
# Every net above the registers gets the builder's non-default rule. With
# the default (half the levels), the long nets behind the store buffer and
# flit clock gates took on coupling in routing, and run 15 came out at
# 44.2 ps of skew at the slow corner against 32.9 ps with the rule on all.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -no_inverters \
    -apply_ndr full \
    -max_skew $clock_build_skew_ps \
    -max_sink_slew $clock_sink_slew_ps \
    -sink_clustering_max_diameter $clock_leaf_span_um

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# The trunk runs from the clock port through single buffers to the first net
# that branches. It is routed at double width and spacing.
create_ndr -name $trunk_rule \
    -width   [list [join $trunk_layers :] *2] \
    -spacing [list [join $trunk_layers :] *2]

set net [[$block findBTerm $clock_port] getNet]
while {1} {
    assign_ndr -ndr $trunk_rule -net [$net getName]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} break
    set buffer [[lindex $loads 0] getInst]
    if {![string match {BUF*} [[$buffer getMaster] getName]]} break
    lassign [$buffer getLocation] x y
    puts [format "trunk buffer %s at %.1f %.1f" [$buffer getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set net [[$buffer findITerm Y] getNet]
}
foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set branch [$iterm getInst]
    lassign [$branch getLocation] x y
    set reach {}
    foreach load [[[$branch findITerm Y] getNet] getITerms] {
        lappend reach [expr {[lindex [[$load getInst] getLocation] 0] / 1000.0}]
    }
    puts [format "trunk branch %s at %.1f %.1f feeds x %.1f to %.1f" [$branch getName] \
              [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
              [tcl::mathfunc::min {*}$reach] [tcl::mathfunc::max {*}$reach]]
}

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Hold is left to the routing stages. Here the clock wires are estimates, and
# for the links that run 16 padded at this stage, hold read up to 72 ps below
# and 47 ps above sign-off's on the routed block.
repair_timing -setup -setup_margin $setup_margin_ps

# The port step passes over an input that already drives a single buffer,
# and setup repair may take that buffer out (net_tx_ready in run 13), so the
# inputs are buffered once more after it. Outputs would get a second buffer.
buffer_ports -inputs
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_clock_latency -digits 1
report_clock_skew -digits 1
foreach corner [dict keys $timing_corners] {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end > [file join $reports_dir clock_tree_endpoints.rpt]
report_checks -path_delay max -digits 1 > [file join $reports_dir clock_tree_worst_path.rpt]
report_checks -path_delay min -digits 1 > [file join $reports_dir clock_tree_worst_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports_dir clock_tree_electrical.rpt]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_db  [file join $results_dir 7_clock_tree.odb]
write_def [file join $results_dir 7_clock_tree.def]
