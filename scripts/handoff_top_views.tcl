# Top abstract and timing views

# Write each corner's view in a session of its own. With several corners
# loaded, the fast view would get the slow corner's clock-to-output and hide
# hold misses in the chip.
if {![info exists ::env(FLOW_CORNERS)]} {
  foreach corner {slow typical fast} {
    set ::env(FLOW_CORNERS) $corner
    puts "top views: $corner"
    exec [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr
  }
  exit
}

set ::env(DESIGN) sdn_top
source $::env(FLOW_DIR)/setup.tcl
set corner [lindex $corners 0]
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
file mkdir $out_dir/lib $out_dir/lef $work_dir

read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1

# Read the functional constraints without their driving cells, which the model
# would count into every arc, and without the global derate, which the chip
# applies to the model's arcs itself
set view_sdc $work_dir/sdn_top_views_$corner.sdc
set lines {}
foreach line [split [exec cat $::env(SDC)] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    lappend lines $line
  }
}
set file [open $view_sdc w]
puts $file [join $lines "\n"]
close $file
read_sdc $view_sdc
set_timing_derate -early 1.0
set_timing_derate -late 1.0
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Write the timing view
report_clock_latency -digits 1
write_timing_model -corner $corner -library_name sdn_top_$corner -cell_name sdn_top \
  $out_dir/lib/sdn_top_$corner.lib
puts "top views: wrote $out_dir/lib/sdn_top_$corner.lib"

# Write the abstract once. Keep the shapes within 2 um of the edges, so that
# the chip's router reaches the pins, and close the rest of each layer that the
# top uses. Closing every layer over the block would take M8 and M9 from the chip.
if {$corner eq "slow"} {
  write_abstract_lef -edge_detail 2 $out_dir/lef/sdn_top.lef
  puts "top views: wrote $out_dir/lef/sdn_top.lef"
}
