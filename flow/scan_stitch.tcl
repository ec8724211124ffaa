# ==============================================================================
# scan_stitch.tcl : scan chains by location and the scan_en tree
# ==============================================================================

set previous_stage 4_global_place
source [file join [file dirname [info script]] open_stage.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set scan_masters [lsort -unique [dict values $scan_flop_swap]]

# ------------------------------------------------------------------------------
# Stretches
# ------------------------------------------------------------------------------
if {$scan_stitch_legalized} {
    detailed_placement
}

# Flops are sorted west to east and cut into stretches of equal count, so a
# stretch boundary falls wherever the flop count says, not at a fixed width.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y [$inst getName]]
    }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "scan_stitch: $flop_count scan flops for $scan_chains chains"
}

# Within a stretch the chain runs in bands of rows, east and west in turn.
set band_um 5.4
set band [expr {int($band_um * $dbu)}]
set chains {}
set west_edges {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set keyed {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop x y name
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $name]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    lappend chains [lmap flop $ordered {lindex $flop 2}]
    lappend west_edges [lindex $flops $first 0]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# SDFH has QN only, so every stage inverts: QN of one flop drives SI of the
# next. Each chain reaches scan_out through an AND with test_mode, so that the
# output stays low and known in functional mode, as the RTL ties it. The tie
# and buffers that held scan_out low are removed.
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc remove_dead_drivers {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
            break
        }
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    return $removed
}

set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [$db findMaster $scan_out_gate]
set cells_removed 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set names [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "${name}_scan_qn"]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} {
        incr cells_removed [remove_dead_drivers $old_net]
    }
    set out_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    $scan_out connect $out_net
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $out_net
    lassign [[$block findInst [lindex $names end]] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

set lengths [lmap names $chains {llength $names}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "scan_stitch: $flop_count flops in $scan_chains chains of $shortest to $longest, $cells_removed tie and buffer cells removed"
if {$longest > $shortest * (1.0 + $scan_length_spread)} {
    error "scan_stitch: chain lengths $shortest to $longest differ by more than $scan_length_spread"
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Names are written as the netlist has them, without the escapes of the
# database. Every stage inverts, since QN drives the next SI.
set order_file [open [file join $results_dir scan_chains.txt] w]
puts $order_file "# chain position instance, from scan_in to scan_out"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set position 0
    foreach name [lindex $chains $chain] {
        puts $order_file "$chain $position [string map {\\ {}} $name]"
        incr position
    }
}
close $order_file

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------
# The enable fans out to every scan flop and clock gate. Leaf buffers take runs
# of neighbours along each chain, buffers above them are added in each stretch
# until one is left, and the port drives these.
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster $scan_enable_buffer]
set buffer_count 0

proc drive_from_buffer {sinks input_net name} {
    global block buffer_master dbu
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        $sink connect $net
    }
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    return [$buffer findITerm A]
}

set gate_sinks {}
foreach iterm [$scan_enable getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_sinks $iterm
    }
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set sinks [lmap name [lindex $chains $chain] {[$block findInst $name] findITerm SE}]
    set west  [lindex $west_edges $chain]
    set east  [expr {$chain + 1 < $scan_chains ? [lindex $west_edges [expr {$chain + 1}]] : 1 << 30}]
    foreach iterm $gate_sinks {
        set x [lindex [[$iterm getInst] getLocation] 0]
        if {$x >= $west && $x < $east} {
            lappend sinks $iterm
        }
    }
    if {$chain == 0} {
        foreach iterm $gate_sinks {
            if {[lindex [[$iterm getInst] getLocation] 0] < $west} {
                lappend sinks $iterm
            }
        }
    }

    set level 0
    while {[llength $sinks] > 1} {
        set drivers {}
        for {set first 0} {$first < [llength $sinks]} {incr first $scan_enable_fanout} {
            set group [lrange $sinks $first [expr {$first + $scan_enable_fanout - 1}]]
            lappend drivers [drive_from_buffer $group $scan_enable "scan_en_${chain}_${level}_[llength $drivers]"]
            incr buffer_count
        }
        set sinks $drivers
        incr level
    }
}
puts "scan_stitch: scan_en tree of $buffer_count buffers"

global_connect
estimate_parasitics -placement
report_design_area

write_db  [file join $results_dir 5_scan_stitch.odb]
write_def [file join $results_dir 5_scan_stitch.def]
