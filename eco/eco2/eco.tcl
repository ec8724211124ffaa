# ==============================================================================
# eco.tcl : start and drop counter fixes wired from spare cells
# ==============================================================================

set previous_stage   ccpe
set stage_parasitics extracted
source [file join [file dirname [info script]] .. .. flow open_corners.tcl]

set block   [ord::get_db_block]
set eco_dir $::env(ECO_WORK_DIR)
file mkdir $eco_dir

# ------------------------------------------------------------------------------
# Lookups
# ------------------------------------------------------------------------------
proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the routed block"
    }
    return $inst
}

proc net_of {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the routed block"
    }
    return $net
}

proc pin_net {inst_name pin} {
    set iterm [[inst_of $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $inst_name/$pin is not connected"
    }
    return [$iterm getNet]
}

# Register output by the register's name as the netlist gives it
proc register_output {name} {
    set inst [inst_of [string map {[ \\[ ] \\]} $name]]
    return [pin_net [$inst getName] QN]
}

# Flop and inversion count behind a net, through buffers and inverters
proc net_source {net} {
    set inversions 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "eco: net [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list [string map {\\ {}} [$inst getName]] $inversions]
        }
        if {[regexp {^(CK)?INV} $master]} {
            incr inversions
        } elseif {![regexp {^(CK)?BUF} $master]} {
            return [list [$inst getName] $inversions]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc expect_source {label net register inversions} {
    lassign [net_source $net] source count
    if {$source ne $register || $count % 2 != $inversions} {
        error "eco: $label [$net getName] comes from $source through $count inversions, not from $register"
    }
    puts [format "signal %-10s %-14s from %s%s" $label [$net getName] $register [expr {$inversions ? ", inverted" : ""}]]
}

# ------------------------------------------------------------------------------
# Signals of the base
# ------------------------------------------------------------------------------
# Register outputs are QN, so each flop gives its value inverted. Nets that
# a repair buffer split are taken where the logic reads them.
set start_n    [register_output {u_cfg.start$_SDFF_PP0_}]
set stop_n     [register_output {u_cfg.stop$_SDFF_PP0_}]
set fetching_n [register_output {u_pe.u_core.fetching$_DFFE_PP_}]
set ack_n      [register_output {u_txn.ack_dropped$_SDFF_PP0_}]
set reset_cfg_n [register_output {u_reset.unit_rst_n[6]$_DFF_P_}]
set read_n     [pin_net _54614_ A]
set reply_n    [pin_net _54614_ CI]
expect_source read  $read_n  {u_mif_rx.read_dropped$_SDFF_PP0_} 0
expect_source reply $reply_n {u_mif_tx.reply_dropped$_DFF_P_} 0

# The OR of the start with running is the one load of the start register
# besides its scan link, and gives the accepted start inverted.
set start_or   _50396_
set running    [pin_net $start_or A]
if {[[[inst_of $start_or] findITerm B] getNet] ne $start_n} {
    error "eco: $start_or/B is not on the start register"
}

# Clear of the drop counters, inverted: the register write to DROPPED, or reset
set clear_n    [net_of _23013_]

# Next state of the counters' low bits
set acks_d0    [pin_net {u_cfg.acks_dropped\[0\]$_DFFE_PP_} D]
set reads_d0   [pin_net {u_cfg.reads_dropped\[0\]$_DFFE_PP_} D]
set reads_d1   [pin_net {u_cfg.reads_dropped\[1\]$_DFFE_PP_} D]

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------
# Each fix takes the cluster nearest to the registers that it reads and
# writes, and no two fixes share one.
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
        lassign [$inst getLocation] x y
        dict lappend clusters $cluster [list $x $y]
    }
}
set taken {}

