# ============================================================================
# views_timing.tcl : hand-off netlist, SPEF and SDC timed again
# ============================================================================

set views  $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_verilog [file join $views $design.v]
link_design $design
read_spef [file join $views ${design}_$corner.spef]

# Drivers without parasitics must drive nothing, such as the unused carry
# outputs of full adders.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated [lsearch -all -inline -regexp [split $text "\n"] {^ \S+$}]
set loaded 0
foreach line $unannotated {
    set driver [string trim $line]
    set pin [get_pins -quiet $driver]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        puts "unannotated net with loads: [get_full_name $net]"
        incr loaded
    }
}
puts "views timing: [llength $unannotated] drivers without parasitics, $loaded of them with loads"
if {$loaded} {
    error "the SPEF misses nets that have loads"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# With VIEW_PORTS the set_driving_cell lines are left out, as they were when
# the timing model was written, and the slack of every port is listed for the
# model to be compared with.
set sdc_file [file join $views ${design}_$mode.sdc]
if {[info exists ::env(VIEW_PORTS)]} {
    set source [open $sdc_file]
    set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^set_driving_cell }]
    close $source
    eval [join $lines "\n"]
} else {
    read_sdc $sdc_file
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_tns -digits 1
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1
puts [format "views timing: corner %s mode %s setup %.1f ps hold %.1f ps" $corner $mode $setup $hold]

if {![info exists ::env(VIEW_PORTS)]} {
    exit
}

# ----------------------------------------------------------------------------
# Port slack and reference register
# ----------------------------------------------------------------------------
proc port_slack {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} {
        return ""
    }
    format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set table [open $::env(VIEW_PORTS) w]
set reference ""
foreach line $lines {
    if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference]} {
        break
    }
}
set ::reference_pin [get_pins $reference]
with_output_to_variable text {report_arrival -digits 3 $::reference_pin}
if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $reference"
}
puts $table "reference\t$reference\t$early\t$late"

foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set setup [port_slack max -from $port]
        set hold  [port_slack min -from $port]
    } else {
        set setup [port_slack max -to $port]
        set hold  [port_slack min -to $port]
    }
    puts $table "port\t$name\t$setup\t$hold"
}
close $table
