# Repair and legal placement, with the slow corner's report

# Repair slew, load and fan-out, scan_en's tree among them, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
save_stage 3_3_place

# Report the slow corner, each path group on its own
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format end -digits 1 -corner slow
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -corner slow \
  > $results_dir/3_3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/3_3_place_electrical.rpt
report_design_area
