# ==============================================================================
# paths.tcl : slack of the paths through the ECO's cells
# ==============================================================================

# Worst setup path at SS and hold path at FF through each pin
proc report_changed_paths {title pins} {
    puts "changed paths $title"
    foreach pin $pins {
        set line [format "  path %-22s" $pin]
        foreach {scene kind label} {slow max setup fast min hold} {
            set paths [find_timing_paths -through [get_pins $pin] -path_delay $kind -scenes $scene]
            if {[llength $paths] == 0} {
                error "eco: no $label path through $pin"
            }
            set path [lindex $paths 0]
            append line [format "  %s %s %7.1f ps to %-34s" $scene $label [get_property $path slack] \
                             [get_full_name [get_property $path endpoint]]]
        }
        puts $line
    }
}

# Output pins of the spares that the ECO wired, and the pins that they drive
proc changed_pins {used} {
    set pins {}
    foreach name $used {
        set inst [[ord::get_db_block] findInst $name]
        foreach pin {Y QN} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend pins $name/$pin
            }
        }
    }
    return $pins
}
