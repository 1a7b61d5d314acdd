# Partition ECO: route the gates in detail and check hold on extracted wires

source [file join [file dirname [info script]] .. flow setup.tcl]
source $::env(ECO_HOOKS)

read_db $results_dir/8_1_place.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal M2-M5 -clock M2-M5
set block [ord::get_db_block]

detailed_route -output_drc $results_dir/8_2_route_drc.rpt -verbose 1
set violations [eco_finish_route]
puts "power: router violations $violations"

# Check hold once more on extracted wires, and repair it on the touched nets,
# since hold inside the block reads several ps worse in flat timing
extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
eco_repair_routed -rounds 2 -setup_margin 10 -hold_margin 8
set violations [eco_finish_route]
puts "power: router violations after repair $violations"
check_antennas -report_file $results_dir/8_2_antenna.rpt

# Let release 1.1's cells and nets go
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
save_stage 8_2_route

extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -corner slow \
  > $results_dir/8_2_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast \
  > $results_dir/8_2_route_hold.rpt
report_checks -path_delay max -through [get_pins *u_gate.u_icg/ENA] -group_path_count 7 -format end -digits 1 -corner slow
report_checks -path_delay min -through [get_pins *u_gate.u_icg/ENA] -group_path_count 7 -format end -digits 1 -corner fast
