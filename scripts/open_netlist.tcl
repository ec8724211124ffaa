# ==============================================================================
# open_netlist.tcl : netlist, SPEF and constraints loaded in the timer
# ==============================================================================

foreach library $::env(LINK_LIBS) {
    read_liberty $library
}
read_verilog $::env(LINK_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(LINK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LINK_SDC)
