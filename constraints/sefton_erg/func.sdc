# Sefton-ERG, functional mode

source [file join [file dirname [info script]] clocks.sdc]

# Hold the test controls off, so that every clock root takes its own clock
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] functional.sdc]
