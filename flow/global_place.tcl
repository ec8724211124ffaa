# ==============================================================================
# global_place.tcl : timing-driven global placement
# ==============================================================================

set previous_stage 3_scan_swap
source [file join [file dirname [info script]] open_stage.tcl]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
global_connect

# ------------------------------------------------------------------------------
# Reports and results
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

write_db  [file join $results_dir 4_global_place.odb]
write_def [file join $results_dir 4_global_place.def]
