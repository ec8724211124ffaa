# ============================================================================
# views.tcl : hand-off LEF, Liberty and SPEF of ccpe
# ============================================================================

set design  $::env(DESIGN_NAME)
set corner  $::env(VIEW_CORNER)
set views   $::env(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Routed block at one corner
# ----------------------------------------------------------------------------
# One corner a session, because with several loaded the fast model takes the
# slow clock-to-output and hides hold misses at the top.
set corner_libraries [dict get {
    slow     SLOW_CELL_LIBS
    typical  TYPICAL_CELL_LIBS
    fast     FAST_CELL_LIBS
} $corner]
foreach library [concat $::env($corner_libraries) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_db $::env(FINAL_DB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Read after the parasitics, so that port budgets count from the mean clock
# arrival of the extracted tree. TIMING_VIEW drops the port drivers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
