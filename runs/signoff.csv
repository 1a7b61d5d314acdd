name,figure,value
sdn_plane,bench_cycles,63378
sdn_plane,bench_quads_per_kcycle,1000
sdn_plane,cell_area_um2,5286.1
sdn_plane,core_area_um2,15105.3
sdn_plane,die_area_um2,15641
sdn_plane,excepted_endpoints,312
sdn_plane,exceptions,12
sdn_plane,hold_slack_ns,0.012018
sdn_plane,max_delays_ns,0.909
sdn_plane,period_ns,0.909
sdn_plane,power_mw,39.8761
sdn_plane,setup_slack_ns,0.021503
sdn_plane,synth_cells,31271
sdn_plane,timed_endpoints,24466
sdn_plane,wire_length_um,146688
sdn_top,bench_cycles,63378
sdn_top,bench_quads_per_kcycle,1000
sdn_top,cell_area_um2,1755.1
sdn_top,core_area_um2,91059.4
sdn_top,die_area_um2,92386.3
sdn_top,excepted_endpoints,340
sdn_top,exceptions,16
sdn_top,hold_slack_ns,0.005881
sdn_top,max_delays_ns,0.909
sdn_top,period_ns,0.909
sdn_top,power_mw,163.039
sdn_top,setup_slack_ns,0.060128
sdn_top,synth_cells,7973
sdn_top,timed_endpoints,11869
sdn_top,wire_length_um,90022.3
