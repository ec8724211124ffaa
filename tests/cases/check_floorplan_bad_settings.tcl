# ==============================================================================
# check_floorplan_bad_settings.tcl : settings the floorplan check must refuse
# ==============================================================================

# Data memory turned with its pins to the south edge
set turned_macros {
    u_imem*   north  15.0  R90    195.0
    u_dmem0*  south  10.0  R90    179.0
    u_dmem1*  south 181.0  R270   179.0
}

# Signals allowed on the supply layers
set signal_layers M1-M9
