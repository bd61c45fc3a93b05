name,figure,value
echo_partition,bench_cycles,16368
echo_partition,bench_dac_msps,230.02
echo_partition,bench_steady_end_ns,125353
echo_partition,bench_steady_start_ns,70556.9
echo_partition,cell_area_um2,371030
echo_partition,core_area_um2,1.11043e+06
echo_partition,die_area_um2,1.1616e+06
echo_partition,excepted_endpoints,0
echo_partition,exceptions,11
echo_partition,hold_slack_ns,0.057838
echo_partition,period_ns,8.695
echo_partition,power_mw,15.8109
echo_partition,setup_slack_ns,0.649563
echo_partition,synth_cells,18695
echo_partition,timed_endpoints,24901
echo_partition,wire_length_um,1.4123e+06
sefton_erg,bench_cycles,16368
sefton_erg,bench_dac_msps,230.02
sefton_erg,bench_steady_end_ns,125353
sefton_erg,bench_steady_start_ns,70556.9
sefton_erg,cell_area_um2,641543
sefton_erg,core_area_um2,7.28106e+06
sefton_erg,die_area_um2,7.406e+06
sefton_erg,excepted_endpoints,468
sefton_erg,exceptions,13
sefton_erg,hold_slack_ns,0.110574
sefton_erg,max_delays_ns,8
sefton_erg,period_ns,8.695
sefton_erg,power_mw,111.186
sefton_erg,setup_slack_ns,0.241687
sefton_erg,synth_cells,30593
sefton_erg,timed_endpoints,40915
sefton_erg,wire_length_um,5.58053e+06
