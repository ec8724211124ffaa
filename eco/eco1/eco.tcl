# ==============================================================================
# eco.tcl : header row return on the routed block
# ==============================================================================

set previous_stage   ccpe
set stage_parasitics extracted
source [file join [file dirname [info script]] .. .. flow open_corners.tcl]

set block      [ord::get_db_block]
set eco_dir    $::env(ECO_FINAL_DIR)
set extraction [list -ext_model_file [file join $platform_dir rcx_patterns.rules]]
file mkdir $eco_dir

# Release nets found by eco/eco1/release_nets.py on the same netlist
source $::env(ECO_NETS)

proc net_of {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in the routed block"
    }
    return $net
}

proc report_far_ends {title} {
    puts "far ends at $title"
    foreach pattern {u_regs.u_pool.own_row* u_regs.u_pool.own_ok* u_regs.u_pool.freed* u_regs.u_pool.free\[*} {
        set pins [get_pins -quiet "$pattern/D"]
        if {[llength $pins] == 0} {
            error "no register matches $pattern"
        }
        set worst {}
        foreach pin $pins {
            set slack [get_property $pin slack_max]
            if {$worst eq {} || $slack < $worst} {
                set worst $slack
            }
        }
        puts [format "  %-30s %4d registers  worst setup %8.1f ps" $pattern [llength $pins] $worst]
    }
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
# Every cell of the routed block is locked, so that only the new cells are
# placed, and the start status is put back at the end.
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
puts "start cells locked: [dict size $start_status]"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_far_ends "start, extracted"

# ------------------------------------------------------------------------------
# Release term
# ------------------------------------------------------------------------------
# Old term: link_fall && header_held, on release_net (one net, proved by its
# truth table). New term: that OR header_held && flit_valid && data_first &&
# !row_ok. data_first is in_packet && packet_count == 0, and in_packet is
# already in header_held, so the packet count's inverted outputs complete it.
set release_net [net_of $release_net_name]
set release_loads {}
foreach iterm [$release_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend release_loads $iterm
    }
}
puts "release net [$release_net getName]: [llength $release_loads] loads"

# Scan flops by name, without the escapes that the database keeps
set registers [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set registers [string map {\\ {}} [$inst getName]] $inst
    }
}

# Inverted output of the one scan flop whose name matches
proc register_output {pattern} {
    set names [lsearch -all -inline -glob [dict keys $::registers] $pattern]
    if {[llength $names] != 1} {
        error "[llength $names] registers match $pattern"
    }
    return [[[dict get $::registers [lindex $names 0]] findITerm QN] getNet]
}

# The new cells take the fastest threshold, because the release feeds the
# engine's row search, the longest path of the pool
set eco_flavour SL
set new_cells {}
set rerouted  [dict create]

# Cell made by name, with each pin on a net object
proc add_cell {name master connections} {
    global new_cells rerouted
    set block [ord::get_db_block]
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $block $lib_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        dict set rerouted [$net getName] 1
    }
    lappend new_cells $name
    return $inst
}

# Output net of a new cell, named after the cell, since a netlist reader
# refuses a net and a cell of one name
proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] ${name}_y]
}

# AND of many nets as a tree of gates of at most five inputs
proc and_tree {prefix nets} {
    set level 0
    while {[llength $nets] > 1} {
        set groups [expr {([llength $nets] + 4) / 5}]
        set size   [expr {[llength $nets] / $groups}]
        set extra  [expr {[llength $nets] % $groups}]
        set outputs {}
        set start 0
        for {set group 0} {$group < $groups} {incr group} {
            set count [expr {$size + ($group < $extra ? 1 : 0)}]
            set inputs [lrange $nets $start [expr {$start + $count - 1}]]
            incr start $count
            set output [new_net ${prefix}_${level}_$group]
            set master [dict get {2 AND2x2 3 AND3x1 4 AND4x1 5 AND5x2} $count]_ASAP7_75t_$::eco_flavour
            set connections {}
            foreach pin {A B C D E} net $inputs {
                if {$net ne ""} {
                    lappend connections $pin $net
                }
            }
            add_cell ${prefix}_${level}_$group $master [concat $connections [list Y $output]]
            lappend outputs $output
        }
        set nets $outputs
        incr level
    }
    return [lindex $nets 0]
}

