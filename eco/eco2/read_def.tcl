# ==============================================================================
# read_def.tcl : database of the spliced DEF
# ==============================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]

# The slow libraries set the units (ps, fF, kOhm) in which the layers'
# resistance and capacitance are given below
source [file join [file dirname [info script]] .. .. flow libraries.tcl]

read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach flavour $vt_flavours {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach path $::env(MACRO_LEFS) {
    read_lef $path
}
read_def [file join $::env(ECO_FINAL_DIR) ccpe.def]

# The layers' resistance and capacitance go into the database as in every
# stage of the flow. Without them the views' extraction guessed them from the
# layer sizes, and the ECO level's clock read 9 ps later than the base's;
# given before the libraries set the units, they read 13 ps earlier.
source [file join $platform_dir setRC.tcl]
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
write_db [file join $::env(ECO_FINAL_DIR) ccpe.odb]

# ------------------------------------------------------------------------------
# Rule check of the whole block
# ------------------------------------------------------------------------------
# The scratch session saw each tapped net without the pins that it left, so
# the router's rules are checked again on the spliced block with its nets
# whole.
set report [file join $::env(REPORTS_DIR) eco_check_drc.rpt]
file delete -force $report
detailed_route -check_only -output_drc $report
if {![file exists $report]} {
    error "eco: the router wrote no report $report"
}
set file [open $report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "router violations on the spliced block: $violations"
if {$violations > 0} {
    error "eco: $violations router violations on the spliced block, see $report"
}
