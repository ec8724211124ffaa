# ==============================================================================
# macro_paths.tcl : setup and hold at every macro's pins
# ==============================================================================
# Reports the paths into and out of each of the 15 macros in one mode. The
# collars' registered bist_mode flop (own) is held at MACRO_OWN, so the
# functional paths through the collar muxes are reported apart from the BIST
# paths. Fails when any slack is negative.

set previous_stage   $::env(MACRO_STAGE)
set stage_parasitics $::env(MACRO_PARASITICS)
set own_value        $::env(MACRO_OWN)
source [file join [file dirname [info script]] .. flow open_corners.tcl]
set_propagated_clock [all_clocks]

if {[info exists ::env(MACRO_CASE)] && $::env(MACRO_CASE) ne ""} {
    source $::env(MACRO_CASE)
}

# ------------------------------------------------------------------------------
# Collar ownership
# ------------------------------------------------------------------------------
# The scan flops have an inverted output only, so QN carries the complement.
set own_pins [get_pins -quiet -hierarchical {*.own$_DFF_P_/QN}]
if {[llength $own_pins] != 15} {
    error "macro_paths: found [llength $own_pins] collar ownership flops, expected 15"
}
set_case_analysis [expr {1 - $own_value}] $own_pins

# ------------------------------------------------------------------------------
# Slack at the pins
# ------------------------------------------------------------------------------
proc worst {kind direction pins} {
    if {[llength $pins] == 0} {
        return "none"
    }
    if {$direction eq "to"} {
        set paths [find_timing_paths -to $pins -path_delay $kind -group_path_count 1]
    } else {
        set paths [find_timing_paths -from $pins -path_delay $kind -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        return "none"
    }
    format %.1f [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}

set failed 0
puts [format "%-18s %-20s %10s %10s %10s %10s" macro master "in setup" "in hold" "out setup" "out hold"]
foreach inst [lsort [lmap i [[ord::get_db_block] getInsts] { expr {[[$i getMaster] isBlock] ? [$i getName] : [continue]} }]] {
    set cell    [get_cells $inst]
    set master  [get_property $cell ref_name]
    set inputs  [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 0"]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set row [list [worst max to $inputs] [worst min to $inputs] [worst max from $outputs] [worst min from $outputs]]
    puts [format "%-18s %-20s %10s %10s %10s %10s" $inst $master {*}$row]
    foreach value $row {
        if {$value ne "none" && $value < 0} {
            set failed 1
        }
    }
}

if {$failed} {
    error "macro_paths: a macro path misses its target"
}
puts "macro_paths: every macro path meets its target"
