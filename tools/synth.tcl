# ============================================================================
# synth.tcl : gatesyn script for ccpe at the slow corner
# ============================================================================

set design      $::env(DESIGN_NAME)
set synth_dir   $::env(SYNTH_DIR)
set report_dir  $synth_dir/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first file sets the time unit (ps), so the macros, in ns, come last
read_liberty {*}$::env(SLOW_CELL_LIBS)
read_liberty {*}$::env(MACRO_LIBS)
set_dont_use $::env(DONT_USE_CELLS)

read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(KIT_MACRO_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set sources  {}
set includes {}
set list_file [open $::env(RTL_FILE_LIST)]
foreach line [split [read $list_file] \n] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
        lappend includes -include [string trimright $folder +]
    } else {
        lappend sources $line
    }
}
close $list_file

read_rtl -top $design -parameter TXN_ENTRIES=$::env(TXN_ENTRIES) {*}$includes {*}$sources

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------
# Registers keep their names and polarity and are neither joined nor dropped
# when constant or equal, so that sign-off's RTL check and the scan swap find
# every flop of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Bias cell choice away from SLVT to hold its share of the cells down
set_layout_estimate -figures [list leak_price $::env(SLVT_PRICE)]

link_design $design

# Every clock gate sits in the wrapper as u_icg. An always-enabled one would
# otherwise be removed.
set clock_gates [get_cells -quiet *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $synth_dir/stages

write_netlist $synth_dir/$design.v
write_register_record $report_dir/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results                  > $report_dir/results.txt
report_estimate -path_count 4   > $report_dir/estimate.txt
report_checks -path_count 20    > $report_dir/paths.txt
report_cell_usage               > $report_dir/cells.txt
report_check_types -violators   > $report_dir/electrical.txt

# Cell classes for the size and threshold figures
set counts [dict create macros 0 flops 0 buffers 0 ties 0 logic 0 gates 0]
set area   [dict create macros 0.0 cells 0.0]
set vt     [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set area macros [expr {[dict get $area macros] + [get_property $cell area]}]
        continue
    }
    dict set area cells [expr {[dict get $area cells] + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
        dict incr vt $tag
    }
    if {[string match ICG* $master]} {
        dict incr counts gates
    } elseif {[string match DFF* $master]} {
        dict incr counts flops
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    } else {
        dict incr counts logic
    }
}

set standard_cells [expr [join [dict values $vt] +]]
set slvt_percent   [expr {100.0 * [dict get $vt SL] / max(1, $standard_cells)}]
set ideal_slack    [worst_slack -max]

# The slack by gatesyn's estimate of the layout, with high-fanout nets
# buffered, is the first path of the estimate report
set estimate [open $report_dir/estimate.txt]
regexp {slack (-?[0-9.]+)} [read $estimate] -> estimate_slack
close $estimate
set logic_cells    [expr {$standard_cells - [dict get $counts buffers] - [dict get $counts ties]}]

set summary [open $report_dir/summary.txt w]
foreach {label value} [list \
        "TXN_ENTRIES"                   $::env(TXN_ENTRIES) \
        "Standard cells"                $standard_cells \
        "Logic cells (no buffers/ties)" $logic_cells \
        "  flip-flops"                  [dict get $counts flops] \
        "  clock gates"                 [dict get $counts gates] \
        "  combinational"               [dict get $counts logic] \
        "Buffers"                       [dict get $counts buffers] \
        "Tie cells"                     [dict get $counts ties] \
        "Macros"                        [dict get $counts macros] \
        "Standard cell area (um2)"      [format %.1f [dict get $area cells]] \
        "Macro area (um2)"              [format %.1f [dict get $area macros]] \
        "LVT cells"                     [dict get $vt L] \
        "RVT cells"                     [dict get $vt R] \
        "SLVT cells"                    [dict get $vt SL] \
        "SLVT share (%)"                [format %.1f $slvt_percent] \
        "Setup slack, estimate (ps)"    [format %.1f $estimate_slack] \
        "Setup slack, ideal clock (ps)" [format %.1f $ideal_slack]] {
    puts $summary [format "%-32s %s" $label $value]
}
close $summary
puts [string trimright [read [set report [open $report_dir/summary.txt]]]]
close $report

if {$slvt_percent > $::env(SLVT_MAX_PERCENT)} {
    puts stderr "SLVT share [format %.1f $slvt_percent]% is over $::env(SLVT_MAX_PERCENT)%: raise SLVT_PRICE"
    exit 1
}
