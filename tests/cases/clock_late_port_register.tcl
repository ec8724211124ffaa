# ==============================================================================
# clock_late_port_register.tcl : one router port register clocked late
# ==============================================================================

# Five buffers in front of the clock pin of the first register behind
# net_rx_valid delay it by about 100 ps, past both the skew target and the
# port register window.
set late_register ""
foreach cell [get_fanout -from [get_ports net_rx_valid] -endpoints_only -only_cells] {
    if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
        set late_register [get_full_name $cell]
        break
    }
}
puts "clock case: delaying $late_register"

for {set stage 0} {$stage < 5} {incr stage} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $late_register/CLK] \
        -buffer_name late_clock -net_name late_clock
}
