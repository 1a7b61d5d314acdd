# Release 1.5: read back the spliced layout, check it, time the changed paths
# and write the database, netlist, parasitics and GDS
#
# Settings: DESIGN, RESULTS_DIR, SDC, and for the top PLANE_LEF, PLANE_LIB_*
# and PLANE_GDS of release 1.5's partition.

source [file join [file dirname [info script]] .. flow setup.tcl]
if {$design eq "sdn_top"} {
  source [file join [file dirname [info script]] .. flow top_common.tcl]
}

foreach lef $lef_files {
  read_lef $lef
}
read_def $results_dir/metal_spliced.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$design eq "sdn_top"} {
  relax_scan_enable
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  set_routing_layers -signal M2-M5 -clock M2-M5
}
source $platform_dir/setRC.tcl

# Check the wiring with the router's own rules
drt::check_drc -output_file $results_dir/6_final_drc.rpt
set violations 0
set file [open $results_dir/6_final_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file
set antennas [check_antennas -report_file $results_dir/6_final_antenna.rpt]
puts "metal: router violations $violations, antenna violations $antennas"
if {$violations > 0 || $antennas > 0} {
  error "metal: the changed layout has $violations router violations and $antennas antenna violations"
}

# Write the layout before extraction
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $results_dir/6_final.v
puts "saved $results_dir/6_final.odb"

# Extract, then time the whole level and the paths through the new nets
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $results_dir/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -corner slow \
  > $results_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast \
  > $results_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/6_final_electrical.rpt

set changed {}
set file [open $results_dir/metal_branches.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] >= 2} {
    lappend changed [lindex $line 1]
  }
}
close $file
file delete $results_dir/metal_paths.rpt
foreach name $changed {
  foreach {delay corner} {max slow min fast} {
    report_checks -path_delay $delay -through [get_nets $name] -corner $corner -format end -digits 1 \
      >> $results_dir/metal_paths.rpt
  }
}
puts [exec cat $results_dir/metal_paths.rpt]

# Stream the GDS
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
if {$design eq "sdn_top"} {
  set top_lefs [lsearch -all -inline -not $lef_files *fakeram*]
  puts [exec python3 [file join [file dirname [info script]] .. flow top_merge.py] \
    --def $results_dir/6_final.def --tech $platform_dir/KLayout/asap7.lyt \
    --lef {*}$top_lefs --cells {*}$cell_gds \
    --block sdn_plane=$::env(PLANE_GDS) --out $results_dir/6_final.gds 2>@1]
} else {
  set merge_lefs [lmap lef $lef_files {file normalize $lef}]
  exec klayout -zz -rd design=$design -rd def_file=$results_dir/6_final.def \
    -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd lef_files=$merge_lefs \
    -rd gds_files=$cell_gds -rd allow_empty=fakeram.* -rd gds_file=$results_dir/6_final.gds \
    -r [file join [file dirname [info script]] .. flow plane_merge.py] >@ stdout 2>@ stderr
}
