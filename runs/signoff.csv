name,figure,value
bsx_part,bench_cycles_per_prb,157.06
bsx_part,cell_area_um2,8830.62
bsx_part,core_area_um2,34857.7
bsx_part,die_area_um2,35690
bsx_part,excepted_endpoints,16
bsx_part,exceptions,12
bsx_part,hold_slack_ns,0.007609
bsx_part,multicycles,11
bsx_part,period_ns,0.7407
bsx_part,power_mw,148.654
bsx_part,setup_slack_ns,0.004634
bsx_part,synth_cells,55844
bsx_part,timed_endpoints,75256
bsx_part,wire_length_um,352571
