name,figure,value
echo_partition,bench_cycles,16368
echo_partition,bench_dac_msps,230.02
echo_partition,bench_steady_end_ns,125353
echo_partition,bench_steady_start_ns,70556.9
echo_partition,cell_area_um2,370002
echo_partition,core_area_um2,1.11043e+06
echo_partition,die_area_um2,1.1616e+06
echo_partition,excepted_endpoints,0
echo_partition,exceptions,11
echo_partition,hold_slack_ns,0.039351
echo_partition,period_ns,8.695
echo_partition,power_mw,8.22917
echo_partition,setup_slack_ns,0.799885
echo_partition,synth_cells,18779
echo_partition,timed_endpoints,24905
echo_partition,wire_length_um,1.44098e+06
