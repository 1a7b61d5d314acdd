# Partition abstract and timing views

# Write each corner's view in a session of its own. With several corners
# loaded, the fast view would get the slow corner's clock-to-output and hide
# hold misses at the top.
if {![info exists ::env(FLOW_CORNERS)]} {
  foreach corner {slow typical fast} {
    set ::env(FLOW_CORNERS) $corner
    puts "views: $corner"
    exec [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr
  }
  exit
}

source [file join [file dirname [info script]] setup.tcl]

set stage 6_final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
set corner [lindex $corners 0]
read_db $results_dir/$stage.odb

# Time a stage behind the tree with its propagated clocks
set routed [file exists $results_dir/$stage.spef]
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}

# Read the constraints without their driving cells, which the model would
# count into every arc, and without the global derate, which the top applies
# to the block's arcs itself. The SRAMs' own extra derate stays in the view.
set view_sdc $results_dir/views_$corner.sdc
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
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# Write the timing view, and the abstract with M1 to M5 closed over the block
if {$routed} {
  read_spef $results_dir/$stage.spef
} else {
  estimate_parasitics -placement
}
report_clock_latency -digits 1
write_timing_model -corner $corner -library_name sdn_plane_$corner -cell_name sdn_plane \
  $results_dir/sdn_plane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/sdn_plane.lef
}
