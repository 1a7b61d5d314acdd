# Partition finish

source [file join [file dirname [info script]] setup.tcl]

# Start from the routed stage, or from the stage that a speed grade's ECO
# saved after it (FINISH_FROM)
set finish_from 5_3_route
if {[info exists ::env(FINISH_FROM)]} {
  set finish_from $::env(FINISH_FROM)
}
read_db $results_dir/$finish_from.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Fill every gap in the rows with decap and filler cells, of each threshold
# voltage, since a gap takes the implant of the cells beside it
set fill_cells {}
foreach tag $vt_tags {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check wires and antennas once more
set violations [finish_route]
set antennas [check_antennas -report_file $results_dir/6_final_antenna.rpt]
set faults [check_wiring]
puts "router markers: $violations, antenna violations: $antennas, wiring faults: $faults"

# Save the database before extraction, which drops the router's patches
save_stage 6_final
set physical_cells {DECAP* FILLER* TAPCELL*}
write_verilog -remove_cells $physical_cells $results_dir/6_final.v

# Extract once and read the result for each corner on its own
extract_parasitics
write_spef $results_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $results_dir/6_final.spef
}

# Report both corners
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -corner slow \
  > $results_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast \
  > $results_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/6_final_electrical.rpt
report_design_area

# Merge the cell layouts into the GDS. The fakeram SRAMs come as LEF only and
# stay empty cells, black boxes to the checks.
set merge_lefs [lmap lef $lef_files {file normalize $lef}]
exec klayout -zz -rd design=$design -rd def_file=$results_dir/6_final.def \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd lef_files=$merge_lefs \
  -rd gds_files=[lmap tag $vt_tags {file join $platform_dir gds asap7sc7p5t_28_${tag}_220121a.gds}] \
  -rd allow_empty=fakeram.* -rd gds_file=$results_dir/6_final.gds \
  -r [file join [file dirname [info script]] plane_merge.py] >@ stdout 2>@ stderr
