# ==============================================================================
# clock_trace.tcl : clock path of every sink of a routed block, stage by stage
# ==============================================================================
# For the run records. Each register and macro clock pin is traced from its
# leaf back to the clock port through the tree's buffers and clock gates. The
# sink table (TRACE_OUTPUT) gives a line a sink: its arrival at the slow
# corner on extracted wires, midway between the early and late edge as the
# clock report takes it, its position, its depth, its trunk branch, whether a
# clock gate stands on its path, and the routed wire length from the port.
# The stage table (TRACE_OUTPUT.stages) gives a line a tree cell: its master,
# position, input and output arrival and the routed length of the net that it
# drives. scripts/clock_trace.py compares two runs from these tables.

set previous_stage   $::env(CLOCK_STAGE)
set stage_parasitics $::env(CLOCK_PARASITICS)
source [file join [file dirname [info script]] .. flow open_corners.tcl]

set block  [ord::get_db_block]
set corner [lindex [dict keys $timing_corners] 0]
set output $::env(TRACE_OUTPUT)
set dbu    [$block getDbUnitsPerMicron]

proc rising_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Routed length of a net in um, from its wire. A stage before routing has
# none, and gives -1.
proc wire_length {net} {
    if {$::stage_parasitics ne "extracted"} {
        return -1
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "clock_trace: net [$net getName] has no routed wire"
    }
    expr {[$wire getLength] / double($::dbu)}
}

# Driving cell and its clock input for a net, or {} at the clock port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                return [list $inst A]
            }
            if {[string match ICG* $master]} {
                return [list $inst CLK]
            }
            error "clock_trace: [$net getName] is driven by $master ([$inst getName])"
        }
    }
    if {[llength [$net getBTerms]] == 0} {
        error "clock_trace: [$net getName] has no driver"
    }
    return {}
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set gate 0
    foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $out]} {
            set gate 1
        }
    }
    if {!$gate} {
        dict set sinks [get_full_name $pin] $pin
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
# The trunk ends at the first net with more than one load; the cells that it
# feeds are the trunk branches.
set trunk_net [[$block findBTerm $clock_port] getNet]
while {1} {
    set loads {}
    foreach iterm [$trunk_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} break
    set trunk_net [[[lindex $loads 0] getInst] findITerm Y]
    set trunk_net [$trunk_net getNet]
}

set stages {}
set out [open $output w]
puts $out [join {sink arrival_ps x_um y_um depth gated branch wire_um leaf} "\t"]
set traced 0
dict for {name pin} $sinks {
    set arrival [rising_arrival $pin $corner]
    if {$arrival eq ""} continue
    set iterm  [sta::sta_to_db_pin $pin]
    set inst   [$iterm getInst]
    lassign [$inst getLocation] x y
    set net    [$iterm getNet]
    set depth  0
    set gated  0
    set branch "-"
    set length 0.0
    set leaf   "-"
    while {1} {
        set length [expr {$length + [wire_length $net]}]
        set driver [net_driver $net]
        if {$driver eq {}} break
        lassign $driver cell input
        incr depth
        if {$input eq "CLK"} {
            set gated 1
        }
        set cell_name [$cell getName]
        if {$depth == 1} {
            set leaf $cell_name
        }
        set input_net [[$cell findITerm $input] getNet]
        if {$input_net eq $trunk_net} {
            set branch $cell_name
        }
        if {![dict exists $stages $cell_name]} {
            lassign [$cell getLocation] cx cy
            dict set stages $cell_name [list [[$cell getMaster] getName] \
                [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
                [rising_arrival [get_pins [string map {\\ {}} $cell_name]/$input] $corner] \
                [rising_arrival [get_pins [string map {\\ {}} $cell_name]/[expr {$input eq "CLK" ? "GCLK" : "Y"}]] $corner] \
                [wire_length [[$cell findITerm [expr {$input eq "CLK" ? "GCLK" : "Y"}]] getNet]] \
                [[$cell findITerm $input] getNet]]
        }
        set net $input_net
    }
    puts $out [join [list $name [format %.2f $arrival] [format %.3f [expr {$x / double($dbu)}]] \
                         [format %.3f [expr {$y / double($dbu)}]] $depth $gated $branch \
                         [format %.2f $length] $leaf] "\t"]
    incr traced
}
close $out

set out [open $output.stages w]
puts $out [join {cell master x_um y_um in_ps out_ps wire_um driver} "\t"]
dict for {name stage} $stages {
    lassign $stage master x y in_arrival out_arrival length input_net
    set driver [net_driver $input_net]
    set driver_name [expr {$driver eq {} ? "clk" : [[lindex $driver 0] getName]}]
    puts $out [join [list $name $master [format %.3f $x] [format %.3f $y] $in_arrival $out_arrival \
                         [format %.2f $length] $driver_name] "\t"]
}
close $out
puts "clock trace: $traced sinks, [dict size $stages] tree cells, corner $corner, trunk net [$trunk_net getName]"
if {$traced == 0} {
    error "clock_trace: no sink was traced"
}
