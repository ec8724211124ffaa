# ==============================================================================
# macro_paths.tcl : setup and hold at every macro and its clock gates
# ==============================================================================
# Reports the paths into and out of each of the 15 macros, and into the
# enable of each macro clock gate, in one mode. The collars' registered
# bist_mode flop (own) is held at MACRO_OWN, so the functional paths through
# the collar muxes are reported apart from the BIST paths. Fails when any
# slack is negative.

set previous_stage   $::env(MACRO_STAGE)
set stage_parasitics $::env(MACRO_PARASITICS)
set own_value        $::env(MACRO_OWN)
source [file join [file dirname [info script]] .. flow open_corners.tcl]
set_propagated_clock [all_clocks]

if {[info exists ::env(MACRO_CASE)] && $::env(MACRO_CASE) ne ""} {
    source $::env(MACRO_CASE)
}

# ------------------------------------------------------------------------------
# Collar ownership
# ------------------------------------------------------------------------------
# The scan flops have an inverted output only, so QN carries the complement.
set own_pins [get_pins -quiet -hierarchical {*.own$_DFF_P_/QN}]
if {[llength $own_pins] != 15} {
    error "macro_paths: found [llength $own_pins] collar ownership flops, expected 15"
}
set_case_analysis [expr {1 - $own_value}] $own_pins

# ------------------------------------------------------------------------------
# Slack at the pins
# ------------------------------------------------------------------------------
proc worst {kind direction pins} {
    if {[llength $pins] == 0} {
        return "none"
    }
    if {$direction eq "to"} {
        set paths [find_timing_paths -to $pins -path_delay $kind -group_path_count 1]
    } else {
        set paths [find_timing_paths -from $pins -path_delay $kind -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        return "none"
    }
    format %.1f [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}

# An enable that the case analysis holds at 1 has no timed path and reads
# held. One held at 0 would stop the macro clock, and one that is neither
# constant nor timed is unconstrained, so both fail.
proc enable_slack {kind enable} {
    set slack [worst $kind to $enable]
    if {$slack eq "none"} {
        switch -- [sta::pin_sim_logic_value $enable] {
            1 { return "held" }
            0 { return "stopped" }
        }
    }
    return $slack
}

proc is_short {value} {
    expr {$value eq "none" || $value eq "stopped" || ([string is double -strict $value] && $value < 0)}
}

# Worst value over a macro's gates
proc worse {values} {
    set numbers {}
    foreach value $values {
        if {$value in {none stopped}} {
            return $value
        }
        if {$value ne "held"} {
            lappend numbers $value
        }
    }
    if {[llength $numbers] == 0} {
        return "held"
    }
    format %.1f [tcl::mathfunc::min {*}$numbers]
}

# ------------------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------------------
# Each macro clock pin is traced back through any buffers to the clock gate
# whose GCLK drives it. The tree builder can put a buffer after the gate.
proc clock_gate_of {pin} {
    set buffers 0
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_lib_cells -quiet -of_objects $cell]
        if {[llength $master] != 1} {
            return ""
        }
        if {[get_property $master is_clock_gate]} {
            return [list $cell $buffers]
        }
        if {![get_property $master is_buffer]} {
            return ""
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
        incr buffers
    }
}

set macros [lsort [lmap i [[ord::get_db_block] getInsts] { expr {[[$i getMaster] isBlock] ? [$i getName] : [continue]} }]]

set problems   {}
set gate_names {}
set gate_pin   [dict create]
set gate_depth [dict create]
set macro_gate [dict create]
foreach macro $macros {
    set clock_pins [get_pins -quiet -of_objects [get_cells $macro] -filter "direction == input && is_clock == 1"]
    if {[llength $clock_pins] == 0} {
        lappend problems "$macro has no clock pin"
    }
    foreach pin $clock_pins {
        set found [clock_gate_of $pin]
        if {$found eq ""} {
            lappend problems "[get_full_name $pin] is not driven by a clock gate"
            continue
        }
        set name [get_full_name [lindex $found 0]]
        if {[dict exists $gate_pin $name]} {
            lappend problems "$name drives both [dict get $gate_pin $name] and [get_full_name $pin]"
            continue
        }
        lappend gate_names $name
        dict set gate_pin $name [get_full_name $pin]
        dict set gate_depth $name [lindex $found 1]
        dict lappend macro_gate $macro $name
    }
}

# Every clock gate placed in a macro's wrapper itself, next to the macro, must
# be one of those found above. The collar's own gate sits a level deeper.
foreach macro $macros {
    regsub {\.[^.]+$} $macro {} wrapper
    foreach cell [get_cells -quiet $wrapper.*] {
        set name [get_full_name $cell]
        if {[string first . [string range $name [string length $wrapper.] end]] >= 0} {
            continue
        }
        set master [get_lib_cells -quiet -of_objects $cell]
        if {[llength $master] == 1 && [get_property $master is_clock_gate] && $name ni $gate_names} {
            lappend problems "$name does not reach a clock pin of $macro"
        }
    }
}

set expected_gates 23
if {[llength $gate_names] != $expected_gates} {
    lappend problems "found [llength $gate_names] macro clock gates, expected $expected_gates"
}
if {[llength $problems] > 0} {
    foreach problem $problems {
        puts "macro_paths: $problem"
    }
    error "macro_paths: the macro clock gates do not match the macro clock pins"
}
puts "macro_paths: [llength $gate_names] macro clock gates, one for each macro clock pin"

# ------------------------------------------------------------------------------
# Gate enables
# ------------------------------------------------------------------------------
set failures {}
set enable_setup [dict create]
set enable_hold  [dict create]
puts [format "%-24s %-24s %8s %12s %12s" gate "clock pin" buffers "enable setup" "enable hold"]
foreach name [lsort $gate_names] {
    set enable [get_pins -quiet $name/ENA]
    if {[llength $enable] != 1} {
        error "macro_paths: $name has no ENA pin"
    }
    set setup [enable_slack max $enable]
    set hold  [enable_slack min $enable]
    dict set enable_setup $name $setup
    dict set enable_hold  $name $hold
    puts [format "%-24s %-24s %8s %12s %12s" $name [dict get $gate_pin $name] [dict get $gate_depth $name] $setup $hold]
    foreach {column value} [list setup $setup hold $hold] {
        if {[is_short $value]} {
            lappend failures "$name enable $column $value"
        } elseif {$own_value == 1 && $value ne "held"} {
            lappend failures "$name enable $column $value, not held at 1 by the ownership flop"
        }
    }
}

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------
puts [format "%-18s %-20s %10s %10s %10s %10s %11s %11s" macro master \
          "in setup" "in hold" "out setup" "out hold" "gate setup" "gate hold"]
foreach inst $macros {
    set cell    [get_cells $inst]
    set master  [get_property $cell ref_name]
    set inputs  [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 0"]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set row [list [worst max to $inputs] [worst min to $inputs] [worst max from $outputs] [worst min from $outputs]]
    set gates [dict get $macro_gate $inst]
    set gate_setup [worse [lmap name $gates { dict get $enable_setup $name }]]
    set gate_hold  [worse [lmap name $gates { dict get $enable_hold $name }]]
    puts [format "%-18s %-20s %10s %10s %10s %10s %11s %11s" $inst $master {*}$row $gate_setup $gate_hold]
    foreach column {"in setup" "in hold" "out setup" "out hold"} value $row {
        if {$value ne "none" && $value < 0} {
            lappend failures "$inst $column $value"
        }
    }
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "macro_paths: failing $failure"
    }
    error "macro_paths: a macro path misses its target"
}
puts "macro_paths: every macro path meets its target"
