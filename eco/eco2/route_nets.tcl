# ==============================================================================
# route_nets.tcl : route changed nets on M2 to M4 around held wiring
# ==============================================================================

# Wires start on M2 as in the block, whose pins are all on M1, so the new
# wiring uses vias V1 to V3 and every mask from V4 up stays as it was.
set lower_layer M2
set upper_layer M4
set patched_def $::env(ECO_PATCHED_DEF)
set routed_def  $::env(ECO_ROUTED_DEF)
set drc_report  [file rootname $routed_def]_drc.rpt

if {[info exists ::env(NUM_CORES)]} {
    set_thread_count $::env(NUM_CORES)
}

# ------------------------------------------------------------------------------
# Scratch design
# ------------------------------------------------------------------------------
# The routed block is read from its DEF, because the special nets below
# crash the router when the session starts from the database.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $patched_def

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set upper_level [[$tech findLayer $upper_layer] getRoutingLevel]

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------
set route_nets [dict create]
set list_file [open $::env(ECO_FULL_NETS)]
foreach line [split [read $list_file] \n] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of $::env(ECO_FULL_NETS) is not in $patched_def"
    }
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        error "net $name is a [$net getSigType] net or special, and only signal nets are routed here"
    }
    if {[$net getWire] ne "NULL"} {
        error "net $name still has wiring in $patched_def"
    }
    dict set route_nets $name $net
}
close $list_file
if {[dict size $route_nets] == 0} {
    error "$::env(ECO_FULL_NETS) names no net"
}
puts "nets to route whole: [dict size $route_nets]"

# A tapped net keeps its wiring and gains a branch from one of its pins, the
# anchor, to its new pins. In this session it keeps only those pins, so the
# router connects them alone, and its old wiring is held as special wires of
# the same net, which the branch may touch.
set tap_nets [dict create]
if {[info exists ::env(ECO_TAP_NETS)]} {
    set list_file [open $::env(ECO_TAP_NETS)]
    foreach line [split [read $list_file] \n] {
        set fields [string trim $line]
        if {$fields eq "" || [string index $fields 0] eq "#"} continue
        set pins [lassign $fields name]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "tapped net $name of $::env(ECO_TAP_NETS) is not in $patched_def"
        }
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $route_nets $name]} {
            error "tapped net $name is special, not a signal net, or also routed whole"
        }
        if {[$net getWire] eq "NULL"} {
            error "tapped net $name has no wiring in $patched_def"
        }
        if {[llength $pins] < 4 || [llength $pins] % 2} {
            error "tapped net $name needs an anchor and at least one new pin"
        }
        set keep {}
        foreach {inst_name pin} $pins {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
            if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
                error "$inst_name/$pin is not a pin of tapped net $name"
            }
            lappend keep $iterm
        }
        dict set tap_nets $name [list $net $keep]
    }
    close $list_file
}
puts "nets to tap: [dict size $tap_nets]"

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------
# Every other net becomes special, with each wire segment, patch and via of
# its wiring copied into a special wire. The router neither moves nor
# reroutes special wiring and routes the new nets around it. A sum of the
# coordinates of every held shape is kept to show that routing left it alone.
proc held_signature {block} {
    set boxes 0
    set sum   0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                incr boxes
                if {[$box isVia]} {
                    lassign [$box getViaXY] x y
                    set sum [expr {$sum + $x + 3 * $y}]
                } else {
                    set sum [expr {$sum + [$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]}]
                }
            }
        }
    }
    return [list $boxes $sum]
}

set shape       [odb::dbShape]
set shapes      [odb::dbWireShapeItr]
set held_nets   0
set held_shapes 0

# The shapes of a tapped net on its anchor pin are left out here, or the
# router finds no access to the pin. The splice keeps them.
proc anchor_boxes {iterm} {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend boxes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $boxes
}

