# Sefton-ERG functional ports

# Time the ADC inputs and DAC outputs on core_clk
set core [at_mean_arrival core_clk]
set adc [get_ports {adc_valid adc_i0[*] adc_q0[*] adc_i1[*] adc_q1[*]}]
set_input_delay {*}$core -max 3.9 $adc
set_input_delay {*}$core -min 0.0 $adc
set dac [get_ports {dac_valid dac_i0[*] dac_q0[*] dac_i1[*] dac_q1[*]}]
set_output_delay {*}$core -max 3.5 $dac
set_output_delay {*}$core -min 0.0 $dac

# Time the configuration and status streams on host_clk
set host [at_mean_arrival host_clk]
set stream_inputs [get_ports {cfg_tvalid cfg_tdata[*] cfg_tlast sts_tready}]
set_input_delay {*}$host -max 8.0 $stream_inputs
set_input_delay {*}$host -min 0.0 $stream_inputs
set stream_outputs [get_ports {cfg_tready sts_tvalid sts_tdata[*] sts_tlast}]
set_output_delay {*}$host -max 8.0 $stream_outputs
set_output_delay {*}$host -min 0.0 $stream_outputs

# Time the scan ports on core_clk as well. Outside shift they carry register values that nobody reads, and a
# budget keeps every port constrained without an exception.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core -max 4.0 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
