# ==============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
read_db [file join $results_dir 2_power_grid.odb]

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------
# The scan flops keep D, CLK and QN, so each flop is rebuilt under its own name
# with the same nets, and SE goes to scan_en. SI stays open until the chains
# are stitched after global placement.
set swap_map [dict create {*}$scan_flop_swap]
set swapped [dict create]
set left_over {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $swap_map $master_name]} {
        if {[string match DFF* $master_name]} {
            lappend left_over "[$inst getName] ($master_name)"
        }
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_master [$db findMaster [dict get $swap_map $master_name]]
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    dict incr swapped $master_name
}

if {[llength $left_over] > 0} {
    error "scan_swap: [llength $left_over] flops have no scan twin, first [lindex $left_over 0]"
}
dict for {master_name count} $swapped {
    puts [format "scan_swap: %6d %s -> %s" $count $master_name [dict get $swap_map $master_name]]
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# Every clock gate must already take scan_en on SE, so that shift clocks all
# flops.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
        error "scan_swap: clock gate [$inst getName] has SE off scan_en"
    }
    incr gates
}
puts "scan_swap: $gates clock gates with SE on scan_en"

global_connect
report_design_area

write_db  [file join $results_dir 3_scan_swap.odb]
write_def [file join $results_dir 3_scan_swap.def]
