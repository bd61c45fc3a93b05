# Echo partition boundary

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Load the outputs
set_load 0.015 [all_outputs]

# Drive the inputs, clock included
if {![info exists no_driver] || !$no_driver} {
    set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Time the broadcast, position, step, register and BIST inputs
set inputs [get_ports {code_valid code_first code_data[*] trk_valid trk_locked trk_pos0[*] trk_pos1[*] trk_rho0[*] trk_rho1[*] seq_fetch seq_apply seq_step[*] reg_wr reg_rd reg_addr[*] reg_wdata[*] bist_start}]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min $input_hold $inputs

# Time the reset, which leaves the longer share for its tree inside
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min $input_hold [get_ports rst_n]

# Time the test controls
set test_inputs [get_ports {test_mode scan_en scan_in[*] wrp_mode[*]}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min $input_hold $test_inputs

# Time the echo sums, read-back and BIST status
set outputs [get_ports {echo_valid echo_i0[*] echo_q0[*] echo_i1[*] echo_q1[*] reg_rdata[*] reg_rvalid bist_done bist_fail[*]}]
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Time the scan outputs
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
