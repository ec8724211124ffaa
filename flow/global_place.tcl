# ==============================================================================
# global_place.tcl : timing-driven global placement
# ==============================================================================

set previous_stage 3_scan_swap
source [file join [file dirname [info script]] open_stage.tcl]

# ------------------------------------------------------------------------------
# Necks
# ------------------------------------------------------------------------------
# Every wire to the east end passes the necks, so global placement caps their
# cell density to leave the horizontal tracks to those wires. The caps are
# removed again after global placement, because the legalizer counts them as
# blockages over the taps.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {int($macro_halo_um * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# North macros of one row share their lower edge, so each row over a south
# macro makes one neck.
set necks {}
foreach south $macros {
    set south_box [$south getBBox]
    if {[$south_box yMin] > [$core yMin] + $halo} continue
    set spans [dict create]
    foreach north $macros {
        set north_box [$north getBBox]
        if {[$north_box yMax] < [$core yMax] - $halo} continue
        if {[$north_box xMax] <= [$south_box xMin] || [$north_box xMin] >= [$south_box xMax]} continue
        if {[$north_box yMin] - [$south_box yMax] >= $neck_height_um * $dbu} continue
        set low [$north_box yMin]
        if {[dict exists $spans $low]} {
            lassign [dict get $spans $low] west east
            dict set spans $low [list [expr {min($west, [$north_box xMin])}] [expr {max($east, [$north_box xMax])}]]
        } else {
            dict set spans $low [list [$north_box xMin] [$north_box xMax]]
        }
    }
    dict for {low span} $spans {
        lassign $span west east
        set region [list [expr {double(max($west, [$south_box xMin])) / $dbu}] \
                         [expr {double([$south_box yMax] + $halo) / $dbu}] \
                         [expr {double(min($east, [$south_box xMax])) / $dbu}] \
                         [expr {double($low - $halo) / $dbu}]]
        set density [expr {max(0.1, 1.0 - $neck_free_um / ([lindex $region 3] - [lindex $region 1]))}]
        lappend necks [create_blockage -region $region -max_density [expr {int($density * 100)}]]
        puts [format "neck under %s: x %.1f to %.1f, y %.1f to %.1f um, density %.2f" [$south getName] \
                  {*}[lmap index {0 2 1 3} {lindex $region $index}] $density]
    }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
global_connect

foreach neck $necks {
    odb::dbBlockage_destroy $neck
}

if {[info exists spare_cluster_cells]} {
    source [file join [file dirname [info script]] spare_cells.tcl]
}

# ------------------------------------------------------------------------------
# Reports and results
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

write_db  [file join $results_dir 4_global_place.odb]
write_def [file join $results_dir 4_global_place.def]
