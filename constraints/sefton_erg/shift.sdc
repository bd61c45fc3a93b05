# Sefton-ERG, scan shift and capture

source [file join [file dirname [info script]] clocks.sdc]

# Hold test mode on, so that every clock root takes tck, and leave scan_en free to time shift and capture
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# Time the scan ports and every functional port on tck
set test [at_mean_arrival tck]
set inputs [get_ports {scan_en scan_in[*] adc_valid adc_i0[*] adc_q0[*] adc_i1[*] adc_q1[*] cfg_tvalid cfg_tdata[*] cfg_tlast sts_tready}]
set_input_delay {*}$test -max 10.0 $inputs
set_input_delay {*}$test -min 0.0 $inputs
set outputs [get_ports {scan_out[*] dac_valid dac_i0[*] dac_q0[*] dac_i1[*] dac_q1[*] cfg_tready sts_tvalid sts_tdata[*] sts_tlast}]
set_output_delay {*}$test -max 10.0 $outputs
set_output_delay {*}$test -min 0.0 $outputs
