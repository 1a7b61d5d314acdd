# Top ECO: take on the patched netlist with the ECO'd partition's views

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow top_common.tcl]
source $::env(ECO_HOOKS)

load_clocked_stage 7_0_renamed
set_wire_rc -clock -layer M5

# Hold every cell of release 1.0 where it stands
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr kept
  }
}
puts "eco: $kept cells of release 1.0 held in place"

# Take on the netlist inside an incremental routing session
global_route -start_incremental
set changed [eco_take_netlist $::env(ECO_NETLIST)]
puts "eco: $changed nets changed"
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
relax_scan_enable
detailed_placement

# The three new cells drive one register input of the ring station, which
# sits far from any critical path, so the edit is routed without repair and
# timed on extracted wires in the route stage
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_stage 7_1_place
