# Partition ECO: route the edit in detail and repair on extracted wires

source [file join [file dirname [info script]] .. flow setup.tcl]
source $::env(ECO_HOOKS)

read_db $results_dir/7_1_place.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal M2-M5 -clock M2-M5

# Release 1.0's cells stay held and out of repair, as the placement left them
set block [ord::get_db_block]

# Route in detail, from what the take-over and its repair left of the wires
detailed_route -output_drc $results_dir/7_2_route_drc.rpt -verbose 1
set violations [eco_finish_route]
puts "eco: router violations $violations"
save_stage 7_2_route

# Repair on extracted wires, routing each round again
eco_repair_routed -rounds 2 -setup_margin 3 -hold_margin 8
set violations [eco_finish_route]
puts "eco: router violations after repair $violations"
check_antennas -report_file $results_dir/7_3_antenna.rpt

# Let release 1.0's cells go
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  $inst setDoNotTouch 0
}
save_stage 5_3_route

extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -corner slow \
  > $results_dir/7_3_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast \
  > $results_dir/7_3_route_hold.rpt
report_checks -path_delay max -through [get_pins u_gain.floor_*/D] -format full_clock_expanded -digits 1 -corner slow \
  > $results_dir/7_3_floor_setup.rpt
report_checks -path_delay min -through [get_pins u_gain.floor_*/D] -format full_clock_expanded -digits 1 -corner fast \
  > $results_dir/7_3_floor_hold.rpt
