name,figure,value
echo_partition,bench_cycles,29909
echo_partition,bench_dac_msps,230.02
echo_partition,bench_steady_end_ns,125388
echo_partition,bench_steady_start_ns,70591.7
echo_partition,cell_area_um2,366079
echo_partition,core_area_um2,1.11043e+06
echo_partition,die_area_um2,1.1616e+06
echo_partition,excepted_endpoints,0
echo_partition,exceptions,11
echo_partition,hold_slack_ns,0.062805
echo_partition,period_ns,8.695
echo_partition,power_mw,16.5111
echo_partition,setup_slack_ns,0.617402
echo_partition,synth_cells,18726
echo_partition,timed_endpoints,23871
echo_partition,wire_length_um,1.41563e+06
sefton_erg,bench_cycles,29909
sefton_erg,bench_dac_msps,230.02
sefton_erg,bench_steady_end_ns,125388
sefton_erg,bench_steady_start_ns,70591.7
sefton_erg,cell_area_um2,558115
sefton_erg,core_area_um2,7.28106e+06
sefton_erg,die_area_um2,7.406e+06
sefton_erg,excepted_endpoints,468
sefton_erg,exceptions,13
sefton_erg,hold_slack_ns,0.10936
sefton_erg,max_delays_ns,8
sefton_erg,period_ns,8.695
sefton_erg,power_mw,103.776
sefton_erg,setup_slack_ns,0.2097
sefton_erg,synth_cells,21790
sefton_erg,timed_endpoints,38556
sefton_erg,wire_length_um,5.3439e+06
