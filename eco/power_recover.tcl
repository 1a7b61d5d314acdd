# Partition ECO: power recovery on cells off the clock network

source [file join [file dirname [info script]] .. flow setup.tcl]
source $::env(ECO_HOOKS)

read_db $results_dir/8_2_route.odb
if {!$::env(POWER_RECOVER)} {
  puts "power: recovery left out, the routed partition passes on unchanged"
  save_stage 5_3_route
  exit
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal M2-M5 -clock M2-M5
set block [ord::get_db_block]

# Keep the clock network, the registers and the macros as they are
set held 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clocked 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked || [$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]
      || [string match ICG* [$master getName]] || [string match clk* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "power: $held cells on the clock network, registers and macros held"
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Give spare setup slack to power. The router reads setup about 19 ps worse
# than sign-off here, so 5 ps keeps the partition well over the 10 ps that
# flat timing needs.
extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_timing -recover_power 100 -skip_vt_swap -skip_cell_moves -setup_margin 5
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
puts "power: [llength $resized] cells resized"

# Route again every net on a resized cell
set nets {}
foreach inst $resized {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "power: [dict size $nets] nets routed again"
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $results_dir/8_3_recover_drc.rpt -verbose 1
set violations [eco_finish_route]
puts "power: router violations $violations"

# Check hold once more, and repair it on the nets routed again
foreach net [$block getNets] {
  if {![dict exists $nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
eco_repair_routed -rounds 2 -setup_margin 0 -hold_margin 8
set violations [eco_finish_route]
puts "power: router violations after repair $violations"
check_antennas -report_file $results_dir/8_3_antenna.rpt

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
save_stage 5_3_route
extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
