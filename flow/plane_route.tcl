# Partition routing

source [file join [file dirname [info script]] setup.tcl]

# Read the tree with its propagated clocks, so that the port budgets count
# from the registers' mean clock arrival
read_db $results_dir/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Route on M2 to M5, the partition's own layers, with M1 left to the cells.
# Keep a tenth of each layer back: at a quarter, as in placement, a dozen
# edges at the SRAM pin channels overflowed by one track.
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.10

# Route globally and repair on the routes
global_route -congestion_report_file $results_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set_opt_config -close_reachable 1
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Route again after the repair's new cells
global_route -congestion_report_file $results_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_stage 5_1_grt

# Route in detail
detailed_route -output_drc $results_dir/5_2_route_drc.rpt -verbose 1
set violations [finish_route]
puts "router violations: $violations"
save_stage 5_2_route

# Repair on extracted wires, routing each round again
repair_routed_timing -rounds 2 -setup_margin 3 -hold_margin 8
set violations [finish_route]
puts "router violations after repair: $violations"
check_antennas -report_file $results_dir/5_3_antenna.rpt
save_stage 5_3_route

# Report both corners on extracted wires
extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -corner slow \
  > $results_dir/5_3_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast \
  > $results_dir/5_3_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/5_3_route_electrical.rpt
report_design_area
