name,figure,value
ulsc_tile,bench_cycles,139364
ulsc_tile,bench_mbist_cycles,2566
ulsc_tile,bench_symbol_cycles,59292
ulsc_tile,cell_area_um2,14701.8
ulsc_tile,core_area_um2,51801.8
ulsc_tile,die_area_um2,51830
ulsc_tile,excepted_endpoints,0
ulsc_tile,exceptions,8
ulsc_tile,hold_slack_ns,-0.018699
ulsc_tile,period_ns,0.8889
ulsc_tile,power_mw,155.525
ulsc_tile,setup_slack_ns,-0.065695
ulsc_tile,synth_cells,100402
ulsc_tile,timed_endpoints,70493
ulsc_tile,wire_length_um,735787
