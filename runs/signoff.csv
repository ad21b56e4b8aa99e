name,figure,value
bsx_part,bench_cycles_per_prb,157.17
bsx_part,cell_area_um2,8543.18
bsx_part,core_area_um2,34857.7
bsx_part,die_area_um2,35690
bsx_part,excepted_endpoints,16
bsx_part,exceptions,10
bsx_part,hold_slack_ns,7.1e-05
bsx_part,multicycles,11
bsx_part,period_ns,0.7407
bsx_part,power_mw,115.66
bsx_part,setup_slack_ns,0.013808
bsx_part,synth_cells,55969
bsx_part,timed_endpoints,85177
bsx_part,wire_length_um,351575
bsx_top,bench_cycles_per_prb,157.17
bsx_top,cell_area_um2,3957.6
bsx_top,core_area_um2,288068
bsx_top,die_area_um2,290500
bsx_top,excepted_endpoints,4770
bsx_top,exceptions,21
bsx_top,hold_slack_ns,0.004064
bsx_top,max_delays_ns,5.7407
bsx_top,multicycles,11
bsx_top,period_ns,0.7407
bsx_top,power_mw,500.3
bsx_top,setup_slack_ns,0
bsx_top,synth_cells,21013
bsx_top,timed_endpoints,70946
bsx_top,wire_length_um,298213
bsx_top_tap,bench_cycles_per_prb,157.06
bsx_top_tap,cell_area_um2,3868.86
bsx_top_tap,core_area_um2,288068
bsx_top_tap,die_area_um2,290500
bsx_top_tap,excepted_endpoints,6716
bsx_top_tap,exceptions,22
bsx_top_tap,hold_slack_ns,0.001064
bsx_top_tap,max_delays_ns,5.7407
bsx_top_tap,multicycles,11
bsx_top_tap,period_ns,0.7407
bsx_top_tap,power_mw,638.35
bsx_top_tap,setup_slack_ns,0
bsx_top_tap,synth_cells,19640
bsx_top_tap,timed_endpoints,62868
bsx_top_tap,wire_length_um,324828
