# Top fill, final views and GDS

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] top_common.tcl]

# Start from the routed stage, or from the stage that a speed grade's ECO
# saved after it (FINISH_FROM)
set finish_from 5_2_route
if {[info exists ::env(FINISH_FROM)]} {
  set finish_from $::env(FINISH_FROM)
}
load_clocked_stage $finish_from

# Fill every gap in the rows, with each threshold voltage's own cells beside its neighbours
set fillers {}
foreach tag $vt_tags {
  foreach size {10 6 4 2 1} {
    lappend fillers DECAPx${size}_ASAP7_75t_$tag
  }
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# Check the routing once more with the fill in place
set violations [router_violations $results_dir/6_final_drc.rpt]
puts "router violations: $violations"
if {$violations > 0} {
  error "the filled layout has $violations router violations, see $results_dir/6_final_drc.rpt"
}

# Write the layout before extraction, which drops the router's patches
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v
puts "saved $results_dir/6_final.odb"

# Extract and report both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef $results_dir/6_final.spef
report_partition_clocks
report_clock_skew -corner slow
report_clock_skew -corner fast -hold
report_checks -path_delay max -group_path_count 1 -format end -digits 1 -corner slow
report_checks -path_delay min -group_path_count 1 -format end -digits 1 -corner fast
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -corner slow \
  > $results_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast \
  > $results_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/6_final_electrical.rpt
report_design_area

# Stream the GDS with the standard cells and the four partitions in place
set plane_gds [file join [file dirname $::env(PLANE_LEF)] 6_final.gds]
if {[info exists ::env(PLANE_GDS)]} {
  set plane_gds $::env(PLANE_GDS)
}
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set top_lefs [lsearch -all -inline -not $lef_files *fakeram*]
puts [exec python3 [file join [file dirname [info script]] top_merge.py] \
  --def $results_dir/6_final.def --tech $platform_dir/KLayout/asap7.lyt \
  --lef {*}$top_lefs --cells {*}$cell_gds \
  --block sdn_plane=$plane_gds --out $results_dir/6_final.gds 2>@1]
