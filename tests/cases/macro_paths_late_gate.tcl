# ==============================================================================
# macro_paths_late_gate.tcl : bad case for the macro clock gate enables
# ==============================================================================
# The wire into the enable of u_pbuf3's write gate takes a whole period at
# both corners. No other path crosses it, so only that enable falls short.
set enable [get_pins u_pbuf3.u_write_gate/ENA]
set driver [get_pins -of_objects [get_nets -of_objects $enable] -filter "direction == output"]
foreach corner [dict keys $timing_corners] {
    set_assigned_delay -net -max -scene $corner -from $driver -to $enable [get_property [get_clocks clk] period]
}
