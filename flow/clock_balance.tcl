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
# Late clock gates
# ------------------------------------------------------------------------------
# A delay stage cannot pull a late leaf in. Where the sinks behind a clock
# gate arrive more than clock_late_gate_ps after the mean, the gate takes its
# clock from the input net of another clock gate within
# clock_late_gate_reach_um. That gate's clock must arrive earlier by at least
# the lateness beyond clock_late_gate_ps and by at most clock_late_gate_ps/2
# more, and the least such gain is taken. The whole branch behind the gate
# then moves by the difference, and the delay stages below are judged on the
# new arrivals. Nets are those of the routed tree before any move.
proc clock_gate_sinks {inst} {
    set sinks {}
    set nets  [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set name [[$load getMaster] getName]
            if {[string match BUF* $name] || [string match ICG* $name]} {
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                lappend sinks [get_pins [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

proc clock_gate_pin {inst} {
    get_pins [string map {\\ {}} [$inst getName]]/CLK
}

set moved 0
if {$clock_late_gate_ps > 0} {
    set dbu   [$block getDbUnitsPerMicron]
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set arrival [clock_leaf_arrival [clock_gate_pin $inst]]
        if {$arrival eq ""} continue
        lappend gates [list $inst $arrival [[$inst findITerm CLK] getNet]]
    }
    set moves {}
    foreach entry $gates {
        lassign $entry inst arrival net
        set latest ""
        foreach pin [clock_gate_sinks $inst] {
            set sink [clock_leaf_arrival $pin]
            if {$sink ne "" && ($latest eq "" || $sink > $latest)} {
                set latest $sink
            }
        }
        if {$latest eq "" || $latest <= $mean + $clock_late_gate_ps} continue
        set need [expr {$latest - $mean - $clock_late_gate_ps}]
        lassign [$inst getLocation] x y
        set best ""
        foreach other $gates {
            lassign $other candidate candidate_arrival candidate_net
            set gain [expr {$arrival - $candidate_arrival}]
            if {$candidate_net eq $net || $gain < $need || $gain > $need + $clock_late_gate_ps / 2.0} continue
            lassign [$candidate getLocation] cx cy
            if {(abs($cx - $x) + abs($cy - $y)) / double($dbu) > $clock_late_gate_reach_um} continue
            if {$best eq "" || $candidate_arrival > [lindex $best 0]} {
                set best [list $candidate_arrival $candidate_net]
            }
        }
        if {$best eq ""} {
            puts [format "clock balance: gate %s (sinks up to %.1f ps after the mean) has no gate within reach and gain" \
                      [$inst getName] [expr {$latest - $mean}]]
            continue
        }
        lappend moves [list $inst $arrival $latest {*}$best]
    }
    if {[llength $moves]} {
        global_route -start_incremental
        foreach move $moves {
            lassign $move inst arrival latest candidate_arrival new_net
            set iterm   [$inst findITerm CLK]
            set old_net [$iterm getNet]
            $iterm disconnect
            $iterm connect $new_net
            foreach net [list $old_net $new_net] {
                set wire [$net getWire]
                if {$wire ne "NULL" && $wire ne ""} {
                    odb::dbWire_destroy $wire
                }
            }
            incr moved
            puts [format "clock balance: gate %s (sinks up to %.1f ps after the mean) moves from %s (%.1f ps) to %s (%.1f ps)" \
                      [$inst getName] [expr {$latest - $mean}] [$old_net getName] $arrival [$new_net getName] $candidate_arrival]
        }
        global_route -end_incremental
        detailed_route -output_drc [file join $reports_dir clock_gate_drc.rpt] -verbose 0
        extract_parasitics {*}$extraction -for_timing
        read_sdc $::env(SDC_FILE)
        lassign [clock_leaves] mean leaves
        lassign [clock_spread $leaves] earliest latest
        puts [format "clock balance: gates moved, mean %.1f ps, sinks from %.1f to %.1f ps, skew %.1f ps" \
                  $mean $earliest $latest [expr {$latest - $earliest}]]
    }
}
puts "clock balance: $moved clock gates moved"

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
