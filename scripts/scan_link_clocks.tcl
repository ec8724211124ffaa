# ============================================================================
# scan_link_clocks.tcl : clock arrival at both ends of every shift link
# ============================================================================

# Either a layout stage with the wires that the flow estimates or extracts
# there (LINK_STAGE), or a netlist with a SPEF at the fast corner alone
# (LINK_NETLIST).
set output $::env(LINK_OUTPUT)
set window $::env(LINK_WINDOW_PS)
if {[info exists ::env(LINK_STAGE)]} {
    set previous_stage $::env(LINK_STAGE)
    set stage_parasitics $::env(LINK_PARASITICS)
    source [file join flow open_corners.tcl]
} else {
    source [file join [file dirname [info script]] open_netlist.tcl]
}

# ----------------------------------------------------------------------------
# Clock pins of the scan flops
# ----------------------------------------------------------------------------
set clock_pin [dict create]
foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
    set name [string map {\\ {}} [get_full_name $cell]]
    dict set clock_pin $name [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}

# The early arrival, as the chain order reads it. With both corners loaded
# it is the fast corner's.
proc early_arrival {pin} {
    set value [get_property $pin arrival_min_rise]
    if {$value eq "" || ![string is double -strict $value]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# ----------------------------------------------------------------------------
# Links in chain order
# ----------------------------------------------------------------------------
set chains [dict create]
set source [open $::env(LINK_CHAINS)]
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line chain position instance
    if {![dict exists $clock_pin $instance]} {
        error "scan link clocks: $instance of chain $chain is no scan flop of this netlist"
    }
    dict lappend chains $chain [list $position $instance]
}
close $source

set file [open $output w]
puts $file [join {chain position launch capture launch_leaf capture_leaf launch_early capture_early later} "\t"]
set links 0
set late 0
set worst ""
dict for {chain flops} $chains {
    set flops [lsort -integer -index 0 $flops]
    foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
        lassign $first position launch
        set capture [lindex $second 1]
        set launch_pin [dict get $clock_pin $launch]
        set capture_pin [dict get $clock_pin $capture]
        set launch_early [early_arrival $launch_pin]
        set capture_early [early_arrival $capture_pin]
        set later [expr {$capture_early - $launch_early}]
        incr links
        if {$later > $window} {
            incr late
        }
        if {$worst eq "" || $later > [lindex $worst 0]} {
            set worst [list $later $chain $position]
        }
        puts $file [join [list $chain $position $launch $capture \
            [get_full_name [get_nets -of_objects $launch_pin]] [get_full_name [get_nets -of_objects $capture_pin]] \
            [format %.2f $launch_early] [format %.2f $capture_early] [format %.2f $later]] "\t"]
    }
}
close $file

lassign $worst worst_later worst_chain worst_position
puts [format "scan link clocks: %d links, %d capture over %.1f ps later than they launch, worst %.2f ps at chain %s position %s" \
    $links $late $window $worst_later $worst_chain $worst_position]
