# ==============================================================================
# macro_paths_late_clock.tcl : bad case for the macro path report
# ==============================================================================
# Half a period of setup uncertainty leaves every macro input path short.
set_clock_uncertainty -setup 588 [get_clocks clk]