proc on_anchor {shape boxes} {
    if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        set parts {}
        foreach box [$via getBoxes] {
            lappend parts [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                               [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    } else {
        set parts [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    foreach part $parts {
        lassign $part layer x0 y0 x1 y1
        foreach box $boxes {
            lassign $box pin_layer px0 py0 px1 py1
            if {$layer eq $pin_layer && $x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} {
                return 1
            }
        }
    }
    return 0
}

foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} continue
    set anchor {}
    if {[dict exists $tap_nets [$net getName]]} {
        set anchor [anchor_boxes [lindex [dict get $tap_nets [$net getName]] 1 0]]
    } else {
        $net setSpecial
        incr held_nets
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[llength $anchor] && [on_anchor $shape $anchor]} {
            puts "tap [$net getName]: shape on the anchor pin left out"
            continue
        }
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
}
set left_pins  [dict create]
set left_boxes [dict create]
dict for {name entry} $tap_nets {
    lassign $entry net keep
    foreach iterm [$net getITerms] {
        if {$iterm ni $keep} {
            dict set left_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $name
            foreach box [anchor_boxes $iterm] {
                dict lappend left_boxes $name $box
            }
            $iterm disconnect
        }
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
    }
    dict set route_nets $name $net
}
set held_before [held_signature $block]
puts "held nets: $held_nets with $held_shapes shapes"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# The power grid reaches past the die, which global routing warns about once
# for each strap. Held wiring is not counted against the gcells' capacity, so
# any overflow is left to the detailed router.
suppress_message GRT 41
set_routing_layers -signal $lower_layer-$upper_layer -clock $lower_layer-$upper_layer
global_route -allow_congestion

file delete -force $drc_report
detailed_route \
    -output_drc $drc_report \
    -bottom_routing_layer $lower_layer \
    -top_routing_layer $upper_layer \
    -droute_end_iter 20 \
    -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set faults {}

set held_after [held_signature $block]
if {$held_after ne $held_before} {
    lappend faults "held wiring changed during routing: $held_before shapes and sum before, $held_after after"
}

# Shapes of a net as {node layer xMin yMin xMax yMax}, where the boxes of one
# via or one pin share a node
proc net_shapes {net} {
    set items {}
    set node  0
    set wire  [$net getWire]
    if {$wire ne "NULL"} {
        set shape  [odb::dbShape]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    lappend items [list $node [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                       [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
            } else {
                lappend items [list $node [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            incr node
        }
    }
    set wire_nodes $node
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend items [list $node $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        incr node
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend items [list $node [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        incr node
    }
    return [list $wire_nodes $node $items]
}

proc find_root {parent node} {
    upvar $parent up
    while {$up($node) != $node} {
        set up($node) $up($up($node))
        set node $up($node)
    }
    return $node
}

# Number of pieces of metal that a net falls into, wires and pins together.
# Touching or overlapping boxes on one layer connect.
proc net_pieces {items nodes} {
    array set parent {}
    for {set node 0} {$node < $nodes} {incr node} {
        set parent($node) $node
    }
    set count [llength $items]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $items $i] node_a layer_a ax0 ay0 ax1 ay1
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $items $j] node_b layer_b bx0 by0 bx1 by1
            if {$layer_a ne $layer_b || $bx0 > $ax1 || $ax0 > $bx1 || $by0 > $ay1 || $ay0 > $by1} continue
            set root_a [find_root parent $node_a]
            set root_b [find_root parent $node_b]
            if {$root_a != $root_b} {
                set parent($root_a) $root_b
            }
        }
    }
    set roots [dict create]
    for {set node 0} {$node < $nodes} {incr node} {
        dict set roots [find_root parent $node] 1
    }
    return [dict size $roots]
}

# Router violations, from the router's report, which must be there. A tapped
# net keeps only its anchor and new pins here, and its held wiring meets the
# pins that it left (shorts, end-of-line keepouts, minimum area) and the held
# wiring around it (run 44: corner and end-of-line spacing 1.1 um from any new
# wire). A violation between a tapped net and a pin that it left, or one that
# touches no new wire, is therefore counted apart, and the whole spliced block
# is checked again once its nets are whole.
set dbu    [$block getDbUnitsPerMicron]
set margin [expr {int(0.1 * $dbu)}]
set new_boxes {}
dict for {name net} $route_nets {
    lassign [net_shapes $net] wire_nodes nodes items
    foreach item $items {
        if {[lindex $item 0] < $wire_nodes} {
            lappend new_boxes [lrange $item 1 end]
        }
    }
}

# A short of a tapped net with a pin that it left, or its minimum area on
# such a pin, where the net's via stands over a pin no longer its own
proc left_pin_violation {type sources layer_name x0 y0 x1 y1} {
    global left_pins left_boxes tap_nets dbu
    set nets {}
    set pins {}
    foreach source [split [string trim $sources]] {
        if {[string match net:* $source]} {
            lappend nets [string range $source 4 end]
        } elseif {[string match iterm:* $source]} {
            lappend pins [string range $source 6 end]
        }
    }
    if {[llength $nets] != 1 || ![dict exists $tap_nets [lindex $nets 0]]} {
        return 0
    }
    set name [lindex $nets 0]
    if {[llength $pins] == 1} {
        set pin [lindex $pins 0]
        return [expr {[dict exists $left_pins $pin] && [dict get $left_pins $pin] eq $name}]
    }
    if {[llength $pins] > 0 || $type ne "Min Area" || ![dict exists $left_boxes $name]} {
        return 0
    }
    foreach box [dict get $left_boxes $name] {
        lassign $box layer px0 py0 px1 py1
        if {[$layer getName] eq $layer_name && $px0 <= round($x1 * $dbu) && round($x0 * $dbu) <= $px1
            && $py0 <= round($y1 * $dbu) && round($y0 * $dbu) <= $py1} {
            return 1
        }
    }
    return 0
}

if {![file exists $drc_report]} {
    lappend faults "the router wrote no violation report $drc_report"
} else {
    set report [open $drc_report]
    set text [read $report]
    close $report
    set total [regexp -all -line {^\s*violation type:} $text]
    set entries [regexp -all -inline -line \
        {^\s*violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)} \
        $text]
    if {[llength $entries] / 8 != $total} {
        lappend faults "[expr {[llength $entries] / 8}] of $total violations in $drc_report could be read"
    }
    set at_new 0
    foreach {match type sources x0 y0 x1 y1 layer_name} $entries {
        if {[left_pin_violation $type $sources $layer_name $x0 $y0 $x1 $y1]} continue
        set x0 [expr {round($x0 * $dbu) - $margin}]
        set y0 [expr {round($y0 * $dbu) - $margin}]
        set x1 [expr {round($x1 * $dbu) + $margin}]
        set y1 [expr {round($y1 * $dbu) + $margin}]
        foreach box $new_boxes {
            lassign $box layer bx0 by0 bx1 by1
            if {[$layer getName] eq $layer_name && $bx0 <= $x1 && $x0 <= $bx1 && $by0 <= $y1 && $y0 <= $by1} {
                incr at_new
                puts "router violation at new wiring: $type, $sources, $layer_name"
                break
            }
        }
    }
    puts "router violations: $total, [expr {$total - $at_new}] of them on a tapped net's left pins or away from the new wiring"
    if {$at_new > 0} {
        lappend faults "$at_new router violations at new wiring, see $drc_report"
    }
}

# Each listed net: routed, in one piece with its pins, and no wire above M4
dict for {name net} $route_nets {
    lassign [net_shapes $net] wire_nodes nodes items
    if {$wire_nodes == 0} {
        lappend faults "net $name is not routed"
        continue
    }
    set high {}
    foreach item $items {
        set layer [lindex $item 1]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $upper_level} {
            dict set high [$layer getName] 1
        }
    }
    if {[dict size $high] > 0} {
        lappend faults "net $name has wiring on [lsort [dict keys $high]], above $upper_layer"
    }
    set pieces [net_pieces $items $nodes]
    if {$pieces != 1} {
        lappend faults "net $name is open: its wiring and pins fall into $pieces pieces"
    }
    puts [format "routed %-40s %3d shapes %2d pins  %s" $name $wire_nodes [expr {$nodes - $wire_nodes}] \
              [expr {$pieces == 1 ? "connected" : "open"}]]
}

if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "route fault: $fault"
    }
    error "[llength $faults] route faults, so $routed_def is not written"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
write_def $routed_def
puts "route nets passed: [dict size $route_nets] nets on $lower_layer to $upper_layer, written to $routed_def"
