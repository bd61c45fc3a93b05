# Sefton-ERG, layout

source [file join [file dirname [info script]] clocks.sdc]

# Hold test mode off, so that the clock muxes pass the functional clocks, and leave scan_en free, so that
# placement and repair also see the shift paths
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] functional.sdc]
