name,figure,value
dmr_plane,bench_latency_cycles,13
dmr_plane,bench_line_cycles,897
dmr_plane,cell_area_um2,921249
dmr_plane,core_area_um2,1.84226e+06
dmr_plane,die_area_um2,1.87e+06
dmr_plane,excepted_endpoints,8
dmr_plane,exceptions,6
dmr_plane,hold_slack_ns,0.117462
dmr_plane,max_delays_ns,6
dmr_plane,period_ns,6.45
dmr_plane,power_mw,57.5696
dmr_plane,setup_slack_ns,0.315541
dmr_plane,synth_cells,47921
dmr_plane,timed_endpoints,38130
dmr_plane,wire_length_um,3.0332e+06
dmr_top,bench_latency_cycles,13
dmr_top,bench_line_cycles,897
dmr_top,cell_area_um2,281130
dmr_top,core_area_um2,8.59622e+06
dmr_top,die_area_um2,8.6986e+06
dmr_top,excepted_endpoints,806
dmr_top,exceptions,14
dmr_top,hold_slack_ns,0.118401
dmr_top,max_delays_ns,6
dmr_top,period_ns,6.45
dmr_top,power_mw,260.32
dmr_top,setup_slack_ns,0.123474
dmr_top,synth_cells,9522
dmr_top,timed_endpoints,16282
dmr_top,wire_length_um,1.38717e+06
