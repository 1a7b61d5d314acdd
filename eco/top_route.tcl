# Top ECO: route the edit in detail

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow top_common.tcl]
source $::env(ECO_HOOKS)

load_clocked_stage 7_1_place
set block [ord::get_db_block]

detailed_route -output_drc $results_dir/7_2_route_drc.rpt -verbose 1
set violations [eco_finish_route]
puts "eco: router violations $violations"

# Let release 1.0's cells go
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  $inst setDoNotTouch 0
}
save_stage 5_2_route

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_2_route.spef
read_spef $results_dir/5_2_route.spef
report_partition_clocks
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
