# ==============================================================================
# floorplan.tcl : outline, macros, channels, taps and pins
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

# ------------------------------------------------------------------------------
# Libraries and netlist
# ------------------------------------------------------------------------------
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach flavour $vt_flavours {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach path $::env(MACRO_LEFS) {
    read_lef $path
}
source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(NETLIST)
link_design ccpe
read_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
puts [format "outline: %.1f um2 of cells and macros at %.2f, %d rows of %d sites, %.3f x %.3f um" \
    [expr {$cell_area_um2 + $macro_area_um2}] $utilization $core_rows $core_sites $core_width_um $core_height_um]
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space 0
source [file join $platform_dir openRoad make_tracks.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_top [expr {double([$core yMax]) / $dbu}]

# ------------------------------------------------------------------------------
# Turned 2048x39 macros
# ------------------------------------------------------------------------------
proc macros_of {master_name} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Turned macros cannot be snapped by the placer, so each is moved to put its
# M4 pin centres on the M5 and M4 tracks, away from the edge it lies on.
proc track_step {layer_name axis} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[[$block getDataBase] getTech] findLayer $layer_name]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

proc on_track_shift {centre track direction} {
    lassign $track offset pitch
    set rest [expr {($centre - $offset) % $pitch}]
    if {$direction > 0} {
        return [expr {($pitch - $rest) % $pitch}]
    }
    if {$direction < 0 || $rest <= $pitch / 2} {
        return [expr {-$rest}]
    }
    return [expr {$pitch - $rest}]
}

set turned [macros_of fakeram7_2048x39]
foreach {pattern edge west_x orientation read_toward} $turned_macros {
    set matches [lsearch -all -inline -glob [lmap inst $turned {$inst getName}] $pattern]
    if {[llength $matches] != 1} {
        error "floorplan: pattern $pattern matches [llength $matches] fakeram7_2048x39 instances"
    }
    set inst [$block findInst [lindex $matches 0]]
    set height [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set y [expr {$edge eq "north" ? $core_top - $height : 0.0}]
    place_at $inst $west_x $y $orientation

    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set dx [on_track_shift [expr {([$box xMin] + [$box xMax]) / 2}] [track_step M5 x] 0]
    set dy [on_track_shift [expr {([$box yMin] + [$box yMax]) / 2}] [track_step M4 y] \
        [expr {$edge eq "north" ? -1 : 1}]]
    $inst setPlacementStatus PLACED
    place_at $inst [expr {$west_x + double($dx) / $dbu}] [expr {$y + double($dy) / $dbu}] $orientation
}

# ------------------------------------------------------------------------------
# Upright macro rows
# ------------------------------------------------------------------------------
# x of the centre of a macro's first signal pin, in database units
proc pin_column {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            set box [$iterm getBBox]
            return [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    error "floorplan: [$inst getName] has no signal pin"
}

# y of the centre of a macro's first signal pin, in database units
proc pin_row {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            set box [$iterm getBBox]
            return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    error "floorplan: [$inst getName] has no signal pin"
}
set m5_track [track_step M5 x]
set m4_track [track_step M4 y]

# Pins of an R0 macro face west and those of an MY macro face east. Every pin
# column goes midway between two M5 tracks. On a track, or 0.008 um off one,
# the access vias came within spacing of the ends of the macro's own M4
# supply stripes, and the router left about 300 violations along the edge.
# Two macros that stand back to back therefore keep a joint of 0.05 to 0.1 um,
# wide enough for the spacing of their M1 to M4 obstructions. The M4 pins go
# on M4 tracks, where they stood on the first outline, so each row moves off
# its edge by up to one pitch.
set joint_um 0.1
set least_joint_um 0.05
foreach {master_name edge west_x east_x style} $upright_rows {
    set insts [macros_of $master_name]
    set count [llength $insts]
    set width  [expr {double([[[lindex $insts 0] getMaster] getWidth]) / $dbu}]
    set height [expr {double([[[lindex $insts 0] getMaster] getHeight]) / $dbu}]
    set pairs  [expr {$count / 2}]
    set spare  [expr {$east_x - $west_x - $count * $width}]
    if {$style eq "back_to_back"} {
        set gap [expr {($spare - $pairs * $joint_um) / ($pairs - 1)}]
        set orientations {R0 MY}
    } else {
        set gap [expr {($spare - ($pairs - 1) * $joint_um) / $pairs}]
        set orientations {MY R0}
    }
    set y [expr {$edge eq "north" ? $core_top - $height : 0.0}]
    set east_end 0.0
    for {set i 0} {$i < $count} {incr i} {
        set pair [expr {$i / 2}]
        set side [expr {$i % 2}]
        set inst [lindex $insts $i]
        if {$style eq "back_to_back" && $side == 1} {
            set x [expr {$east_end + $least_joint_um}]
            set direction 1
        } elseif {$style eq "back_to_back"} {
            set x [expr {$west_x + $pair * (2 * $width + $joint_um + $gap)}]
            set direction 0
        } else {
            set x [expr {$west_x + $pair * (2 * $width + $gap + $joint_um) + $side * ($width + $gap)}]
            set direction 0
        }
        place_at $inst $x $y [lindex $orientations $side]
        set dx [on_track_shift [expr {[pin_column $inst] - [lindex $m5_track 1] / 2}] $m5_track $direction]
        set dy [on_track_shift [pin_row $inst] $m4_track [expr {$edge eq "north" ? -1 : 1}]]
        set x [expr {$x + double($dx) / $dbu}]
        $inst setPlacementStatus PLACED
        place_at $inst $x [expr {$y + double($dy) / $dbu}] [lindex $orientations $side]
        set east_end [expr {$x + $width}]
    }
    puts [format "%s: %d macros, channels %.2f um, %s" $master_name $count $gap $style]
}

# ------------------------------------------------------------------------------
# Register file pin edges
# ------------------------------------------------------------------------------
# The register files leave M4 open for 0.1 um inside their pin edge, and
# their own M4 supply stripes end 0.024 um behind the pins. A pin reached from
# the M5 track inside the edge gets a via pad on those stripe ends, which left
# 42 M4 shorts and spacing faults at u_pbuf3 and u_pbuf4. That track is
# blocked along each pin column, so the pins are reached from outside. Columns
# within the 0.072 um spacing of an M5 strap are left as they are, because no
# wire fits on that track anyway.
set m5_layer     [[[$block getDataBase] getTech] findLayer M5]
set m5_half      [expr {[$m5_layer getWidth] / 2}]
set strap_reach  [expr {int(([lindex $strap_m5 0] / 2 + 0.072) * $dbu) + $m5_half}]
set strap_starts [list 0 [expr {int(([lindex $strap_m5 0] + [lindex $strap_m5 1]) * $dbu)}]]
set strap_pitch  [expr {int([lindex $strap_m5 2] * $dbu)}]
set strap_first  [expr {int([lindex $strap_m5 3] * $dbu)}]
set blocked 0
foreach inst [macros_of fakeregfile_128x64] {
    set box [$inst getBBox]
    set column [pin_column $inst]
    if {2 * $column < [$box xMin] + [$box xMax]} {
        set inner [expr {$column + [lindex $m5_track 1] / 2}]
    } else {
        set inner [expr {$column - [lindex $m5_track 1] / 2}]
    }
    set near_strap 0
    foreach start $strap_starts {
        set offset [expr {($inner - $strap_first - $start) % $strap_pitch}]
        if {min($offset, $strap_pitch - $offset) < $strap_reach} {
            set near_strap 1
        }
    }
    if {$near_strap} continue
    odb::dbObstruction_create $block $m5_layer \
        [expr {$inner - $m5_half}] [$box yMin] [expr {$inner + $m5_half}] [$box yMax]
    incr blocked
}
puts "floorplan: M5 track inside the pin column blocked at $blocked register files"

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "macro %-28s %-20s %-6s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}

# ------------------------------------------------------------------------------
# Halos and closed channels
# ------------------------------------------------------------------------------
# The placer does not see rows that are cut, so every halo and every channel
# under the least width gets a placement blockage as well.
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
set halo [expr {int($macro_halo_um * $dbu)}]
set least [expr {int($min_channel_um * $dbu)}]
set core_right [$core xMax]
set closed 0
foreach inst $macros {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max(0.0, double([$box xMin] - $halo) / $dbu)}] [expr {max(0.0, double([$box yMin] - $halo) / $dbu)}] \
        [expr {min($core_width_um, double([$box xMax] + $halo) / $dbu)}] \
        [expr {min($core_height_um, double([$box yMax] + $halo) / $dbu)}]]

    set west_limit 0
    set east_limit $core_right
    set west_span [list [$box yMin] [$box yMax]]
    set east_span $west_span
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
            continue
        }
        set span [list [expr {max([$box yMin], [$other_box yMin])}] [expr {min([$box yMax], [$other_box yMax])}]]
        if {[$other_box xMax] <= [$box xMin] && [$other_box xMax] >= $west_limit} {
            set west_limit [$other_box xMax]
            set west_span $span
        }
        if {[$other_box xMin] >= [$box xMax] && [$other_box xMin] <= $east_limit} {
            set east_limit [$other_box xMin]
            set east_span $span
        }
    }
    foreach {from to span} [list $west_limit [$box xMin] $west_span [$box xMax] $east_limit $east_span] {
        if {$to - $from > 0 && $to - $from < $least} {
            lassign $span low high
            create_blockage -region [list [expr {double($from) / $dbu}] [expr {double($low) / $dbu}] \
                [expr {double($to) / $dbu}] [expr {double($high) / $dbu}]]
            incr closed
        }
    }
}
puts "floorplan: [llength $macros] macro halos of $macro_halo_um um, $closed channel sides under $min_channel_um um closed"

