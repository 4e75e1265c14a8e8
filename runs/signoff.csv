name,figure,value
link_partition,bench_line_start_cycles,6
link_partition,bench_payload_cycles,450
link_partition,bench_window_end_ns,85775.2
link_partition,bench_window_start_ns,82245.4
link_partition,cell_area_um2,196728
link_partition,core_area_um2,263190
link_partition,die_area_um2,288896
link_partition,excepted_endpoints,24
link_partition,exceptions,8
link_partition,hold_slack_ns,0.107985
link_partition,max_delays_ns,4
link_partition,period_ns,7.843
link_partition,power_mw,14.405
link_partition,setup_slack_ns,2.498
link_partition,synth_cells,6935
link_partition,timed_endpoints,18933
link_partition,wire_length_um,433332
panel_tx,bench_line_start_cycles,6
panel_tx,bench_payload_cycles,450
panel_tx,bench_window_end_ns,85775.2
panel_tx,bench_window_start_ns,82245.4
panel_tx,cell_area_um2,610152
panel_tx,core_area_um2,1.60394e+07
panel_tx,die_area_um2,1.6233e+07
panel_tx,excepted_endpoints,17176
panel_tx,exceptions,17
panel_tx,hold_slack_ns,0.050525
panel_tx,max_delays_ns,31.843
panel_tx,period_ns,7.843
panel_tx,power_mw,147.479
panel_tx,setup_slack_ns,0.031708
panel_tx,synth_cells,16189
panel_tx,timed_endpoints,64209
panel_tx,wire_length_um,6.23313e+06
