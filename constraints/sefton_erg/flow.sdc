# Sefton-ERG, layout

source [file join [file dirname [info script]] clocks.sdc]

# Hold test mode off, so that the clock muxes pass the functional clocks, and leave scan_en free, so that
# placement and repair also see the shift paths
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] functional.sdc]

# Time scan_en, which the layout leaves free. It is a 25 MHz signal that reaches every flop of the top, so it
# gets most of the core period here to leave room for its buffer tree.
set_input_delay {*}$core -max 2.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# Leave setup from scan_en to the host and TAP registers to shift mode, where tck times it at 25 MHz. Against the
# core clock's mean arrival the crossing bounds of common.sdc left it under 1 ns for its tree into the west strip,
# and repair then strung about 1,200 buffers there, which the last detailed route could not wire.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks {host_clk tck}]
