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

# Ignore the scan inputs, which only the scan flops' shift inputs read
set_false_path -from [get_ports {scan_in[*]}]
# Ignore the scan outputs, which follow functional registers and are read only while shifting
set_false_path -to [get_ports {scan_out[*]}]
