# ============================================================================
# ccpe_shift.sdc : scan shift mode constraints, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have typical views only, so they carry twice the derate
set typical_only_macros [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only_macros
set_timing_derate -late  1.10 -cell_delay $typical_only_macros

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
# Scan test disables every macro, and each collar passes its registered write
# data to its read data.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high while the chains shift, but it is left free here so that
# its buffer tree to every scan flop and clock gate is timed against the
# west-end budget. The functional inputs of the flops are then timed too,
# which costs nothing at 10 ns.
#
# bist_mode is low while the chains shift. It reaches only its port register,
# so it is timed as an input here as in the other modes.

# ----------------------------------------------------------------------------
# Ports by interface, drivers and loads
# ----------------------------------------------------------------------------
set router_inputs  [get_ports {net_rx_valid net_rx_vc[*] net_rx_flit[*]
                               net_tx_ready net_tx_credit[*] net_peer_up}]
set router_outputs [get_ports {net_rx_ready net_rx_credit[*] net_tx_valid
                               net_tx_vc[*] net_tx_flit[*] net_link_up}]
set memory_inputs  [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data[*]
                               mem_peer_up}]
set memory_outputs [get_ports {mem_req_valid mem_req_data[*] mem_rsp_ready
                               mem_link_up}]
set west_inputs    [get_ports {rst_n test_mode scan_en scan_in[*] bist_mode}]
set west_outputs   [get_ports {scan_out[*] bist_done bist_fail}]

# Timing views of the block are written with TIMING_VIEW=1 and no drivers,
# because the top's own cells drive these pins and would count twice.
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5  $router_outputs
set_load 5  $memory_outputs
set_load 10 $west_outputs

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Router link, north edge
set_input_delay  {*}$outside -max 530 $router_inputs
set_input_delay  {*}$outside -min 0   $router_inputs
set_output_delay {*}$outside -max 530 $router_outputs
set_output_delay {*}$outside -min 0   $router_outputs

# Memory controller link, south edge
set_input_delay  {*}$outside -max 470 $memory_inputs
set_input_delay  {*}$outside -min 0   $memory_inputs
set_output_delay {*}$outside -max 470 $memory_outputs
set_output_delay {*}$outside -min 0   $memory_outputs

# Reset, scan and BIST pins, west end
set_input_delay  {*}$outside -max 600 $west_inputs
set_input_delay  {*}$outside -min 0   $west_inputs
set_output_delay {*}$outside -max 600 $west_outputs
set_output_delay {*}$outside -min 0   $west_outputs
