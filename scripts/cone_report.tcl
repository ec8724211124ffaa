# ==============================================================================
# cone_report.tcl : setup slack by cone and interface group
# ==============================================================================

# Wires of each stage: placement estimates before and after the tree, global
# routes, and extraction of the routed block (ccpe, in the final folder)
set previous_stage $::env(CONE_STAGE)
switch -glob $previous_stage {
    *detail_place { set stage_parasitics placement; set ::clock_tree_built 0 }
    *clock_tree   { set stage_parasitics placement }
    *global_route { set stage_parasitics global_routing }
    default       { set stage_parasitics extracted }
}
source [file join [file dirname [info script]] .. flow open_corners.tcl]

set period [get_property [get_clocks clk] period]

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
# Each row is the worst setup path of its cone at the slow corner, with the
# pin where it ends or starts.
proc worst_path {direction pins} {
    if {[llength $pins] == 0} {
        error "cone_report: a cone has no pins"
    }
    set paths [find_timing_paths -$direction $pins -path_delay max -group_path_count 1 -scenes slow]
    if {[llength $paths] == 0} {
        error "cone_report: no path $direction [get_full_name [lindex $pins 0]]"
    }
    set path [lindex $paths 0]
    if {$direction eq "to"} {
        set pin [get_full_name [get_property $path endpoint]]
    } else {
        set pin [get_full_name [get_property $path startpoint]]
    }
    list [expr {[get_property $path slack] * 1.0}] $pin
}

proc row {label direction pins} {
    lassign [worst_path $direction $pins] slack pin
    puts [format "cone  %-34s %8.1f  %s" $label $slack $pin]
}

# ------------------------------------------------------------------------------
# Register paths
# ------------------------------------------------------------------------------
set flops [get_cells -filter "ref_name =~ SDFH*"]
set flop_clocks [get_pins -of_objects $flops -filter "lib_pin_name == CLK"]
set flop_data   [get_pins -of_objects $flops -filter "direction == input && is_clock == 0"]
set gate_enable [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]

puts [format "cone  %-34s %8s  %s" "cone" "slack ps" "end or start"]
set paths [find_timing_paths -from $flop_clocks -to [concat $flop_data $gate_enable] -path_delay max \
               -group_path_count 1 -scenes slow]
puts [format "cone  %-34s %8.1f  %s" "register to register" [get_property [lindex $paths 0] slack] \
          [get_full_name [get_property [lindex $paths 0] endpoint]]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
foreach inst [lsort $macros] {
    set cell [get_cells $inst]
    row "[string map {.u_macro {}} $inst] inputs" to \
        [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
    row "[string map {.u_macro {}} $inst] outputs" from \
        [get_pins -of_objects $cell -filter "direction == output"]
}

# ------------------------------------------------------------------------------
# Transaction table and receive unit
# ------------------------------------------------------------------------------
# The cones that grow with the transaction count (allocation search, key
# matches, ack and close decode) and the receive unit's release of a refused
# header row into the row pool
proc flop_pins {pattern kind} {
    set cells [get_cells -quiet -filter "ref_name =~ SDFH*" $pattern]
    if {$kind eq "clock"} {
        return [get_pins -quiet -of_objects $cells -filter "lib_pin_name == CLK"]
    }
    return [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"]
}

foreach {label direction pattern kind} {
        "txn allocation bitmap"      from u_txn.used*          clock
        "txn keys"                   from u_txn.g_entry*.key*  clock
        "txn opened and used"        to   u_txn.opened*        data
        "txn used"                   to   u_txn.used*          data
        "txn ack counts"             to   u_txn.count*         data
        "txn armed"                  to   u_txn.armed*         data
        "txn done queue"             to   u_txn.done_slots*    data
        "engine match result"        to   u_regs.match_*       data
        "row pool free bitmap"       to   u_regs.u_pool.free*  data
        "row pool from bitmap"       from u_regs.u_pool.free*  clock
        "receive unit registers"     to   u_ni_rx.*            data} {
    row $label $direction [flop_pins $pattern $kind]
}

# ------------------------------------------------------------------------------
# Interface groups
# ------------------------------------------------------------------------------
# The time inside the block is the period less the outside delay and the setup
# uncertainty, and a path uses that time less its slack.
set uncertainty 35.0
foreach {label outside ports direction} [list \
        "router inputs"             530.0 [get_ports -filter "direction == input"  net_*] from \
        "router outputs"            530.0 [get_ports -filter "direction == output" net_*] to \
        "memory controller inputs"  470.0 [get_ports -filter "direction == input"  mem_*] from \
        "memory controller outputs" 470.0 [get_ports -filter "direction == output" mem_*] to \
        "west inputs"               600.0 [get_ports {rst_n test_mode scan_en scan_in* bist_mode}] from \
        "west outputs"              600.0 [get_ports {scan_out* bist_done bist_fail}] to] {
    lassign [worst_path $direction $ports] slack pin
    set inside [expr {$period - $outside - $uncertainty}]
    puts [format "group %-34s %8.1f  inside %.0f ps, used %.1f ps, %s" $label $slack $inside \
              [expr {$inside - $slack}] $pin]
}
