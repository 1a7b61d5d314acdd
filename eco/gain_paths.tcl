# Worst setup and hold paths of the gain stage's last registers

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(GAIN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

# Report each group of endpoints at the slow corner for setup and the fast one for hold
set groups {
  gain     {u_gain.gain_product*}
  floor    {u_gain.floor_*}
  multiply {u_gain.re_product* u_gain.im_product*}
  round    {u_gain.out_*}
}
set out [open $::env(GAIN_REPORT) w]
foreach {group patterns} $groups {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      lappend pins [get_pins -of_objects $cell -filter "direction == input && name == D"]
    }
  }
  set pins [concat {*}$pins]
  if {![llength $pins]} {
    puts $out [format "%-8s %5d registers" $group 0]
    continue
  }
  set setup [lindex [find_timing_paths -to $pins -path_delay max -corner slow] 0]
  set hold [lindex [find_timing_paths -to $pins -path_delay min -corner fast] 0]
  puts $out [format "%-8s %5d registers  setup %7.1f ps from %s  hold %7.1f ps from %s" $group [llength $pins] \
    [get_property $setup slack] [get_full_name [get_property $setup startpoint]] \
    [get_property $hold slack] [get_full_name [get_property $hold startpoint]]]
}
close $out
puts [exec cat $::env(GAIN_REPORT)]
