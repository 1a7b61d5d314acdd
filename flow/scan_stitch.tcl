# Scan chain stitching by location

# The level's place script sets scan_chains, a list of clock and chain indices.
# Chains of one clock share its flops equally. Seen from the scan ports, the
# flops are cut into one wedge a chain, and each chain runs out through one
# half of its wedge and back through the other, so that both ends lie near the
# ports.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set band_width [expr {3.0 * $dbu}]
set pi [expr {acos(-1)}]

# Return the centre of a placed instance or port
proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Return the net of a port, making one if it has none
proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

# Return the net on an output pin, making one if it has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_net_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# Remove a net that nothing reads, with the buffers and tie cells that drove it
proc remove_dead_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|TIE|HB)} [[$inst getMaster] getName]]} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_net $input
  }
}

# Order the flops of one half-wedge in radial bands, alternating in angle
proc order_bands {flops outward} {
  set bands {}
  foreach flop $flops {
    lassign $flop inst radius angle
    dict lappend bands [expr {int($radius / $::band_width)}] $flop
  }
  set order {}
  set forward 1
  set keys [lsort -integer [dict keys $bands]]
  if {!$outward} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set band [lsort -real -index 2 [dict get $bands $key]]
    if {!$forward} {
      set band [lreverse $band]
    }
    set forward [expr {!$forward}]
    foreach flop $band {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

foreach {clock chains} $scan_chains {
  # Take the scan flops of this clock, with the scan ports' centre as origin
  set origin_x 0.0
  set origin_y 0.0
  foreach chain $chains {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      lassign [center [$block findBTerm $name]] x y
      set origin_x [expr {$origin_x + $x / (2.0 * [llength $chains])}]
      set origin_y [expr {$origin_y + $y / (2.0 * [llength $chains])}]
    }
  }
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    # Leave the spare flops off the chains: their scan enable is tied low
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    lassign [center $inst] x y
    set dx [expr {$x - $origin_x}]
    set dy [expr {$y - $origin_y}]
    set angle [expr {atan2($dy, $dx)}]
    if {$angle < 0} {
      set angle [expr {$angle + 2 * $pi}]
    }
    lappend flops [list $inst [expr {hypot($dx, $dy)}] $angle]
  }
  set flops [lsort -real -index 2 $flops]
  set count [llength $flops]
  puts "scan: $count flops on $clock in [llength $chains] chains"

  set first 0
  foreach chain $chains {
    # Cut the next wedge, and run out through one half and back through the other
    set index [lsearch -exact $chains $chain]
    set last [expr {($index + 1) * $count / [llength $chains] - 1}]
    set wedge [lrange $flops $first $last]
    set first [expr {$last + 1}]
    set half [expr {[llength $wedge] / 2}]
    set order [concat [order_bands [lrange $wedge 0 [expr {$half - 1}]] 1] \
      [order_bands [lrange $wedge $half end] 0]]

    # End on no synchronizer's first stage, which would leave it a second path
    set tail [expr {[llength $order] - 1}]
    while {$tail > 0 && [string match *sync.stage1* [[lindex $order $tail] getName]]} {
      incr tail -1
    }
    if {$tail != [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$tail - 1}]] [lrange $order [expr {$tail + 1}] end] \
        [list [lindex $order $tail]]]
    }

    # Join scan_in, the flops and scan_out
    set net [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL"} {
      remove_dead_net $old
    }
    puts "scan: chain $chain of [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