proc nearest_cluster {registers} {
    global clusters taken
    set x 0
    set y 0
    foreach name $registers {
        lassign [[inst_of $name] getLocation] register_x register_y
        incr x $register_x
        incr y $register_y
    }
    set x [expr {$x / [llength $registers]}]
    set y [expr {$y / [llength $registers]}]
    set best ""
    dict for {cluster points} $clusters {
        if {$cluster in $taken} continue
        set sum_x 0
        set sum_y 0
        foreach point $points {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        set distance [expr {hypot($sum_x / [llength $points] - $x, $sum_y / [llength $points] - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $cluster $distance]
        }
    }
    lappend taken [lindex $best 0]
    puts [format "cluster %s, %.1f um from %s" [lindex $best 0] [expr {[lindex $best 1] / 1000.0}] [join $registers {, }]]
    return [lindex $best 0]
}

set pend_cluster  [nearest_cluster [list {u_cfg.start$_SDFF_PP0_} {u_cfg.stop$_SDFF_PP0_} \
                                         {u_pe.u_core.fetching$_DFFE_PP_} _50396_]]
set acks_cluster  [nearest_cluster [list {u_cfg.acks_dropped\[0\]$_DFFE_PP_} {u_txn.ack_dropped$_SDFF_PP0_}]]
set reads_cluster [nearest_cluster [list {u_cfg.reads_dropped\[0\]$_DFFE_PP_} {u_cfg.reads_dropped\[1\]$_DFFE_PP_}]]
set pend_flop     ${pend_cluster}_flop

# Reset of the engine, true, from the copy of the engine's reset register
# nearest the cluster
set reset_register [inst_of {u_reset.unit_rst_n\[0\]$_DFF_P_}]
set anchor [[inst_of ${pend_cluster}_ao22_0] getLocation]
set best ""
set frontier [list [list [pin_net [$reset_register getName] QN] 0]]
while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net parity
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(CK)?INV} $master]} {
            set next_parity [expr {1 - $parity}]
        } elseif {[regexp {^(CK)?BUF} $master]} {
            set next_parity $parity
        } else {
            continue
        }
        set next [[$inst findITerm Y] getNet]
        if {$next eq "NULL"} continue
        lappend frontier [list $next $next_parity]
        if {$next_parity == 1} {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $next $distance]
            }
        }
    }
}
if {$best eq ""} {
    error "eco: no true copy of the engine's reset"
}
set reset_pe [lindex $best 0]
puts [format "signal %-10s %-14s from %s, %.1f um from %s" reset_pe [$reset_pe getName] \
          {u_reset.unit_rst_n[0]$_DFF_P_} [expr {[lindex $best 1] / 1000.0}] $pend_cluster]
foreach {label net} [list start_n $start_n stop_n $stop_n fetching_n $fetching_n running $running \
                         ack_n $ack_n reset_cfg_n $reset_cfg_n clear_n $clear_n \
                         acks_d0 $acks_d0 reads_d0 $reads_d0 reads_d1 $reads_d1] {
    puts [format "signal %-10s %s" $label [$net getName]]
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
# Each spare is checked to be unused, its inputs are taken off the ties and
# its output gets a net of its own. A net that loses a pin is routed again
# whole, and a net that only gains pins gets a branch from its nearest pin.
set used      {}
set lost      [dict create]
set gained    [dict create]
set new_nets  [dict create]

proc tie_nets {cluster} {
    return [list [net_of ${cluster}_high] [net_of ${cluster}_low]]
}

proc move_pin {iterm net} {
    global lost gained
    set old [$iterm getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set lost [$old getName] 1
    }
    $iterm connect $net
    dict lappend gained [$net getName] $iterm
}

proc spare {name inputs} {
    global used block new_nets
    set inst [inst_of $name]
    set cluster [join [lrange [split $name _] 0 1] _]
    set ties [tie_nets $cluster]
    $inst setDoNotTouch 0
    foreach net $ties {
        $net setDoNotTouch 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ni $ties && [$iterm getNet] ne "NULL"} {
            error "eco: spare $name is in use already"
        }
    }
    foreach {pin net} $inputs {
        move_pin [$inst findITerm $pin] $net
    }
    lappend used $name
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
        return ""
    }
    if {[$output getNet] ne "NULL"} {
        error "eco: spare $name drives [[$output getNet] getName] already"
    }
    set net [odb::dbNet_create $block eco2_$name]
    $output connect $net
    dict set new_nets [$net getName] 1
    return $net
}

lassign [tie_nets $pend_cluster]  pend_high  pend_low
lassign [tie_nets $acks_cluster]  acks_high  acks_low
lassign [tie_nets $reads_cluster] reads_high reads_low

# Pending start (defect 1): the flop stores it, QN gives it inverted
set pend_n      [pin_net $pend_flop QN]
set start       [spare ${pend_cluster}_inv_0 [list A $start_n]]
set pend        [spare ${pend_cluster}_inv_1 [list A $pend_n]]
set keep_n      [spare ${pend_cluster}_aoi22_0 [list A1 $pend A2 $pend_high B1 $start B2 $fetching_n]]
set stopping_n  [spare ${pend_cluster}_nand2_0 [list A $reset_pe B $stop_n]]
set keep        [spare ${pend_cluster}_nor2_0 [list A $stopping_n B $keep_n]]
set pend_next   [spare ${pend_cluster}_ao22_0 [list A1 $running A2 $keep B1 $pend_low B2 $pend_low]]
set start_new_n [spare ${pend_cluster}_oai22_0 [list A1 $start A2 $pend B1 $start B2 $stop_n]]
move_pin [[inst_of $pend_flop] findITerm D] $pend_next
lappend used $pend_flop
move_pin [[inst_of $start_or] findITerm B] $start_new_n

