# Worst paths into and out of each SRAM

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(ARRIVAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)

# Return the worst slack of the paths that a report_checks option list gives
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set names {}
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  lappend names [get_full_name $cell]
}
foreach sram [lsort $names] {
  set inputs [get_pins -filter "direction == input" $sram/*_in*]
  set outputs [get_pins $sram/rd_out*]
  puts [format "paths %s %s into_setup %s into_hold %s out_setup %s out_hold %s" $::env(ARRIVAL_TAG) $sram \
    [worst -path_delay max -to $inputs] [worst -path_delay min -to $inputs] \
    [worst -path_delay max -from $outputs] [worst -path_delay min -from $outputs]]
}
