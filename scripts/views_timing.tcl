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
set sdc_file [file join $views ${design}_${mode}_$corner.sdc]
if {[info exists ::env(VIEW_PORTS)]} {
    set source [open $sdc_file]
    set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^set_driving_cell }]
    close $source
    eval [join $lines "\n"]
} else {
    read_sdc $sdc_file
}

# ----------------------------------------------------------------------------
# Reference register
# ----------------------------------------------------------------------------
# Each corner's SDC must name a register clocked at that corner's mean
# arrival, or the top moves every port budget by the difference. OpenSTA
# has no database to tell it the macros, so its mean counts their clock pins
# too, which moves it by less than the tolerance.
set source [open $sdc_file]
set reference ""
regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} [read $source] -> reference
close $source
if {$reference eq ""} {
    error "$sdc_file names no reference register"
}

# In shift mode OpenSTA passes no rising edge through the kit's clock gates
# while their test enable is high, so a gated reference register has no
# arrival here. The shift file must then name the register of the func file
# of its corner, which is checked against the mean.
if {$mode eq "shift"} {
    set source [open [file join $views ${design}_func_$corner.sdc]]
    set functional ""
    regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} [read $source] -> functional
    close $source
    puts "views timing: corner $corner mode shift reference $reference, func reference $functional"
    if {$reference ne $functional} {
        error "the shift and func constraints at $corner name different reference registers"
    }
} else {
    set reference_tolerance 1.0
    set ::reference_pin [get_pins $reference]
    with_output_to_variable text {report_arrival -digits 3 $::reference_pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $reference"
    }
    source /opt/signoff/sdc.tcl
    set mean [mean_clock_arrival clk]
    set offset [expr {($early + $late) / 2 - $mean}]
    puts [format "views timing: corner %s mode %s reference %s at %.2f ps, %+.2f ps from the mean of %.2f ps" \
        $corner $mode $reference [expr {($early + $late) / 2}] $offset $mean]
    if {abs($offset) > $reference_tolerance} {
        error "the reference register of $sdc_file is more than $reference_tolerance ps from the mean clock arrival at $corner"
    }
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
