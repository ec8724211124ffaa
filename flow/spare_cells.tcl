# ==============================================================================
# spare_cells.tcl : spare cell clusters after global placement
# ==============================================================================

# Sourced by the global placement stage when the settings give a cluster mix.
# Each cluster takes the mix of spare_cluster_cells, a TIEHI and a TIELO.
# Gates and ties are dont_touch, with every input tied and outputs open. The
# flop is left free, because a dont_touch flop stops the tree builder, and
# hangs on the ungated clock with D tied low, so that the scan stitch puts it
# on the chain of its stretch and the tree balances it like any register.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Free area
# ------------------------------------------------------------------------------
# Points of the core outside the macros, their halos and the closed channels
# stand for any cell that later stages may place, port and clock buffers
# included, which global placement has not placed yet.
set halo   [expr {int($macro_halo_um * $dbu)}]
set step   [expr {int($spare_sample_um * $dbu)}]
set closed {}
set cells  0

# Channels closed to cells are hard placement blockages. Run 42 put two
# anchors in them, and the legalizer split those clusters up to 20 um apart
# and out of their scan stretches.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend closed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$master getName] ne $tap_master} {
        incr cells
    }
}

set points {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        set free 1
        foreach box $closed {
            lassign $box x1 y1 x2 y2
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend points [list $x $y]
        }
    }
}

# ------------------------------------------------------------------------------
# Cluster anchors
# ------------------------------------------------------------------------------
# An anchor is the centre of the free points in one box of the grid. Points
# left beyond the planned reach then get an anchor at the centre of those
# within reach of the first of them, west to east. The plan keeps a margin
# below the reach for legalization.
lassign $spare_pitch_um pitch_x pitch_y
set pitch_x [expr {int($pitch_x * $dbu)}]
set pitch_y [expr {int($pitch_y * $dbu)}]
set reach   [expr {($spare_reach_um - $spare_reach_margin_um) * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $pitch_x))}]
set rows    [expr {int(ceil(double([$core dy]) / $pitch_y))}]

set boxes [dict create]
foreach point $points {
    lassign $point x y
    set column [expr {min($columns - 1, ($x - [$core xMin]) / $pitch_x)}]
    set row    [expr {min($rows - 1, ($y - [$core yMin]) / $pitch_y)}]
    dict lappend boxes [list $column $row] $point
}

proc centre {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc within {point anchors reach} {
    lassign $point x y
    foreach anchor $anchors {
        lassign $anchor ax ay
        if {hypot($x - $ax, $y - $ay) <= $reach} {
            return 1
        }
    }
    return 0
}

proc outside {points anchors reach} {
    set left {}
    foreach point $points {
        if {![within $point $anchors $reach]} {
            lappend left $point
        }
    }
    return $left
}

set anchors {}
foreach key [lsort -dictionary [dict keys $boxes]] {
    set members [dict get $boxes $key]
    if {[llength $members] >= $spare_box_points} {
        lappend anchors [centre $members]
    }
}
set grid_anchors [llength $anchors]

set uncovered [lsort -integer -index 0 [outside $points $anchors $reach]]
while {[llength $uncovered]} {
    lassign [lindex $uncovered 0] x y
    set near {}
    foreach point $uncovered {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
            lappend near $point
        }
    }
    set anchor [centre $near]
    if {![within [lindex $uncovered 0] [list $anchor] $reach]} {
        set anchor [list $x $y]
    }
    lappend anchors $anchor
    set uncovered [outside $uncovered [list $anchor] $reach]
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
# Cells of a cluster are put in a row pair around the anchor, and detailed
# placement legalizes them with the rest. Gates take their inputs from the
# TIELO, except the OR-type gates, whose inputs take the TIEHI so that their
# outputs also rest low.
set clock_net [[$block findBTerm $clock_port] getNet]
set row_height [expr {int($row_height_um * $dbu)}]
set site_width [expr {int($site_width_um * $dbu)}]
set high_inputs {NOR2x1 OAI22x1}
set spare_count 0

set index 0
foreach anchor $anchors {
    lassign $anchor anchor_x anchor_y
    set prefix [format "spare_%02d" $index]
    set masters {}
    foreach {master count} $spare_cluster_cells {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend masters $master
        }
    }
    lappend masters $spare_tie_high $spare_tie_low

    # Positions
    set width 0
    foreach master $masters {
        incr width [[$db findMaster $master] getWidth]
    }
    set half [expr {($width / 2 + $site_width - 1) / $site_width * $site_width}]
    set x [expr {$anchor_x - $half / 2}]
    set y [expr {($anchor_y - [$core yMin]) / $row_height * $row_height + [$core yMin]}]
    set x [expr {max([$core xMin], min([$core xMax] - $half, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2 * $row_height, $y))}]
    set start_x $x

    set kinds [dict create]
    set insts {}
    foreach master $masters {
        set kind [string tolower [lindex [split [regsub {_ASAP7.*} $master {}] x] 0]]
        if {$kind eq "sdfh"} {
            set kind flop
        }
        set copy [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        dict set kinds $kind [expr {$copy + 1}]
        set name [expr {$kind in {flop tiehi tielo} ? "${prefix}_$kind" : "${prefix}_${kind}_$copy"}]
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend insts $inst
        incr x [[$inst getMaster] getWidth]
        if {$x - $start_x >= $half} {
            set x $start_x
            incr y $row_height
        }
        incr spare_count
    }

    # Ties
    set tie_high [$block findInst ${prefix}_tiehi]
    set tie_low  [$block findInst ${prefix}_tielo]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    set low_net  [odb::dbNet_create $block ${prefix}_low]
    [$tie_high findITerm H] connect $high_net
    [$tie_low findITerm L] connect $low_net

    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {$inst eq $tie_high || $inst eq $tie_low} {
            $inst setDoNotTouch 1
            continue
        }
        if {[string match SDFH* $master]} {
            [$inst findITerm D] connect $low_net
            [$inst findITerm CLK] connect $clock_net
            continue
        }
        set tie $low_net
        if {[regsub {_ASAP7.*} $master {}] in $high_inputs} {
            set tie $high_net
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie
            }
        }
        $inst setDoNotTouch 1
    }
    $high_net setDoNotTouch 1
    $low_net setDoNotTouch 1
    incr index
}
global_connect

set fraction [expr {100.0 * $spare_count / ($cells + $spare_count)}]
puts [format "spare_cells: %d clusters (%d on the grid), %d cells, %.2f%% of the logic cells" \
          [llength $anchors] $grid_anchors $spare_count $fraction]
