# ============================================================================
# views.tcl : hand-off LEF, Liberty, SPEF and SDC of ccpe
# ============================================================================

set design $::env(DESIGN_NAME)
set views  $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# ----------------------------------------------------------------------------
# Routed block at one corner
# ----------------------------------------------------------------------------
# One corner a session, because with several loaded the fast model takes the
# slow clock-to-output and hides hold misses at the top.
set corner_libraries [dict get {
    SS  SLOW_CELL_LIBS
    TT  TYPICAL_CELL_LIBS
    FF  FAST_CELL_LIBS
} $corner]
foreach library [concat $::env($corner_libraries) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one RC model, so the three corners get the same parasitics.
set spef [file join $views ${design}_$corner.spef]
if {![info exists ::env(VIEW_MODE)]} {
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets count from the register nearest the mean clock arrival of the
# extracted tree. The SDC of each mode is written with that register named,
# so that the top needs no helper to read it. The register is resolved on
# this corner's libraries alone and holds at this corner only.
set ::clock_tree_built 1
if {[info exists ::env(VIEW_MODE)]} {
    read_sdc $::env(SDC_FILE)
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_sdc -digits 4 [file join $views ${design}_$::env(VIEW_MODE)_$corner.sdc]
    exit
}

# The timing model is written without port drivers, because the top's own
# cells drive these pins, and a driver on clk would add to every arc.
set ::env(TIMING_VIEW) 1
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]

if {$corner ne "SS"} {
    exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The database keeps the supply pins where the straps and rails meet the die
# edge. The abstract takes the whole M8 and M9 straps as the supply pins
# instead, and no rail ends, so that the top joins the grid from above.
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    $pin setPlacementStatus FIRM
}
write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