# Drops in the cycle of a clear (defect 2)
set clear       [spare ${acks_cluster}_nor2_0 [list A $reset_cfg_n B $clear_n]]
set ack         [spare ${acks_cluster}_inv_0 [list A $ack_n]]
set acks_next   [spare ${acks_cluster}_ao22_0 [list A1 $clear A2 $ack B1 $acks_d0 B2 $acks_high]]
move_pin [[inst_of {u_cfg.acks_dropped\[0\]$_DFFE_PP_}] findITerm D] $acks_next

set both        [spare ${reads_cluster}_nor2_0 [list A $read_n B $reply_n]]
set one         [spare ${reads_cluster}_aoi22_0 [list A1 $read_n A2 $reply_n B1 $both B2 $reads_high]]
set reads1_next [spare ${reads_cluster}_ao22_0 [list A1 $clear A2 $both B1 $reads_d1 B2 $reads_high]]
set reads0_hold [spare ${reads_cluster}_oai22_0 [list A1 $reads_d0 A2 $clear B1 $reads_d0 B2 $one]]
set reads0_next [spare ${reads_cluster}_inv_0 [list A $reads0_hold]]
move_pin [[inst_of {u_cfg.reads_dropped\[0\]$_DFFE_PP_}] findITerm D] $reads0_next
move_pin [[inst_of {u_cfg.reads_dropped\[1\]$_DFFE_PP_}] findITerm D] $reads1_next

puts "spares used: [llength $used]"
foreach name $used {
    puts "  $name [[[inst_of $name] getMaster] getName]"
}

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------
set full_nets {}
set tap_lines {}
foreach name [lsort [dict keys $gained]] {
    if {[dict exists $lost $name] || [dict exists $new_nets $name]} continue
    set net [net_of $name]
    set new_pins [dict get $gained $name]
    set x 0
    set y 0
    foreach iterm $new_pins {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $new_pins]}]
    set y [expr {$y / [llength $new_pins]}]
    set anchor ""
    foreach iterm [$net getITerms] {
        if {$iterm in $new_pins} continue
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$anchor eq "" || $distance < [lindex $anchor 1]} {
            set anchor [list $iterm $distance]
        }
    }
    set anchor [lindex $anchor 0]
    set line [list $name [string map {\\ {}} [[$anchor getInst] getName]] [[$anchor getMTerm] getName]]
    foreach iterm $new_pins {
        lappend line [string map {\\ {}} [[$iterm getInst] getName]] [[$iterm getMTerm] getName]
    }
    lappend tap_lines $line
}
foreach name [lsort [concat [dict keys $lost] [dict keys $new_nets]]] {
    lappend full_nets $name
}

# A net routed whole loses its old wiring, which must lie on M1 to M4, so
# that no mask from V4 up changes.
set upper_level [[[[ord::get_db] getTech] findLayer M4] getRoutingLevel]
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach name $full_nets {
    set wire [[net_of $name] getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $upper_level} {
            error "eco: net $name is to be routed again but has wiring on [$layer getName]"
        }
    }
    odb::dbWire_destroy $wire
}

set file [open [file join $eco_dir full_nets.txt] w]
puts $file [join $full_nets \n]
close $file
set file [open [file join $eco_dir tap_nets.txt] w]
puts $file [join [lmap line $tap_lines {join $line " "}] \n]
close $file
set file [open [file join $eco_dir spares_used.txt] w]
puts $file [join $used \n]
close $file
puts "nets routed whole: [llength $full_nets]"
puts "nets tapped: [llength $tap_lines]"
foreach line $tap_lines {
    puts "  tap [lindex $line 0] at [lindex $line 1]/[lindex $line 2]"
}

write_def [file join $eco_dir patched.def]

# ------------------------------------------------------------------------------
# Changed paths before routing
# ------------------------------------------------------------------------------
# Placement estimates for the new wires
source [file join [file dirname [info script]] paths.tcl]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
report_changed_paths "before routing (placement estimates)" [concat [changed_pins $used] [list $start_or/Y]]