# ------------------------------------------------------------------------------
# Refusal
# ------------------------------------------------------------------------------
global_route -start_incremental

# The block's own row_ok passes the receive channel select ahead of the
# window reduction, and arrives about 870 ps into the cycle at 850 MHz, too
# late for the release decode and the engine's row search behind it. The
# refusal is built again from the free bitmap: each pool is empty when every
# free register's inverted output is high, and while a packet is held its
# pool is packet_vc. Channel 3 has no pool and is always refused.
set pool_rows {0 {0 39} 1 {40 71} 2 {72 103}}
set pool_empty [dict create]
dict for {pool span} $pool_rows {
    lassign $span first last
    set taken {}
    for {set row $first} {$row <= $last} {incr row} {
        lappend taken [register_output "u_regs.u_pool.free\\\[$row\\\]*"]
    }
    dict set pool_empty $pool [and_tree eco1_pool${pool}_empty $taken]
}

set vc_low_n   [register_output {u_ni_rx.packet_vc\[0\]*}]
set vc_high_n  [register_output {u_ni_rx.packet_vc\[1\]*}]
set vc_low     [new_net eco1_vc_low]
set vc_high    [new_net eco1_vc_high]
set low_pools  [new_net eco1_low_pools]
set high_pools [new_net eco1_high_pools]
set refused    [new_net eco1_refused]
add_cell eco1_vc_low_inv    INVx1_ASAP7_75t_$::eco_flavour  [list A $vc_low_n Y $vc_low]
add_cell eco1_vc_high_inv   INVx1_ASAP7_75t_$::eco_flavour  [list A $vc_high_n Y $vc_high]
add_cell eco1_low_pools     AO22x2_ASAP7_75t_$::eco_flavour [list A1 $vc_low_n A2 [dict get $pool_empty 0] \
                                                     B1 $vc_low   B2 [dict get $pool_empty 1] Y $low_pools]
add_cell eco1_high_pools    OR2x2_ASAP7_75t_$::eco_flavour  [list A $vc_low B [dict get $pool_empty 2] Y $high_pools]
add_cell eco1_refused       AO22x2_ASAP7_75t_$::eco_flavour [list A1 $vc_high_n A2 $low_pools B1 $vc_high B2 $high_pools Y $refused]

# ------------------------------------------------------------------------------
# First data flit and release
# ------------------------------------------------------------------------------
set first_data  [new_net eco1_first_data]
set release_new [new_net eco1_header_release]
add_cell eco1_first_data AND4x1_ASAP7_75t_$::eco_flavour [list \
    A [net_of $header_held_net_name] B [net_of $flit_valid_net_name] \
    C [register_output {u_ni_rx.packet_count\[0\]*}] D [register_output {u_ni_rx.packet_count\[1\]*}] \
    Y $first_data]
add_cell eco1_header_release AO21x2_ASAP7_75t_$::eco_flavour [list A1 $first_data A2 $refused B $release_net Y $release_new]

# The old loads move to the new term
foreach iterm $release_loads {
    $iterm disconnect
    $iterm connect $release_new
}
puts "new cells: [llength $new_cells]"

# ------------------------------------------------------------------------------
# Placement beside the connected cells
# ------------------------------------------------------------------------------
# Each new cell goes to the nearest run of fill cells in one row, wide enough
# for it, from the mean of the pins that it connects. Only that fill is
# removed, and the gaps are filled again after routing.
set fill_pattern {^(FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7}
set row_cells [dict create]
set fill_sites {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
        lappend fill_sites [list [$box xMin] [$box yMin] [$inst getName]]
    }
}
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_orient [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax]]
}

# Fill cells that cover a span of a row, or nothing if another cell is there
proc span_is_fill {cells x_low x_high fill_pattern} {
    set covered {}
    foreach cell $cells {
        lassign $cell low high inst
        if {$high <= $x_low || $low >= $x_high} continue
        if {![regexp $fill_pattern [[$inst getMaster] getName]]} {
            return {}
        }
        lappend covered $inst
    }
    return $covered
}

