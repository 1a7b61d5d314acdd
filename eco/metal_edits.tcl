# Release 1.5's edits of each level, found by query on release 1.4's database
#
# Each edit is found from a register, a port or a revision cell by its
# function, and the master of every cell on the way is checked, so that a
# database other than release 1.4's stops the stage instead of being wired
# wrongly. The gates come from one spare group, the nearest to the logic it
# serves that has every cell the level needs.

# Return the net on a pin
proc pin_net {inst pin} {
  set term [[metal_inst $inst] findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "metal: $inst/$pin has no net"
  }
  return [[$term getNet] getName]
}

# Return the cell that drives a net
proc net_driver {net_name} {
  foreach term [[metal_net $net_name] getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getName]
    }
  }
  error "metal: $net_name has no driving cell"
}

# Check a cell's master
proc expect_master {inst pattern} {
  set master [[[metal_inst $inst] getMaster] getName]
  if {![string match $pattern $master]} {
    error "metal: $inst is $master, not $pattern; this is not release 1.4's database"
  }
  return $inst
}

# Return the port behind a net through buffers, or nothing
proc port_behind {net_name} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [metal_net $net_name]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net_name]
    if {![string match BUFx* [[[metal_inst $driver] getMaster] getName]]} {
      return ""
    }
    set net_name [pin_net $driver A]
  }
  return ""
}

# Return the net of a port bit after its input buffers, where no inverter
# has been yet; the net nearest the port with more than one load is taken
proc port_net {net_name port} {
  if {[port_behind $net_name] ne $port} {
    error "metal: $net_name does not carry $port"
  }
  return $net_name
}

