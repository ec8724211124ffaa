# ============================================================================
# views_liberty.tcl : timing model ports against the flat netlist
# ============================================================================

set views     $::env(VIEWS_DIR)
set design    $::env(DESIGN_NAME)
set corner    $::env(VIEW_CORNER)
set tolerance [expr {[info exists ::env(VIEW_TOLERANCE_PS)] ? $::env(VIEW_TOLERANCE_PS) : 5.0}]

# ----------------------------------------------------------------------------
# Flat port slack
# ----------------------------------------------------------------------------
set flat [dict create]
set source [open $::env(VIEW_PORTS)]
foreach line [split [read $source] "\n"] {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        reference { lassign $fields - reference early late }
        port      { dict set flat [lindex $fields 1] [lrange $fields 2 3] }
    }
}
close $source
puts "reference register $reference, clock at $early to $late ps"

# ----------------------------------------------------------------------------
# Model in a wrapper
# ----------------------------------------------------------------------------
# The wrapper has the netlist's ports, so a pin that the model lacks stops
# the link.
read_liberty [file join $views ${design}_$corner.lib]
set netlist [open [file join $views $design.v]]
set names {}
set declarations {}
set connections {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z0-9_]+);} $line -> direction range name]} {
        lappend names $name
        lappend declarations " $direction $range$name;"
        lappend connections ".$name\($name\)"
    } elseif {[regexp {^\s*wire\s} $line]} {
        break
    }
}
close $netlist

set wrapper [file join $views ${design}_model.v]
set output [open $wrapper w]
puts $output "module ${design}_model ([join $names {, }]);"
puts $output [join $declarations "\n"]
puts $output " $design u_block ([join $connections {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design ${design}_model

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The budgets of the hand-off SDC are counted from the clock pin. The timer
# takes the late clock arrival of the reference register for setup and the
# early one for hold, for inputs and outputs alike. The derates and the clock
# tree are in the model already.
set source [open [file join $views ${design}_func_$corner.sdc]]
foreach line [split [string map [list "\\\n" " "] [read $source]] "\n"] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load|set_case_analysis|set_false_path)} $line]
            || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
        eval $line
        continue
    }
    if {![regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*) -(min|max) (.*) -reference_pin \[get_pins \{[^\}]+\}\] (.*)$} \
            $line -> command value clock side options ports]} {
        continue
    }
    set arrival [expr {$side eq "max" ? $late : $early}]
    set sign    [expr {$command eq "set_input_delay" ? 1 : -1}]
    eval $command [expr {$value + $sign * $arrival}] $clock -$side $options $ports
}
close $source

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
proc port_slack {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} {
        return ""
    }
    format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# The model may be pessimistic, never optimistic, beyond the tolerance.
set compared 0
set faults 0
set pessimistic 0
set worst [dict create setup {-1e9 ""} hold {-1e9 ""}]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $flat $name]} {
        puts "FAIL $name: no flat slack"
        incr faults
        continue
    }
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} check {setup hold} reference [dict get $flat $name] {
        set model [port_slack $side $direction $port]
        if {$model eq "" && $reference eq ""} {
            continue
        }
        if {$model eq "" || $reference eq ""} {
            puts "FAIL $name $check: model '$model' against flat '$reference'"
            incr faults
            continue
        }
        set difference [expr {$model - $reference}]
        incr compared
        if {$difference > [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $difference $name $model $reference]
        }
        if {$difference > $tolerance} {
            puts [format "FAIL %s %s: model %.2f ps, flat %.2f ps" $name $check $model $reference]
            incr faults
        } elseif {$difference < -$tolerance} {
            puts [format "pessimistic %s %s: model %.2f ps, flat %.2f ps" $name $check $model $reference]
            incr pessimistic
        }
    }
}

foreach check {setup hold} {
    lassign [dict get $worst $check] difference name model reference
    puts [format "views liberty: corner %s %s most optimistic %+.2f ps at %s (model %s, flat %s)" \
        $corner $check $difference $name $model $reference]
}
puts "views liberty: corner $corner $compared port checks compared, $faults optimistic by over $tolerance ps or missing,\
    $pessimistic pessimistic by over $tolerance ps"
if {$faults} {
    error "the timing model differs from the flat netlist"
}
