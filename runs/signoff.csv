name,figure,value
dmr_plane,bench_latency_cycles,14
dmr_plane,bench_line_cycles,1280
dmr_plane,bench_off_latency_cycles,14
dmr_plane,cell_area_um2,624371
dmr_plane,clock_fill_delay_ps,5
dmr_plane,clock_power_share_pct,27.7032
dmr_plane,core_area_um2,1.38102e+06
dmr_plane,die_area_um2,1.40509e+06
dmr_plane,excepted_endpoints,8
dmr_plane,exceptions,6
dmr_plane,fill_grounded_hold_ns,0.124
dmr_plane,fill_grounded_setup_ns,0.435
dmr_plane,hold_slack_ns,0.123742
dmr_plane,max_delays_ns,6
dmr_plane,period_ns,6.45
dmr_plane,power_mw,32.2367
dmr_plane,setup_slack_ns,0.462176
dmr_plane,synth_cells,27687
dmr_plane,timed_endpoints,29418
dmr_plane,wire_length_um,1.99568e+06
dmr_plane-eco,bench_latency_cycles,14
dmr_plane-eco,bench_line_cycles,1280
dmr_plane-eco,bench_off_latency_cycles,14
dmr_plane-eco,cell_area_um2,616751
dmr_plane-eco,clock_fill_delay_ps,28
dmr_plane-eco,clock_power_share_pct,22.7682
dmr_plane-eco,core_area_um2,1.38102e+06
dmr_plane-eco,die_area_um2,1.40509e+06
dmr_plane-eco,excepted_endpoints,8
dmr_plane-eco,exceptions,6
dmr_plane-eco,fill_grounded_hold_ns,0.12
dmr_plane-eco,fill_grounded_setup_ns,0.396
dmr_plane-eco,hold_slack_ns,0.114798
dmr_plane-eco,max_delays_ns,6
dmr_plane-eco,period_ns,6.45
dmr_plane-eco,power_mw,37.9259
dmr_plane-eco,setup_slack_ns,0.429245
dmr_plane-eco,synth_cells,29502
dmr_plane-eco,timed_endpoints,28406
dmr_plane-eco,wire_length_um,2.06399e+06
dmr_top,bench_latency_cycles,14
dmr_top,bench_line_cycles,1280
dmr_top,bench_off_latency_cycles,14
dmr_top,cell_area_um2,266544
dmr_top,clock_power_share_pct,4.09624
dmr_top,core_area_um2,6.53289e+06
dmr_top,die_area_um2,6.62227e+06
dmr_top,excepted_endpoints,886
dmr_top,exceptions,14
dmr_top,fill_grounded_hold_ns,0.018
dmr_top,fill_grounded_setup_ns,0.186
dmr_top,hold_buffer_share_pct,0.9
dmr_top,hold_slack_ns,0.019324
dmr_top,max_delays_ns,6
dmr_top,period_ns,6.45
dmr_top,power_mw,157.111
dmr_top,setup_slack_ns,0.19863
dmr_top,synth_cells,8991
dmr_top,tap_spread_fast_ps,2
dmr_top,tap_spread_slow_ps,5
dmr_top,tap_spread_typ_ps,3
dmr_top,timed_endpoints,15692
dmr_top,wire_length_um,1.1978e+06
dmr_top-eco,bench_latency_cycles,14
dmr_top-eco,bench_line_cycles,1280
dmr_top-eco,bench_off_latency_cycles,14
dmr_top-eco,cell_area_um2,265875
dmr_top-eco,clock_power_share_pct,3.61241
dmr_top-eco,core_area_um2,6.53289e+06
dmr_top-eco,die_area_um2,6.62227e+06
dmr_top-eco,excepted_endpoints,814
dmr_top-eco,exceptions,14
dmr_top-eco,fill_grounded_hold_ns,0.015
dmr_top-eco,fill_grounded_setup_ns,0.049
dmr_top-eco,hold_buffer_share_pct,0.76
dmr_top-eco,hold_slack_ns,0.023861
dmr_top-eco,max_delays_ns,6
dmr_top-eco,period_ns,6.45
dmr_top-eco,power_mw,180.047
dmr_top-eco,setup_slack_ns,0.068825
dmr_top-eco,synth_cells,8955
dmr_top-eco,tap_spread_fast_ps,3
dmr_top-eco,tap_spread_slow_ps,3
dmr_top-eco,tap_spread_typ_ps,1
dmr_top-eco,timed_endpoints,15745
dmr_top-eco,wire_length_um,1.19809e+06
