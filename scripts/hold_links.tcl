# ============================================================================
# hold_links.tcl : hold slack of every padded and scan link
# ============================================================================

# Either a netlist with a SPEF (LINK_NETLIST), or a layout stage with the
# wires that the flow estimates or extracts there (LINK_STAGE).
set output $::env(LINK_OUTPUT)
if {[info exists ::env(LINK_STAGE)]} {
    set previous_stage $::env(LINK_STAGE)
    set stage_parasitics $::env(LINK_PARASITICS)
    if {$stage_parasitics eq "global_routing"} {
        set stage_parasitics none
        source [file join flow open_corners.tcl]
        global_route -congestion_iterations $route_iterations -allow_congestion
        estimate_parasitics -global_routing
        read_sdc $::env(SDC_FILE)
    } else {
        source [file join flow open_corners.tcl]
    }
} else {
    source [file join [file dirname [info script]] open_netlist.tcl]
}

# ----------------------------------------------------------------------------
# Pad delays
# ----------------------------------------------------------------------------
# The fast arc of each pad, rise or fall, stands for what the pad adds to the
# short path. Wire delay between pads is left out.
proc cell_pin {cell name} {
    return [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
}

proc arc_delay {cell} {
    set best ""
    foreach edge [get_timing_edges -from [cell_pin $cell A] -to [cell_pin $cell Y]] {
        foreach property {delay_min_rise delay_min_fall} {
            foreach value [get_property $edge $property] {
                if {$best eq "" || $value < $best} {
                    set best $value
                }
            }
        }
    }
    return $best
}

proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc clock_net {cell} {
    set pin [cell_pin $cell CLK]
    if {$pin eq ""} {
        return ""
    }
    return [get_full_name [get_nets -of_objects $pin]]
}

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------
# One line for every flop SI and D pin and every pin behind a hold pad: the
# end pin, its kind, the pads and their delay, the launching cell, whether
# both flops hang on one leaf of the tree, and the worst hold slack.
set ends {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match SDFH* $master]} {
        lappend ends [cell_pin $cell SI] [cell_pin $cell D]
    }
}
foreach cell [get_cells hold*] {
    foreach pin [get_pins -of_objects [get_nets -of_objects [cell_pin $cell Y]] -filter "direction == input"] {
        if {![string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
            lappend ends $pin
        }
    }
}

set file [open $output w]
puts $file "end\tpin\tpads\tpad_delay\tlaunch\tlaunch_master\tsame_leaf\tslack"
set seen [dict create]
foreach pin $ends {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set cell [get_cells -of_objects $pin]
    set pads {}
    set delay 0.0
    set driver [driver_of $pin]
    while {$driver ne ""} {
        set driver_cell [get_cells -of_objects $driver]
        if {![string match hold* [get_full_name $driver_cell]]} break
        lappend pads [get_full_name $driver_cell]
        set delay [expr {$delay + [arc_delay $driver_cell]}]
        set driver [driver_of [cell_pin $driver_cell A]]
    }
    set launch ""
    set launch_master ""
    set same_leaf ""
    if {$driver ne ""} {
        set launch_cell [get_cells -of_objects $driver]
        set launch [get_full_name $launch_cell]
        set launch_master [get_property $launch_cell ref_name]
        set launch_clock [clock_net $launch_cell]
        set capture_clock [clock_net $cell]
        if {$launch_clock ne "" && $capture_clock ne ""} {
            set same_leaf [expr {$launch_clock eq $capture_clock}]
        }
    }
    set slack [get_property $pin slack_min]
    puts $file [join [list [get_full_name $cell] [get_property $pin lib_pin_name] [llength $pads] \
                          [format %.2f $delay] $launch $launch_master $same_leaf $slack] "\t"]
}
close $file
puts "hold links: [dict size $seen] end pins written to $output"