# ------------------------------------------------------------------------------
# Rows, channels and taps
# ------------------------------------------------------------------------------
# Rows are cut a halo away from every macro, and row pieces narrower than the
# least channel are dropped, since they would get no tap.
tapcell \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -distance       $tap_distance_um \
    -halo_width_x   $macro_halo_um \
    -halo_width_y   $macro_halo_um \
    -row_min_width  $min_channel_um

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set edge_ports [dict create north {} south {} west {}]
set order_file [open $pin_order_file]
foreach line [split [read $order_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line edge port
    set bits [get_ports -quiet "$port\\\[*\\\]"]
    if {[llength $bits] == 0} {
        set bits [get_ports $port]
    }
    set names [lsort -dictionary [lmap bit $bits {get_full_name $bit}]]
    dict lappend edge_ports $edge {*}$names
}
close $order_file

set placed_ports [concat {*}[dict values $edge_ports]]
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed_ports} {
        error "floorplan: port [get_full_name $port] has no place in $pin_order_file"
    }
}

# North and south pins lie on M5 tracks clear of the M5 straps, which run to
# the die edge. A pin on a strap left a short or a spacing fault there.
lassign [track_step M5 x] track_offset track_pitch
set track_offset [expr {double($track_offset) / $dbu}]
set track_pitch  [expr {double($track_pitch) / $dbu}]
lassign $strap_m5 strap_width strap_spacing strap_pitch strap_offset
set strap_clearance 0.1

