# ==============================================================================
# power_grid.tcl : M1 to M9 supply grid with macro connections
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
read_db [file join $results_dir 1_floorplan.odb]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -followpins
foreach {layer strap} [list M5 $strap_m5 M8 $strap_m8 M9 $strap_m9] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_v6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_v8

# ------------------------------------------------------------------------------
# Macro connections
# ------------------------------------------------------------------------------
# Upright macros have horizontal M4 supply pins, which the M5 straps cross.
define_pdn_grid -name upright_macros -macro -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo $macro_grid_halo -default
add_pdn_connect -grid upright_macros -layers {M4 M5}

# Turned macros have vertical M4 supply pins, parallel to every vertical strap,
# so they are joined to the horizontal M8 straps by stacked vias.
define_pdn_grid -name turned_macros -macro -voltage_domains CORE \
    -orient {R90 R270 MXR90 MYR90} -halo $macro_grid_halo -default
add_pdn_connect -grid turned_macros -layers {M4 M8} -cut_pitch $cut_pitch_v6

# Macros with M5 straps of their own, which replace the core straps over them
# and join M8 directly. The grid has no halo, because the macros of a pair
# abut and a halo would cut the neighbour's straps and the rails beside the row.
set block    [ord::get_db_block]
set m5_layer [[ord::get_db_tech] findLayer M5]
set keepouts {}
foreach {master strap} $macro_straps_m5 {
    lassign $strap width spacing pitch offset
    define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -halo {0 0 0 0}
    add_pdn_stripe -grid $master -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M8} -cut_pitch $cut_pitch_v6

    # The north pins overlap the top edge of these macros and lie over some
    # of their straps, so an M5 blockage holds the straps back from that edge
    # while the grid is built, and is removed afterwards.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        set bottom [expr {[$box yMax] - int($strap_keepout_um * [$block getDbUnitsPerMicron])}]
        lappend keepouts [odb::dbObstruction_create $block $m5_layer [$box xMin] $bottom [$box xMax] [$box yMax]]
    }
}

pdngen -failed_via_report [file join $reports_dir power_grid_vias.rpt]
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file [file join $reports_dir power_grid_$net.rpt]
}

write_db  [file join $results_dir 2_power_grid.odb]
write_def [file join $results_dir 2_power_grid.def]
