# Top clock trees and repair

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] top_common.tcl]

load_stage 3_3_place
set_routing_layers -signal M2-M7 -clock M4-M7

# Lift the notch pins clear of the notch and the supply straps
lift_notch_pins

# Buffer the ports that placement left bare
buffer_bare_ports BUFx4_ASAP7_75t_R
detailed_placement

# Build one tree for clk and one for ring_clk. Each partition's clock pin is a
# sink whose view gives the delay of its own tree behind the pin, so the tree
# reaches the four pins early by that much and the top's registers late, and
# the registers at both ends of a partition bus see one clock edge. The skew
# bound keeps the tree from spending skew on timing.
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_cells -root_buf BUFx16f_ASAP7_75t_L -max_skew 20

# Time the ports against the built tree, as the constraints ask
set ::clock_tree_built 1
read_sdc $::env(SDC)
relax_scan_enable
estimate_parasitics -placement
report_partition_clocks

# Repair setup at the slow corner and hold at the fast one. The hold margin
# is for flat timing with the partitions' own wires, which reads hold a few ps
# worse than their views.
set setup_margin 15
set hold_margin 12
if {[info exists ::env(TOP_HOLD_MARGIN)]} {
  set hold_margin $::env(TOP_HOLD_MARGIN)
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose
save_stage 4_1_cts

# Report both corners after the repair
estimate_parasitics -placement
report_partition_clocks
report_clock_skew -corner slow
report_clock_skew -corner fast -hold
report_checks -path_delay max -group_path_count 1 -format end -digits 1 -corner slow
report_checks -path_delay min -group_path_count 1 -format end -digits 1 -corner fast
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -corner slow \
  > $results_dir/4_1_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast \
  > $results_dir/4_1_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/4_1_cts_electrical.rpt
report_design_area
