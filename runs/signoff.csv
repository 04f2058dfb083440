name,figure,value
derby_dmap,bench_cycles,17654
derby_dmap,bench_slot_to_fw_cycles,5
derby_dmap,bench_update_interval_cycles,12
derby_dmap,cell_area_um2,1.17348e+06
derby_dmap,core_area_um2,4.05056e+06
derby_dmap,die_area_um2,4.13931e+06
derby_dmap,excepted_endpoints,352
derby_dmap,exceptions,20
derby_dmap,hold_slack_ns,0.058235
derby_dmap,max_delays_ns,8.695
derby_dmap,period_ns,8.695
derby_dmap,power_mw,86.8192
derby_dmap,setup_slack_ns,0.685111
derby_dmap,synth_cells,46732
derby_dmap,timed_endpoints,43588
derby_dmap,wire_length_um,4.34346e+06
