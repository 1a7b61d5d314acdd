# Partition clock tree

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_3_place
set_routing_layers -signal M2-M5 -clock M2-M5

# Buffer every data port, clocks aside, so that the top drives and loads one
# known cell at each pin
buffer_ports -inputs -outputs
detailed_placement

# Estimate clock wires on M5, where the router puts the trunks. The platform's
# value (51 ohm/um) is far above M5's 19 and would size the tree for it.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAM clock pins off the clock net, so that the tree builder puts
# them on no tree of their own. They go back on the register tree below. An
# SRAM behind a clock gate of its own, as in release 1.2's RTL, stays behind
# its gate, which the tree builder balances as a gated branch: the gate gets
# the strength that release 1.2's ECO gave it, since the RTL's smallest gate
# drives the SRAM's clock pin over the slew limit, and moves to the SRAM's
# clock pin, so that it drives a short wire.
set block [ord::get_db_block]
set sram_clock_pins {}
set sram_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
    lassign [$pin getAvgXY] found pin_x pin_y
    $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $gate setPlacementStatus PLACED
    incr sram_gates
    continue
  }
  lappend sram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
if {$sram_gates} {
  detailed_placement
}

puts "took [llength $sram_clock_pins] SRAM clock pins off the tree"

# Build both trees
set clock_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_cells -root_buf BUFx16f_ASAP7_75t_L -max_skew 25

# Follow a clock net up through buffers to the net that feeds them
proc tree_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Give each SRAM a buffer of its own, fed by the net that feeds the nearest
# leaf buffer of the ungated register tree, so that the SRAM is clocked with
# the flops around it
set sram_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set count 0
foreach entry $sram_clock_pins {
  lassign $entry pin root_name
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set flops 0
    foreach load [$net getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops == 0 || [[tree_source $net] getName] ne $root_name} continue
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $pin_x) + abs($inst_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_master clkbuf_sram_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "[[$pin getInst] getName] clock from [$parent getName] by clkbuf_sram_$count, leaf [$best getName] [expr {$best_distance / 1000.0}] um away"
  incr count
}
detailed_placement
global_connect

# Feed an SRAM buffer from further up the tree, a level at a time, while the
# SRAM still comes more than 20 ps after the mean register of its clock
estimate_parasitics -placement
set total 0.0
set registers [all_registers -clock clk -edge_triggered -clock_pins]
foreach register $registers {
  set total [expr {$total + [get_property $register arrival_max_rise]}]
}
set register_mean [expr {$total / [llength $registers]}]
puts "mean register clock arrival [format %.1f $register_mean] ps"
for {set index 0} {$index < $count} {incr index} {
  set buffer [$block findInst clkbuf_sram_$index]
  set input [$buffer findITerm A]
  foreach load [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$load getInst] ne $buffer} {
      set sram_pin [get_pins [[$load getInst] getName]/clk]
    }
  }
  for {set level 0} {$level < 4} {incr level} {
    set arrival [get_property $sram_pin arrival_max_rise]
    set driver [[$input getNet] getFirstOutput]
    if {$arrival - $register_mean <= 20.0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set upper [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    puts "clkbuf_sram_$index fed from [$upper getName], its SRAM was at [format %.1f $arrival] ps"
  }
}

# Time the tree, then read the constraints again so that the port budgets
# count from the registers' mean clock arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
foreach entry $sram_clock_pins {
  set pin [get_pins [[[lindex $entry 0] getInst] getName]/clk]
  puts "[get_full_name $pin] clock at [format %.1f [get_property $pin arrival_max_rise]] ps"
}

# Repair setup at the slow corner and hold at both, with a margin for the
# fast corner's extracted wires and the top's flat timing
set_opt_config -close_reachable 1
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose
save_stage 4_1_cts

# Report both corners
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -corner slow \
  > $results_dir/4_1_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast \
  > $results_dir/4_1_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/4_1_cts_electrical.rpt
report_clock_latency -digits 1 > $results_dir/4_1_cts_latency.rpt
report_design_area
