# Partition ECO: take on the patched netlist, place it and build the new clock branch

source [file join [file dirname [info script]] .. flow setup.tcl]
source $::env(ECO_HOOKS)

read_db $results_dir/7_0_renamed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.10

# Hold every cell of release 1.0 where it stands, and keep repair off it. The
# registers that become the floor stage may be sized and moved.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[string match {u_gain.floor_*} [$inst getName]]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  incr kept
}
puts "eco: $kept cells of release 1.0 held in place"

# Take on the netlist inside an incremental routing session
global_route -start_incremental
set changed [eco_take_netlist $::env(ECO_NETLIST)]
puts "eco: $changed nets changed"
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setDoNotTouch 1
  }
}
detailed_placement

# Tap the new clock gate's clock where the gain register's gate taps it, since
# the netlist's clock nets are all alike to the take-over
set floor_gate [$block findInst u_gain.u_floor_gate.u_icg]
set gain_gate [$block findInst {u_gain.g_gate\[11\].u_gate.u_icg}]
set tap [[$gain_gate findITerm CLK] getNet]
set floor_tap [$floor_gate findITerm CLK]
puts "eco: floor gate clock moved from [[$floor_tap getNet] getName] to [$tap getName]"
$floor_tap disconnect
$floor_tap connect $tap
lassign [$gain_gate getLocation] gate_x gate_y
$floor_gate setLocation $gate_x $gate_y
$floor_gate setPlacementStatus PLACED
detailed_placement

# Build the new clock gate's branch and balance it against the others
set floor_clock [[[$block findInst u_gain.u_floor_gate.u_icg] findITerm GCLK] getNet]
puts "eco: [llength [$floor_clock getITerms]] pins on [$floor_clock getName]"
set clock_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [$floor_clock getName] -buf_list $clock_cells -max_skew 25
detailed_placement
estimate_parasitics -placement
proc report_arrivals {} {
  foreach pin {u_gain.floor_re[0]$_DFF_P_/CLK u_gain.floor_gain[3]$_DFF_P_/CLK u_gain.re[150]$_DFF_P_/CLK
      u_gain.gain_product[20]$_DFF_P_/CLK u_gain.re_product[24]$_DFF_P_/CLK u_gain.u_floor_gate.u_icg/CLK
      u_gain.g_gate[11].u_gate.u_icg/CLK} {
    puts [format "eco: clock arrival %-40s %6.1f" $pin [get_property [get_pins $pin] arrival_max]]
  }
}
report_arrivals
report_clock_skew -digits 1

# Repair the new paths, with release 1.0's cells held
repair_timing -setup -setup_margin 15 -skip_buffer_removal
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Route what the edit touched. Release 1.0's cells stay held until the
# routed repair is done.
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_stage 7_1_place
report_checks -path_delay max -through [get_pins u_gain.floor_*/D] -format full_clock_expanded -digits 1 \
  > $results_dir/7_1_floor_setup.rpt
report_checks -path_delay min -through [get_pins u_gain.floor_*/D] -format full_clock_expanded -digits 1 \
  > $results_dir/7_1_floor_hold.rpt
