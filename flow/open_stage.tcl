# ==============================================================================
# open_stage.tcl : load a saved stage with timing views
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

read_db [file join $results_dir $previous_stage.odb]
read_sdc $::env(SDC_FILE)
source [file join $platform_dir setRC.tcl]

foreach master $macro_masters {
    set_timing_derate -late  -cell_delay [expr {1.0 + $macro_derate}] [get_lib_cells */$master]
    set_timing_derate -early -cell_delay [expr {1.0 - $macro_derate}] [get_lib_cells */$master]
}

set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
