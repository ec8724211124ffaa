# ==============================================================================
# clock_report.tcl : clock skew, insertion delay and port register window
# ==============================================================================

set previous_stage   $::env(CLOCK_STAGE)
set stage_parasitics $::env(CLOCK_PARASITICS)
source [file join [file dirname [info script]] .. flow open_corners.tcl]

if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
    source $::env(CLOCK_CASE)
}

# Arrival of the rising clock edge at a pin, midway between the early and the
# late arrival, so that the OCV derates do not count as skew.
proc rising_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Clock gate that drives a macro clock pin, through any tree buffers
proc macro_gate {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
# Sinks are the register and macro clock pins. Clock gates pass the clock on
# and are no sinks.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] 1
    }
}
set register_pins {}
set macro_pins    {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [$pin instance]
    if {[dict exists $macros [get_full_name $cell]]} {
        continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {!$gate} {
        lappend register_pins $pin
    }
}

# Every clock pin of a macro, because the register file's write clock has
# its own gate and the timer lists only its read clock among the registers
foreach name [dict keys $macros] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            lappend macro_pins $pin
        }
    }
}

# Registers that a data port reaches, or that reach one. The scan ports are
# left out, because their paths belong to the shift mode, where the window
# is ten times wider.
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ne $clock_port && ![string match scan_* $name]} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
        lappend data_outputs $port
    }
}
set port_cells {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
                     [get_fanin -to $data_outputs -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
}

# ------------------------------------------------------------------------------
# Measurements by corner
# ------------------------------------------------------------------------------
set failures 0
proc judge {name value limit} {
    upvar failures failures
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%-4s  %-28s %8.1f ps  limit %6.1f ps" $verdict $name $value $limit]
}

set slow_corner [lindex [dict keys $timing_corners] 0]
foreach corner [dict keys $timing_corners] {
    set arrivals {}
    foreach pin [concat $register_pins $macro_pins] {
        set arrival [rising_arrival $pin $corner]
        if {$arrival ne ""} {
            dict set arrivals [get_full_name $pin] $arrival
        }
    }
    set ranked    [lsort -real -stride 2 -index 1 $arrivals]
    set earliest  [lindex $ranked 1]
    set latest    [lindex $ranked end]
    set mean      [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

    set worst_offset 0.0
    set worst_port   ""
    set port_count   0
    foreach pin $register_pins {
        set name [get_full_name $pin]
        if {![dict exists $port_cells [get_full_name [$pin instance]]] || ![dict exists $arrivals $name]} continue
        incr port_count
        set offset [expr {abs([dict get $arrivals $name] - $mean)}]
        if {$offset > $worst_offset} {
            set worst_offset $offset
            set worst_port   $name
        }
    }

    set macro_text {}
    foreach pin $macro_pins {
        set name [get_full_name $pin]
        if {[dict exists $arrivals $name]} {
            lappend macro_text [format "%s %.1f" $name [expr {[dict get $arrivals $name] - $mean}]]
        }
    }

    puts [format "corner %s: %d sinks, arrival %.1f to %.1f ps, mean %.1f ps, %d port registers" \
              $corner [dict size $arrivals] $earliest $latest $mean $port_count]
    puts "  earliest [lindex $ranked 0], latest [lindex $ranked end-1]"
    puts "  macro clock pins against the mean: [join $macro_text {, }]"
    if {$corner eq $slow_corner} {
        foreach pin $macro_pins {
            set name [get_full_name $pin]
            set gate [macro_gate $pin]
            if {$gate eq "" || ![dict exists $arrivals $name]} {
                puts "  macro pin $name: no clock gate"
                continue
            }
            set lead [expr {[dict get $arrivals $name] - [rising_arrival [get_pins $gate/CLK] $corner]}]
            puts [format "  macro pin %s: slew %.1f ps, gate %s %.1f ps ahead" $name \
                      [get_property $pin slew_max_rise] $gate $lead]
        }
    }
    puts "  port register furthest from the mean: $worst_port"
    if {$corner eq $slow_corner} {
        judge "insertion delay $corner" $latest   $clock_insertion_ps
        judge "skew $corner"            [expr {$latest - $earliest}] $clock_skew_ps
    } else {
        puts [format "INFO  %-28s %8.1f ps" "insertion delay $corner" $latest]
        puts [format "INFO  %-28s %8.1f ps" "skew $corner" [expr {$latest - $earliest}]]
    }
    judge "port registers $corner" $worst_offset $port_window_ps
}

if {$failures} {
    puts "clock report: $failures target(s) missed"
    exit 1
}
puts "clock report: every target met"