set removed_fill [dict create]
foreach name $new_cells {
    set inst  [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[$neighbour getName] eq $name || [$neighbour getPlacementStatus] eq "NONE"} continue
            set box [$neighbour getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    set target_x [expr {$sum_x / $count}]
    set target_y [expr {$sum_y / $count}]

    set best {}
    set best_distance {}
    foreach site $fill_sites {
        lassign $site x_low y_low fill_name
        set distance [expr {abs($x_low - $target_x) + abs($y_low - $target_y)}]
        if {$best_distance ne "" && $distance >= $best_distance} continue
        if {[dict exists $removed_fill $fill_name]} continue
        lassign [dict get $row_orient $y_low] orient row_low row_high
        if {$x_low + $width > $row_high} continue
        set covered [span_is_fill [dict get $row_cells $y_low] $x_low [expr {$x_low + $width}] $fill_pattern]
        if {[llength $covered] == 0} continue
        set best [list $x_low $y_low $orient $covered]
        set best_distance $distance
    }
    if {$best eq {}} {
        error "no fill run for $name"
    }
    lassign $best x_low y_low orient covered
    set row [dict get $row_cells $y_low]
    foreach fill $covered {
        set box [$fill getBBox]
        puts [format "removed fill %s (%s) at %.3f %.3f" [$fill getName] [[$fill getMaster] getName] \
                  [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        dict set removed_fill [$fill getName] 1
        set index [lsearch -exact -index 2 $row $fill]
        set row [lreplace $row $index $index]
        odb::dbInst_destroy $fill
    }
    $inst setOrient $orient
    $inst setLocation $x_low $y_low
    $inst setPlacementStatus PLACED
    lappend row [list $x_low [expr {$x_low + $width}] $inst]
    dict set row_cells $y_low $row
    puts [format "placed %s (%s) at %.3f %.3f %s, %.1f um from the mean of its pins" $name \
              [[$inst getMaster] getName] [expr {$x_low / 1000.0}] [expr {$y_low / 1000.0}] $orient \
              [expr {$best_distance / 1000.0}]]
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Global route of the changed nets
# ------------------------------------------------------------------------------
foreach net_name [dict keys $rerouted] {
    set wire [[net_of $net_name] getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
puts "timing before detailed routing (global routes)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_far_ends "global route"
foreach name {eco1_refused eco1_first_data eco1_header_release} {
    puts "through $name"
    report_checks -path_delay max -through [get_pins $name/Y] -format end -digits 1
    report_checks -path_delay min -through [get_pins $name/Y] -format end -digits 1
}
report_checks -path_delay max -through [get_pins eco1_header_release/Y] -digits 1 \
    > [file join $reports_dir eco_global_route_path.rpt]

# ------------------------------------------------------------------------------
# Detailed route, fill and checks
# ------------------------------------------------------------------------------
detailed_route -output_drc [file join $reports_dir eco_route_drc.rpt] -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc [file join $reports_dir eco_check_drc.rpt]

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    } elseif {[regexp $fill_pattern [[$inst getMaster] getName]]} {
        puts [format "added fill %s (%s) at %.3f %.3f" $name [[$inst getMaster] getName] \
                  [expr {[[$inst getBBox] xMin] / 1000.0}] [expr {[[$inst getBBox] yMin] / 1000.0}]]
    }
}
puts "nets rerouted: [lsort [dict keys $rerouted]]"

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db  [file join $eco_dir ccpe.odb]
write_def [file join $eco_dir ccpe.def]
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] [file join $eco_dir ccpe.v]

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------
extract_parasitics {*}$extraction -for_timing
read_sdc $::env(SDC_FILE)
puts "timing after detailed routing (extracted)"
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner [dict keys $timing_corners] {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}
report_far_ends "detailed route, extracted"
foreach name {eco1_refused eco1_first_data eco1_header_release} {
    puts "through $name"
    report_checks -path_delay max -through [get_pins $name/Y] -format end -digits 1
    report_checks -path_delay min -through [get_pins $name/Y] -format end -digits 1
}
report_checks -path_delay max -through [get_pins eco1_header_release/Y] -digits 1 \
    > [file join $reports_dir eco_routed_path.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports_dir eco_electrical.rpt]
