name,figure,value
ulsc_tile,bench_cycles,139734
ulsc_tile,bench_mbist_cycles,2566
ulsc_tile,bench_symbol_cycles,59472
ulsc_tile,cell_area_um2,14208.1
ulsc_tile,core_area_um2,51777.5
ulsc_tile,die_area_um2,51823.4
ulsc_tile,excepted_endpoints,0
ulsc_tile,exceptions,9
ulsc_tile,hold_slack_ns,0.00214
ulsc_tile,period_ns,0.8889
ulsc_tile,power_mw,157.934
ulsc_tile,setup_slack_ns,-0.029612
ulsc_tile,synth_cells,101238
ulsc_tile,timed_endpoints,71116
ulsc_tile,wire_length_um,751418
ulsc_top,bench_cycles,139734
ulsc_top,bench_mbist_cycles,2566
ulsc_top,bench_symbol_cycles,59472
ulsc_top,cell_area_um2,3962.2
ulsc_top,core_area_um2,489589
ulsc_top,die_area_um2,489622
ulsc_top,excepted_endpoints,793
ulsc_top,exceptions,17
ulsc_top,hold_slack_ns,0.00547
ulsc_top,max_delays_ns,0.8889
ulsc_top,period_ns,0.8889
ulsc_top,power_mw,23.0703
ulsc_top,setup_slack_ns,-0.011348
ulsc_top,synth_cells,18376
ulsc_top,timed_endpoints,23629
ulsc_top,wire_length_um,614430
