# Partition ECO: SRAM clock gates placed at their buffers' sites and repaired

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] power_gates.tcl]

read_db $::env(ECO_START)/6_final.odb
remove_fillers
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.10

# Hold every cell of release 1.1 where it stands
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr kept
  }
}
puts "power: $kept cells of release 1.1 held in place"

# Put the gates in inside an incremental routing session
global_route -start_incremental
set touched [add_sram_gates eco/power_gates.txt]
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $results_dir/8_1_gates.v
if {[catch {exec cmp $results_dir/8_1_gates.v $results_dir/target.v} message]} {
  error "power: the placed netlist differs from target.v: $message"
}
puts "power: the netlist equals target.v"

# Let the gates and the resized SRAM buffers find legal sites
foreach inst [$block getInsts] {
  if {[string match clkbuf_sram_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose

# Keep repair to the nets that the gates touched. It runs on extracted wires
# in the route stage, since estimates read this routed block tens of ps off.
set open 0
foreach net [$block getNets] {
  if {[lsearch -exact $touched $net] < 0} {
    $net setDoNotTouch 1
  } else {
    incr open
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setDoNotTouch 1
  }
}
puts "power: repair may touch $open nets"

# Route what the gates touched
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_stage 8_1_place
report_checks -path_delay max -through [get_pins *u_gate.u_icg/ENA] -group_path_count 7 -format end -digits 1
report_checks -path_delay min -through [get_pins *u_gate.u_icg/ENA] -group_path_count 7 -format end -digits 1