# Return the output net of the inverter that a net drives
proc inverted {net_name} {
  foreach term [[metal_net $net_name] getITerms] {
    set inst [$term getInst]
    if {[string match INVx* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "A"} {
      return [pin_net [$inst getName] Y]
    }
  }
  error "metal: $net_name drives no inverter"
}

# Find the nearest spare group to a cell that has every role free
proc spare_group_near {inst roles} {
  set box [[metal_inst $inst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach cell [$::metal_block getInsts] {
    if {![regexp {^spare_([a-z]+[0-9]+)_tie$} [$cell getName] -> group]} continue
    set free 1
    foreach role $roles {
      set spare [$::metal_block findInst spare_${group}_$role]
      if {$spare eq "NULL"} { set free 0; break }
      foreach term [$spare getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set free 0 }
      }
    }
    if {!$free} continue
    set spare_box [$cell getBBox]
    set distance [expr {hypot(([$spare_box xMin] + [$spare_box xMax]) / 2 - $x, \
      ([$spare_box yMin] + [$spare_box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: no spare group has $roles free"
  }
  puts [format "metal: spare group %s, %.1f um from %s" $best \
    [expr {$best_distance / double([$::metal_block getDefUnits])}] $inst]
  return $best
}

# Swap the two tie cells of a revision bit: the read mux takes its input from
# the other cell of the pair
proc turn_revision_bit {bit} {
  set high [metal_cell_name "u_ring.u_revision.g_bit\[$bit\].u_high"]
  set low [metal_cell_name "u_ring.u_revision.g_bit\[$bit\].u_low"]
  expect_master $high TIEHIx1_*
  expect_master $low TIELOx1_*
  set high_net [[[metal_inst $high] findITerm H] getNet]
  set low_net [[[metal_inst $low] findITerm L] getNet]
  set high_loads [expr {$high_net eq "NULL" ? 0 : [llength [$high_net getITerms]] - 1}]
  set low_loads [expr {$low_net eq "NULL" ? 0 : [llength [$low_net getITerms]] - 1}]
  if {$high_loads > 0 && $low_loads == 0} {
    set from $high_net
    set to_cell $low
    set to_pin L
  } elseif {$low_loads > 0 && $high_loads == 0} {
    set from $low_net
    set to_cell $high
    set to_pin H
  } else {
    error "metal: revision bit $bit has $high_loads loads on its high cell and $low_loads on its low cell"
  }
  set to_net [metal_output_net $to_cell $to_pin eco_revision_$bit]
  foreach term [$from getITerms] {
    if {[$term isOutputSignal]} continue
    metal_move [[$term getInst] getName] [[$term getMTerm] getName] $to_net
  }
}

# Partition: a write whose header arrives refused is not taken. The address
# gate of write_accepted takes the write bit through a NOR of its inverse and
# the refused bit, so that it reads write && !refused.
proc metal_edits_sdn_plane {} {
  set accept [metal_cell_name {u_ring.u_station.write_accepted$_DFFE_PP_}]
  set next [expect_master [net_driver [pin_net $accept D]] AO32x1_*]
  set address [expect_master [net_driver [pin_net $next A1]] AND4x1_*]
  set write [pin_net $address C]
  set write_inverse [pin_net [expect_master [net_driver $write] INVx*] A]
  port_net [pin_net [expect_master [net_driver $write_inverse] INVx*] A] ring_in_data\[4\]
  set refused [port_net [metal_port_load_net ring_in_data\[3\]] ring_in_data\[3\]]

  set group [spare_group_near $address {nor2_0}]
  set nor spare_${group}_nor2_0
  metal_move $nor A $write_inverse
  metal_move $nor B $refused
  metal_move $nor Y eco_write_unrefused
  metal_move $address C eco_write_unrefused

  turn_revision_bit 0
  turn_revision_bit 1
}

# Top: station 0, once armed, refuses broadcast writes unless CONTROL reads 0
# and FETCHED [1] is set, and a commit or a fetch that the crossing takes clears
# FETCHED [1].
proc metal_edits_sdn_top {} {
  # the header bit: the inverse of refuse feeds an AND-OR gate that forms
  # the forwarded bit [3] of a header
  set forward [metal_cell_name {u_ring.u_station.forward_data[3]$_DFF_P_}]
  set next [expect_master [net_driver [pin_net $forward D]] AO32x1_*]
  set header [expect_master [net_driver [pin_net $next B2]] OAI21x1_*]
  set refused [expect_master [net_driver [pin_net $header A2]] AO21x1_*]
  set not_refuse [pin_net $refused A2]
  set decode [expect_master [net_driver $not_refuse] OR4x1_*]
  set station [expect_master [net_driver [pin_net $decode A]] OR3x1_*]
  set data5 [port_net [pin_net $station A] ring_in_data\[5\]]
  set data6 [port_net [pin_net $station B] ring_in_data\[6\]]
  set data7 [port_net [pin_net $station C] ring_in_data\[7\]]
  set write_inverse [expect_master [net_driver [pin_net $decode B]] INVx*]
  set data4 [port_net [pin_net $write_inverse A] ring_in_data\[4\]]
  set armed [metal_cell_name {u_ring.u_station.armed$_DFFE_PP_}]
  set armed_inverse [pin_net [expect_master $armed SDFHx*] QN]
  if {[pin_net $decode D] ne $armed_inverse} {
    error "metal: the station decode does not take the armed flag's inverse"
  }

  # the ring registers of the condition
  set enable [metal_cell_name {u_ring.enable$_SDFFE_PP1P_}]
  set fetched [metal_cell_name {u_ring.fetched[1]$_SDFFE_PP0P_}]
  set enable_inverse [pin_net [expect_master $enable SDFHx*] QN]
  set stopped [inverted [pin_net [expect_master $fetched SDFHx*] QN]]

  # the start that the crossing takes, and the next value of FETCHED [1]
  set request [metal_cell_name {u_ring.u_crossing.request$_SDFFE_PP0P_}]
  set request_next [expect_master [net_driver [pin_net $request D]] OA211x2_*]
  set start [pin_net $request_next A2]
  while {[string match BUFx* [[[metal_inst [net_driver $start]] getMaster] getName]]} {
    set start [pin_net [net_driver $start] A]
  }
  set fetched_next [pin_net $fetched D]
  expect_master [net_driver $fetched_next] AO33x2_*

  set group [spare_group_near $refused {nand2_0 nand2_1 nor2_1 inv_1 mux oa21 nor2_0 inv_0}]
  set nand_high spare_${group}_nand2_0
  set nand_low spare_${group}_nand2_1
  set armed_low spare_${group}_nor2_1
  set armed_low_inverse spare_${group}_inv_1
  set open spare_${group}_mux
  set held spare_${group}_oa21
  set clear spare_${group}_nor2_0
  set keep spare_${group}_inv_0

  # held = armed d7 d6 d5 d4 (enable || !stopped); the gate passes !refuse && !held
  metal_move $nand_high A $data7
  metal_move $nand_high B $data6
  metal_move $nand_high Y eco_station_high
  metal_move $nand_low A $data5
  metal_move $nand_low B $data4
  metal_move $nand_low Y eco_station_low
  metal_move $armed_low A eco_station_low
  metal_move $armed_low B $armed_inverse
  metal_move $armed_low Y eco_station_armed
  metal_move $armed_low_inverse A eco_station_armed
  metal_move $armed_low_inverse Y eco_station_low_unarmed
  metal_move $open A1 $stopped
  metal_move $open A2 $enable_inverse
  metal_move $open B1 eco_station_low_unarmed
  metal_move $open B2 eco_station_low_unarmed
  metal_move $open Y eco_broadcast_open
  metal_move $held A1 eco_station_high
  metal_move $held A2 eco_broadcast_open
  metal_move $held B $not_refuse
  metal_move $held Y eco_not_refused
  metal_move $refused A2 eco_not_refused

  # FETCHED [1] takes its next value only while no start is taken
  metal_move $keep A $fetched_next
  metal_move $keep Y eco_fetched_dropped
  metal_move $clear A eco_fetched_dropped
  metal_move $clear B $start
  metal_move $clear Y eco_fetched_next
  metal_move $fetched D eco_fetched_next

  turn_revision_bit 0
  turn_revision_bit 1
}
