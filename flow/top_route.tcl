# Top routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] top_common.tcl]

load_clocked_stage 4_1_cts

# Route signals on M2 to M7 and clocks on M4 to M7. The partitions' abstracts
# close M1 to M5 over them, so only M6 and M7 cross a partition.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $results_dir/5_1_congestion.rpt -verbose

# Repair on global routes: setup at the slow corner, hold at the fast one
set setup_margin 10
set hold_margin 10
if {[info exists ::env(TOP_HOLD_MARGIN)]} {
  set hold_margin $::env(TOP_HOLD_MARGIN)
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0

# Buffer any port that repair left bare, legalize what repair moved, and
# route those nets again
buffer_bare_ports BUFx4_ASAP7_75t_R
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/5_1_congestion_repaired.rpt
check_placement -verbose
save_stage 5_1_global_route

# Route in detail, and stop on any marker that the router's check still finds
detailed_route -output_drc $results_dir/5_2_route_drc.rpt -verbose 1
set violations [router_violations $results_dir/5_2_route_drc.rpt]
puts "router violations: $violations"
if {$violations > 0} {
  save_stage 5_2_route_failed
  error "routing left $violations violations, see $results_dir/5_2_route_drc.rpt"
}
save_stage 5_2_route

# Report both corners on extracted wires, which reach the timer by SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_2_route.spef
read_spef $results_dir/5_2_route.spef
report_partition_clocks
report_clock_skew -corner slow
report_clock_skew -corner fast -hold
report_checks -path_delay max -group_path_count 1 -format end -digits 1 -corner slow
report_checks -path_delay min -group_path_count 1 -format end -digits 1 -corner fast
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -corner slow \
  > $results_dir/5_2_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast \
  > $results_dir/5_2_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/5_2_route_electrical.rpt
report_design_area
