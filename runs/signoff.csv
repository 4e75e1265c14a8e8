name,figure,value
link_partition,bench_line_start_cycles,6
link_partition,bench_payload_cycles,450
link_partition,cell_area_um2,192671
link_partition,core_area_um2,263190
link_partition,die_area_um2,288896
link_partition,excepted_endpoints,24
link_partition,exceptions,8
link_partition,hold_slack_ns,0.112033
link_partition,max_delays_ns,4
link_partition,period_ns,7.843
link_partition,power_mw,10.4168
link_partition,setup_slack_ns,2.647
link_partition,synth_cells,6942
link_partition,timed_endpoints,18897
link_partition,wire_length_um,422385
