# ==============================================================================
# clock_balance.tcl : delay stages on early clock leaves of the routed block
# ==============================================================================

# A leaf whose earliest sink arrives more than clock_balance_early_ps before
# the mean gets a copy of its own driver between the driver and its sinks.
# Arrivals are the midpoint of the early and late rising edge at the slow
# corner on extracted wires, over the register and macro clock pins, as the
# clock report measures them. The timer lists only the read clock of a
# register file among the registers, so the macros' pins are added.
proc clock_leaf_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc clock_leaves {} {
    set leaves [dict create]
    set sum    0.0
    set count  0
    set pins [all_registers -clock_pins -edge_triggered]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[sta::is_clock $pin] && $pin ni $pins} {
                lappend pins $pin
            }
        }
    }
    foreach pin $pins {
        set gate 0
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {$gate} continue
        set arrival [clock_leaf_arrival $pin]
        if {$arrival eq ""} continue
        dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $arrival
        set sum [expr {$sum + $arrival}]
        incr count
    }
    list [expr {$sum / $count}] $leaves
}

proc clock_spread {leaves} {
    set arrivals [concat {*}[dict values $leaves]]
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

set block [ord::get_db_block]
lassign [clock_leaves] mean leaves
lassign [clock_spread $leaves] earliest latest
puts [format "clock balance: mean %.1f ps, sinks from %.1f to %.1f ps, skew %.1f ps" \
          $mean $earliest $latest [expr {$latest - $earliest}]]

# ------------------------------------------------------------------------------
# Delay stages
# ------------------------------------------------------------------------------
# The stage copies the leaf's driver, so that it adds one stage of the same
# strength and the sinks keep their slew. Leaves driven by a clock gate get
# the smallest buffer of the tree.
global_route -start_incremental
set delayed 0
dict for {net_name arrivals} $leaves {
    if {[tcl::mathfunc::min {*}$arrivals] >= $mean - $clock_balance_early_ps} continue
    set net    [$block findNet $net_name]
    set master [lindex $clock_buffers 0]
    set loads  {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set master [[$inst getMaster] getName]
            }
        } elseif {[$iterm isInputSignal]} {
            lappend loads [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
        }
    }
    insert_buffer -buffer_cell $master -load_pins $loads -buffer_name clock_delay -net_name clock_delay
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
    incr delayed
    puts [format "clock balance: %s (%d sinks, %.1f ps before the mean) gets %s" $net_name \
              [llength $arrivals] [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}] $master]
}
puts "clock balance: $delayed delay stages"

# ------------------------------------------------------------------------------
# Placement and routes of the new stages
# ------------------------------------------------------------------------------
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file join $reports_dir clock_balance_drc.rpt] -verbose 0

extract_parasitics {*}$extraction -for_timing
read_sdc $::env(SDC_FILE)
lassign [clock_leaves] mean leaves
lassign [clock_spread $leaves] earliest latest
puts [format "clock balance: after, mean %.1f ps, sinks from %.1f to %.1f ps, skew %.1f ps" \
          $mean $earliest $latest [expr {$latest - $earliest}]]
