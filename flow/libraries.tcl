# ==============================================================================
# libraries.tcl : cell and macro timing views at the slow corner
# ==============================================================================

set library_dir [file join $platform_dir lib NLDM]
set macro_masters {fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64}

# ------------------------------------------------------------------------------
# Standard cells
# ------------------------------------------------------------------------------
foreach vt $vt_libraries {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach path [glob -nocomplain [file join $library_dir asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] {
            read_liberty $path
        }
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The macros have typical views only, so their delays are derated for the
# slow corner.
foreach master $macro_masters {
    read_liberty [file join $library_dir $master.lib]
}
