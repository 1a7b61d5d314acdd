# Clock arrival at the SRAM clock pins

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(ARRIVAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)

# Print the latest and earliest rising arrival at each pin, in ps
set names {}
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  lappend names [get_full_name $cell]
}
foreach inst [lsort $names] {
  set pin [get_pins $inst/clk]
  puts [format "arrival %s %s %.1f %.1f" $::env(ARRIVAL_TAG) $inst \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Print the same for every register's clock pin
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  puts [format "register %s %s %.1f %.1f" $::env(ARRIVAL_TAG) [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
