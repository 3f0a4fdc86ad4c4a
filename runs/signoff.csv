name,figure,value
dmr_plane,bench_latency_cycles,13
dmr_plane,bench_line_cycles,897
dmr_plane,cell_area_um2,919600
dmr_plane,core_area_um2,1.83993e+06
dmr_plane,die_area_um2,1.86329e+06
dmr_plane,excepted_endpoints,8
dmr_plane,exceptions,6
dmr_plane,hold_slack_ns,0.128517
dmr_plane,max_delays_ns,6
dmr_plane,period_ns,6.45
dmr_plane,power_mw,57.9522
dmr_plane,setup_slack_ns,0.170836
dmr_plane,synth_cells,47921
dmr_plane,timed_endpoints,38130
dmr_plane,wire_length_um,2.97192e+06
dmr_top,bench_latency_cycles,13
dmr_top,bench_line_cycles,897
dmr_top,cell_area_um2,284311
dmr_top,core_area_um2,8.44089e+06
dmr_top,die_area_um2,8.54799e+06
dmr_top,excepted_endpoints,806
dmr_top,exceptions,14
dmr_top,hold_slack_ns,0.08429
dmr_top,max_delays_ns,6
dmr_top,period_ns,6.45
dmr_top,power_mw,262.757
dmr_top,setup_slack_ns,0.105651
dmr_top,synth_cells,9506
dmr_top,timed_endpoints,16282
dmr_top,wire_length_um,1.51781e+06