set core_width [expr {double([$core xMax]) / $dbu}]
foreach edge {north south} {
    lassign [dict get $pin_stretch_um $edge] start end
    set free {}
    for {set x [expr {$track_offset + ceil(($start - $track_offset) / $track_pitch) * $track_pitch}]} \
        {$x <= $end} {set x [expr {$x + $track_pitch}]} {
        set into_pair [expr {fmod($x - $strap_offset + $strap_clearance, $strap_pitch)}]
        if {$into_pair > 2 * $strap_width + $strap_spacing + 2 * $strap_clearance} {
            lappend free $x
        }
    }
    set ports [dict get $edge_ports $edge]
    set step [expr {double([llength $free]) / [llength $ports]}]
    set y [expr {$edge eq "north" ? $core_top : 0.0}]
    set i 0
    foreach port $ports {
        set x [lindex $free [expr {int(($i + 0.5) * $step)}]]
        place_pin -pin_name $port -layer [dict get $pin_layers $edge] -location [list $x $y] -force_to_die_boundary
        incr i
    }
}

set ports [dict get $edge_ports west]
set centre [lsearch -exact $ports clk]
set i 0
foreach port $ports {
    set y [expr {$core_top / 2 + ($i - $centre) * $west_pin_pitch_um}]
    place_pin -pin_name $port -layer [dict get $pin_layers west] -location [list 0.0 $y] -force_to_die_boundary
    incr i
}

# ------------------------------------------------------------------------------
# Reports and results
# ------------------------------------------------------------------------------
report_design_area

write_db  [file join $results_dir 1_floorplan.odb]
write_def [file join $results_dir 1_floorplan.def]
