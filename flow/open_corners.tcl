# ==============================================================================
# open_corners.tcl : load a saved stage at slow and fast corners
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set library_dir   [file join $platform_dir lib NLDM]
set macro_masters {fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------
# The macros have typical views only, and serve both corners.
define_corners {*}[dict keys $timing_corners]
dict for {corner tag} $timing_corners {
    foreach vt $vt_libraries {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach path [glob -nocomplain [file join $library_dir asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] {
                read_liberty -corner $corner $path
            }
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner [file join $library_dir $master.lib]
    }
}

# ------------------------------------------------------------------------------
# Design and wires
# ------------------------------------------------------------------------------
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

read_db [file join $results_dir $previous_stage.odb]
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_adjustment

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
# Once the tree stands, the port budgets count from a register near its mean
# arrival (clock_tree_built).
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
}
# The constraints are read again on the stage's wires, because the port
# reference is chosen by the clock arrivals that stand when they are read.
# Chosen without wires in run 14, it stood 12 ps off the mean at the fast
# corner, and the scan_in hold paths lost that much after routing.
read_sdc $::env(SDC_FILE)
switch $stage_parasitics {
    none      {}
    extracted { extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules] -for_timing }
    default   { estimate_parasitics -$stage_parasitics }
}
if {$stage_parasitics ne "none"} {
    read_sdc $::env(SDC_FILE)
}
