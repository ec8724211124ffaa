# ==============================================================================
# scan_order.tcl : scan chains put in clock-tree order
# ==============================================================================

# Sourced once the tree stands and clocks are propagated, and again after
# each later stage that changes the tree. The nets whose scan inputs change
# are left in scan_order_nets for the stage to route again.
# Each chain keeps its flops, so its length and stretch stay as stitched, and
# its first and last flop, so the scan_in and scan_out wiring stays. The flops
# between them are ordered by leaf clock net, late leaves first, so that a
# shift link runs from a flop clocked no earlier than the one that captures.
# Stitched by location alone, run 16 padded 4,092 shift links, 4,069 of them
# between two leaves, and 1,972 of these read under 10 ps of hold without
# their pads in sign-off's parasitics.

set block        [ord::get_db_block]
set scan_masters [lsort -unique [dict values $scan_flop_swap]]

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------
# A link may pass through buffers, or pairs of inverters, that repair put on
# long wires or as hold pads, clock inverters among them once the block is
# routed, and the first flop of a chain hangs on scan_in through its port
# buffer.
proc scan_source {iterm} {
    global scan_masters
    set inversions 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "scan_order: [[$iterm getInst] getName] has an open scan input"
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            set ports [$net getBTerms]
            if {[llength $ports] != 1} {
                error "scan_order: net [$net getName] has no driver"
            }
            return [list port [[lindex $ports 0] getName]]
        }
        set master [[$driver getMaster] getName]
        if {$master in $scan_masters} {
            if {$inversions % 2} {
                error "scan_order: the link into [[$iterm getInst] getName] inverts"
            }
            return [list flop $driver]
        }
        if {[regexp {^(CK)?INV} $master]} {
            incr inversions
        } elseif {![regexp {^(CK)?BUF} $master]} {
            error "scan_order: [$driver getName] ($master) stands in a scan link"
        }
        set iterm [$driver findITerm A]
    }
}

set successor [dict create]
set heads     [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [scan_source [$inst findITerm SI]] kind source
    if {$kind eq "port"} {
        if {![regexp {^scan_in\[(\d+)\]$} $source -> chain]} {
            error "scan_order: [$inst getName] takes its scan input from $source"
        }
        dict set heads $chain $inst
    } else {
        dict set successor [$source getName] $inst
    }
}
if {[dict size $heads] != $scan_chains} {
    error "scan_order: [dict size $heads] chain heads for $scan_chains chains"
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set inst  [dict get $heads $chain]
    set flops [list $inst]
    while {[dict exists $successor [$inst getName]]} {
        set inst [dict get $successor [$inst getName]]
        lappend flops $inst
    }
    lappend chains $flops
}

# ------------------------------------------------------------------------------
# Clock arrival at every scan flop
# ------------------------------------------------------------------------------
# The early arrival at the fast corner, where hold binds
set arrival [dict create]
foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    dict set arrival [[sta::sta_to_db_inst $cell] getName] [get_property $pin arrival_min_rise]
}

proc link_figures {flops} {
    global arrival scan_leaf_window_ps
    set length 0
    set late_captures 0
    set worst 0.0
    foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
        lassign [$launch getLocation] x0 y0
        lassign [$capture getLocation] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set skew [expr {[dict get $arrival [$capture getName]] - [dict get $arrival [$launch getName]]}]
        if {$skew > $scan_leaf_window_ps} {
            incr late_captures
            set worst [expr {max($worst, $skew)}]
        }
    }
    return [list $length $late_captures $worst]
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# The chain goes to the nearest leaf among those within scan_leaf_window_ps
# of the latest leaf left, and within a leaf to the nearest flop not yet
# taken. Leaves in strict order of arrival doubled the chain wire in a trial
# (21.3 to 45.7 mm), while shift links without pads held 16 ps of hold or
# more on run 16, so a few ps against the capture cost nothing.
set dbu     [$block getDbUnitsPerMicron]
set ordered {}
set ::scan_order_nets {}
set before  {0 0 0.0}
set after   {0 0 0.0}

proc nearest {items x y} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
        lassign $item item_x item_y
        set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

foreach flops $chains {
    set first  [lindex $flops 0]
    set last   [lindex $flops end]
    set leaves [dict create]
    foreach inst [lrange $flops 1 end-1] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }

    # Leaf entries: arrival, centre x and y, and members
    set pending {}
    dict for {leaf members} $leaves {
        set sum 0.0
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            set sum [expr {$sum + [dict get $arrival [$inst getName]]}]
            lassign [$inst getLocation] fx fy
            incr sum_x $fx
            incr sum_y $fy
        }
        set count [llength $members]
        lappend pending [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {$sum / $count}] $members]
    }

    set order [list $first]
    lassign [$first getLocation] x y
    while {[llength $pending]} {
        set latest [tcl::mathfunc::max {*}[lmap entry $pending {lindex $entry 2}]]
        set window {}
        set indices {}
        set index 0
        foreach entry $pending {
            if {[lindex $entry 2] >= $latest - $scan_leaf_window_ps} {
                lappend window $entry
                lappend indices $index
            }
            incr index
        }
        set pick [nearest $window $x $y]
        set members [lindex $window $pick 3]
        set pending [lreplace $pending [lindex $indices $pick] [lindex $indices $pick]]

        set left [lmap inst $members {concat [$inst getLocation] [list $inst]}]
        while {[llength $left]} {
            set pick [nearest $left $x $y]
            lassign [lindex $left $pick] x y inst
            set left [lreplace $left $pick $pick]
            lappend order $inst
        }
    }
    lappend order $last

    foreach total {before after} list [list $flops $order] {
        lassign [set $total] length late worst
        lassign [link_figures $list] add_length add_late add_worst
        set $total [list [expr {$length + $add_length}] [expr {$late + $add_late}] [expr {max($worst, $add_worst)}]]
    }
    lappend ordered $order
}

# ------------------------------------------------------------------------------
# Stitching again
# ------------------------------------------------------------------------------
# QN of each flop drives SI of the next. Buffers and inverters without loads
# are then removed, repeatedly, so that whole trees go: those of the old
# links, and the tree that timing-driven placement built on scan_en before
# the stitch gave it a tree of its own (429 cells drove nothing in run 16). They are removed only now, because
# removing them before detailed placement moved the cells that the clock tree
# is built on, and trees 22 and 43 ps deeper came out in two trials. Spare
# cells are dont_touch and stay.
foreach order $ordered {
    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
        set net [[$launch findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$launch getName]_scan_qn"]
            [$launch findITerm QN] connect $net
        }
        set scan_input [$capture findITerm SI]
        if {[$scan_input getNet] ne $net} {
            lappend ::scan_order_nets [[$scan_input getNet] getName] [$net getName]
            $scan_input disconnect
            $scan_input connect $net
        }
    }
}

set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(CK)?(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set found 1
    }
}

lassign $before length_before late_before worst_before
lassign $after  length_after  late_after  worst_after
puts [format "scan_order: links %.0f um long before, %.0f um after" \
          [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
puts [format "scan_order: links whose capture clock is over %.1f ps later: %d before (worst %.1f ps), %d after (worst %.1f ps)" \
          $scan_leaf_window_ps $late_before $worst_before $late_after $worst_after]
puts "scan_order: $removed buffers and inverters without loads removed"

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
set order_file [open [file join $results_dir scan_chains.txt] w]
puts $order_file "# chain position instance, from scan_in to scan_out"
set chain 0
foreach order $ordered {
    set position 0
    foreach inst $order {
        puts $order_file "$chain $position [string map {\\ {}} [$inst getName]]"
        incr position
    }
    incr chain
}
close $order_file
