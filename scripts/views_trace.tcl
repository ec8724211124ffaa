# ============================================================================
# views_trace.tcl : hand-off netlist timed with swapped SPEF or SDC
# ============================================================================

set views  $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set spef   [expr {[info exists ::env(TRACE_SPEF)] ? $::env(TRACE_SPEF) : [file join $views ${design}_$corner.spef]}]
set sdc    [expr {[info exists ::env(TRACE_SDC)] ? $::env(TRACE_SDC) : [file join $views ${design}_func_$corner.sdc]}]
set ends   [expr {[info exists ::env(TRACE_ENDPOINTS)] ? $::env(TRACE_ENDPOINTS) : {}}]

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_verilog [file join $views $design.v]
link_design $design
read_spef $spef

# A project SDC resolves its port budgets' reference register here, on this
# corner and SPEF. A written SDC names the register it was given, and
# TRACE_REFERENCE puts another register's clock pin in its place, such as the
# one that sign-off chose at this corner.
set source [open $sdc]
set constraints [read $source]
close $source
set reference ""
regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $constraints -> reference
if {[info exists ::env(TRACE_REFERENCE)]} {
    if {$reference eq ""} {
        error "$sdc names no reference register to replace"
    }
    set constraints [string map [list "{$reference}" "{$::env(TRACE_REFERENCE)}"] $constraints]
    set reference $::env(TRACE_REFERENCE)
}
set ::clock_tree_built 1
uplevel #0 $constraints
if {[array exists ::clock_arrival::chosen]} {
    set reference [lindex [split [lindex [array names ::clock_arrival::chosen] 0] ,] 1]
}
set reference_at ""
if {$reference ne ""} {
    set ::reference_pin [get_pins $reference]
    with_output_to_variable text {report_arrival -digits 2 $::reference_pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $reference"
    }
    set reference_at "$early:$late"
}

# ----------------------------------------------------------------------------
# Path terms
# ----------------------------------------------------------------------------
# From a register or an input port, the slack is period + capture +
# uncertainty + pessimism - setup - launch - external - data, in ps with the
# uncertainty negative as the report prints it.
proc report_value {text label} {
    if {[regexp "(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+\[\\^v \]\\s*$label" $text -> value]} {
        return $value
    }
    return 0.00
}

# Every search frees the paths of the one before, so the figures are read
# from the path before it is reported.
proc path_terms {args} {
    set end [lindex [find_timing_paths -path_delay max -group_path_count 1 {*}$args] 0]
    set ::trace_start [[[$end path] start_path] pin]
    set ::trace_end [$end pin]
    set start [get_full_name $::trace_start]
    set slack [sta::time_sta_ui [$end slack]]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set capture [sta::time_sta_ui [$end target_clk_delay]]
    set setup [sta::time_sta_ui [$end margin]]
    with_output_to_variable text {
        report_checks -path_delay max -through $::trace_start -to $::trace_end -format full_clock_expanded -digits 2
    }

    # The launch is the time on the line above the start pin, the launching
    # register's clock pin or, above a port, the reference register's clock
    # with the port's budget.
    set before ""
    set found 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s} $line -> delay time]} {
            continue
        }
        if {[string first " $start (" $line] >= 0} {
            set found 1
            break
        }
        set before $time
    }
    if {!$found || $before eq ""} {
        error "no launch time ahead of $start in the report"
    }
    set external [report_value $text "input external delay"]
    set launch [expr {$before - $external}]

    set terms [list start $start end [get_full_name $::trace_end] slack $slack launch $launch \
        external $external data [expr {$arrival - $before}] capture $capture \
        output [report_value $text "output external delay"] \
        uncertainty [report_value $text "clock uncertainty"] \
        pessimism [report_value $text "clock reconvergence pessimism"] setup $setup]
    set line "views trace path:"
    foreach {key value} $terms {
        if {[string is double -strict $value]} {
            set value [format %.2f $value]
        }
        append line " $key $value"
    }
    puts $line
    puts $text
}

# ----------------------------------------------------------------------------
# Worst path and named endpoints
# ----------------------------------------------------------------------------
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "views trace: corner %s setup %.2f ps spef %s sdc %s reference %s at %s ps" \
    $corner $worst $spef $sdc $reference $reference_at]

path_terms
foreach pin $ends {
    path_terms -to [get_pins $pin]
}
