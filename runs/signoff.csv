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
sdn_plane-1200,bench_cycles,63379
sdn_plane-1200,bench_quads_per_kcycle,1000
sdn_plane-1200,cell_area_um2,5278.82
sdn_plane-1200,core_area_um2,15105.3
sdn_plane-1200,die_area_um2,15641
sdn_plane-1200,excepted_endpoints,380
sdn_plane-1200,exceptions,12
sdn_plane-1200,hold_slack_ns,0.011843
sdn_plane-1200,max_delays_ns,0.833
sdn_plane-1200,period_ns,0.833
sdn_plane-1200,power_mw,26.1881
sdn_plane-1200,setup_slack_ns,0.012817
sdn_plane-1200,synth_cells,30100
sdn_plane-1200,timed_endpoints,24766
sdn_plane-1200,wire_length_um,144589
sdn_plane-eco,bench_cycles,63379
sdn_plane-eco,bench_quads_per_kcycle,1000
sdn_plane-eco,cell_area_um2,5341.97
sdn_plane-eco,core_area_um2,15105.3
sdn_plane-eco,die_area_um2,15641
sdn_plane-eco,excepted_endpoints,376
sdn_plane-eco,exceptions,12
sdn_plane-eco,hold_slack_ns,0.009886
sdn_plane-eco,max_delays_ns,0.909
sdn_plane-eco,period_ns,0.909
sdn_plane-eco,power_mw,40.0114
sdn_plane-eco,setup_slack_ns,0.028266
sdn_plane-eco,synth_cells,34853
sdn_plane-eco,timed_endpoints,24752
sdn_plane-eco,wire_length_um,151052
sdn_plane-fix,bench_cycles,63379
sdn_plane-fix,bench_quads_per_kcycle,1000
sdn_plane-fix,cell_area_um2,5367.15
sdn_plane-fix,core_area_um2,15105.3
sdn_plane-fix,die_area_um2,15641
sdn_plane-fix,excepted_endpoints,380
sdn_plane-fix,exceptions,12
sdn_plane-fix,hold_slack_ns,0.011541
sdn_plane-fix,max_delays_ns,0.833
sdn_plane-fix,period_ns,0.833
sdn_plane-fix,power_mw,26.6107
sdn_plane-fix,setup_slack_ns,0.017032
sdn_plane-fix,synth_cells,29946
sdn_plane-fix,timed_endpoints,24766
sdn_plane-fix,wire_length_um,148072
sdn_plane-metal,bench_cycles,63379
sdn_plane-metal,bench_quads_per_kcycle,1000
sdn_plane-metal,cell_area_um2,5367.15
sdn_plane-metal,core_area_um2,15105.3
sdn_plane-metal,die_area_um2,15641
sdn_plane-metal,excepted_endpoints,380
sdn_plane-metal,exceptions,12
sdn_plane-metal,hold_slack_ns,0.011541
sdn_plane-metal,max_delays_ns,0.833
sdn_plane-metal,period_ns,0.833
sdn_plane-metal,power_mw,26.6107
sdn_plane-metal,setup_slack_ns,0.017032
sdn_plane-metal,synth_cells,29946
sdn_plane-metal,timed_endpoints,24766
sdn_plane-metal,wire_length_um,148072
sdn_plane-power,bench_cycles,63379
sdn_plane-power,bench_quads_per_kcycle,1000
sdn_plane-power,cell_area_um2,5343.19
sdn_plane-power,core_area_um2,15105.3
sdn_plane-power,die_area_um2,15641
sdn_plane-power,excepted_endpoints,380
sdn_plane-power,exceptions,12
sdn_plane-power,hold_slack_ns,0.009845
sdn_plane-power,max_delays_ns,0.909
sdn_plane-power,period_ns,0.909
sdn_plane-power,power_mw,25.3032
sdn_plane-power,setup_slack_ns,0.029006
sdn_plane-power,synth_cells,35057
sdn_plane-power,timed_endpoints,24766
sdn_plane-power,wire_length_um,151171
sdn_plane-spare,bench_cycles,63379
sdn_plane-spare,bench_quads_per_kcycle,1000
sdn_plane-spare,cell_area_um2,5367.15
sdn_plane-spare,core_area_um2,15105.3
sdn_plane-spare,die_area_um2,15641
sdn_plane-spare,excepted_endpoints,380
sdn_plane-spare,exceptions,12
sdn_plane-spare,hold_slack_ns,0.011541
sdn_plane-spare,max_delays_ns,0.833
sdn_plane-spare,period_ns,0.833
sdn_plane-spare,power_mw,26.6106
sdn_plane-spare,setup_slack_ns,0.017713
sdn_plane-spare,synth_cells,30085
sdn_plane-spare,timed_endpoints,24766
sdn_plane-spare,wire_length_um,148040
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
sdn_top-1200,bench_cycles,63379
sdn_top-1200,bench_quads_per_kcycle,1000
sdn_top-1200,cell_area_um2,1845.62
sdn_top-1200,core_area_um2,91059.4
sdn_top-1200,die_area_um2,92386.3
sdn_top-1200,excepted_endpoints,340
sdn_top-1200,exceptions,16
sdn_top-1200,hold_slack_ns,0.013744
sdn_top-1200,max_delays_ns,0.833
sdn_top-1200,period_ns,0.833
sdn_top-1200,power_mw,108.635
sdn_top-1200,setup_slack_ns,0.020247
sdn_top-1200,synth_cells,7918
sdn_top-1200,timed_endpoints,11869
sdn_top-1200,wire_length_um,92849.2
sdn_top-eco,bench_cycles,63379
sdn_top-eco,bench_quads_per_kcycle,1000
sdn_top-eco,cell_area_um2,1755.26
sdn_top-eco,core_area_um2,91059.4
sdn_top-eco,die_area_um2,92386.3
sdn_top-eco,excepted_endpoints,340
sdn_top-eco,exceptions,16
sdn_top-eco,hold_slack_ns,0.005884
sdn_top-eco,max_delays_ns,0.909
sdn_top-eco,period_ns,0.909
sdn_top-eco,power_mw,163.639
sdn_top-eco,setup_slack_ns,0.060128
sdn_top-eco,synth_cells,10533
sdn_top-eco,timed_endpoints,11869
sdn_top-eco,wire_length_um,90044.3
sdn_top-fix,bench_cycles,63379
sdn_top-fix,bench_quads_per_kcycle,1000
sdn_top-fix,cell_area_um2,1853.53
sdn_top-fix,core_area_um2,91059.4
sdn_top-fix,die_area_um2,92386.3
sdn_top-fix,excepted_endpoints,340
sdn_top-fix,exceptions,16
sdn_top-fix,hold_slack_ns,0.008654
sdn_top-fix,max_delays_ns,0.833
sdn_top-fix,period_ns,0.833
sdn_top-fix,power_mw,110.563
sdn_top-fix,setup_slack_ns,0.034592
sdn_top-fix,synth_cells,7957
sdn_top-fix,timed_endpoints,11869
sdn_top-fix,wire_length_um,92569.4
sdn_top-metal,bench_cycles,63379
sdn_top-metal,bench_quads_per_kcycle,1000
sdn_top-metal,cell_area_um2,1853.53
sdn_top-metal,core_area_um2,91059.4
sdn_top-metal,die_area_um2,92386.3
sdn_top-metal,excepted_endpoints,340
sdn_top-metal,exceptions,16
sdn_top-metal,hold_slack_ns,0.008654
sdn_top-metal,max_delays_ns,0.833
sdn_top-metal,period_ns,0.833
sdn_top-metal,power_mw,110.563
sdn_top-metal,setup_slack_ns,0.034615
sdn_top-metal,synth_cells,7953
sdn_top-metal,timed_endpoints,11869
sdn_top-metal,wire_length_um,92536.4
sdn_top-power,bench_cycles,63379
sdn_top-power,bench_quads_per_kcycle,1000
sdn_top-power,cell_area_um2,1755.26
sdn_top-power,core_area_um2,91059.4
sdn_top-power,die_area_um2,92386.3
sdn_top-power,excepted_endpoints,340
sdn_top-power,exceptions,16
sdn_top-power,hold_slack_ns,0.005884
sdn_top-power,max_delays_ns,0.909
sdn_top-power,period_ns,0.909
sdn_top-power,power_mw,104.812
sdn_top-power,setup_slack_ns,0.060128
sdn_top-power,synth_cells,10533
sdn_top-power,timed_endpoints,11869
sdn_top-power,wire_length_um,90044.3
sdn_top-spare,bench_cycles,63379
sdn_top-spare,bench_quads_per_kcycle,1000
sdn_top-spare,cell_area_um2,1853.53
sdn_top-spare,core_area_um2,91059.4
sdn_top-spare,die_area_um2,92386.3
sdn_top-spare,excepted_endpoints,340
sdn_top-spare,exceptions,16
sdn_top-spare,hold_slack_ns,0.008592
sdn_top-spare,max_delays_ns,0.833
sdn_top-spare,period_ns,0.833
sdn_top-spare,power_mw,110.562
sdn_top-spare,setup_slack_ns,0.034616
sdn_top-spare,synth_cells,8046
sdn_top-spare,timed_endpoints,11869
sdn_top-spare,wire_length_um,92402.7
