# SRAM clock gates

# Return the scan enable net with a sink nearest to a point
proc nearest_scan_enable {x y} {
  set best ""
  set best_distance ""
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] && ![string match SDF* $master]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$inst getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "power: no scan enable net found"
  }
  return $best
}

# Return the one output pin on a net
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  error "power: net [$net getName] has no driver"
}

# Return the one input pin of a buffer
proc buffer_input {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
  error "power: [$inst getName] has no input"
}

# Put a clock gate in front of each SRAM's clock pin as the table gives: tapped
# on the register tree, placed part of the way from the tap's driver to the
# SRAM's own clock buffer, and driving that buffer or the pin itself. Return
# the nets whose pins changed.
proc add_sram_gates {table_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set touched {}
  set count 0
  set table [open $table_file]
  while {[gets $table line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line sram_path tap_level gate_cell buffer_cell place
    set escaped [string map {[ \\[ ] \\]} $sram_path]
    set sram [$block findInst $escaped.u_macro]
    if {$sram eq "NULL"} {
      error "power: no SRAM $sram_path"
    }
    set gate_master [$db findMaster $gate_cell]
    if {$gate_master eq "NULL"} {
      error "power: no cell $gate_cell"
    }

    # Walk up from the clock pin to the tap
    set clock [[$sram findITerm clk] getNet]
    set enable [[$sram findITerm ce_in] getNet]
    set buffer [[net_driver $clock] getInst]
    if {![string match clkbuf_* [$buffer getName]] || [llength [$clock getITerms]] != 2} {
      error "power: $sram_path is not clocked by a buffer of its own"
    }
    set leaf [[buffer_input $buffer] getNet]
    set tap $leaf
    if {$tap_level eq "parent"} {
      set tap [[buffer_input [[net_driver $leaf] getInst]] getNet]
    } elseif {$tap_level ne "leaf"} {
      error "power: tap $tap_level for $sram_path is neither leaf nor parent"
    }
    # Put the gate in, on the line from the tap's driver to the buffer's site
    lassign [$buffer getLocation] x y
    lassign [[[net_driver $tap] getInst] getLocation] tap_x tap_y
    set x [expr {round($tap_x + $place * ($x - $tap_x))}]
    set y [expr {round($tap_y + $place * ($y - $tap_y))}]
    set test_enable [nearest_scan_enable $x $y]
    set gate [odb::dbInst_create $block $gate_master $escaped.u_gate.u_icg]
    [$gate findITerm CLK] connect $tap
    [$gate findITerm ENA] connect $enable
    [$gate findITerm SE] connect $test_enable
    $gate setOrient [$buffer getOrient]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    if {$buffer_cell eq "-"} {
      puts "power: $sram_path gate $gate_cell on [$tap getName], in place of [$buffer getName]"
      odb::dbInst_destroy $buffer
      [$gate findITerm GCLK] connect $clock
      lappend touched $leaf
    } else {
      puts "power: $sram_path gate $gate_cell on [$tap getName], ahead of [$buffer getName] as $buffer_cell"
      set gated [odb::dbNet_create $block $escaped.macro_clk]
      [buffer_input $buffer] disconnect
      [buffer_input $buffer] connect $gated
      [$gate findITerm GCLK] connect $gated
      $buffer swapMaster [$db findMaster $buffer_cell]
      lappend touched $leaf $gated
    }
    puts "power: $sram_path enable [$enable getName], test enable [$test_enable getName]"
    lappend touched $tap $enable $test_enable $clock
    incr count
  }
  close $table
  if {$count != 7} {
    error "power: $count SRAM gates, expected 7"
  }
  global_connect
  return [lsort -unique $touched]
}
