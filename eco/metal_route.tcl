# Release 1.5: route the new branches of a metal-only change
#
# Works on a scratch copy of release 1.4's routed database. The spare cells
# are wired as eco/metal_edits.tcl says, and every wire already in the layout
# is held as special wiring of its own net, so that the router can move none
# of it. A net that gains a load keeps its wires and is routed only from the
# new pin to its nearest old pin; a net that loses a pin loses only its via
# on that pin. The router is held to the planned layers. The scratch routes
# are written as DEF, and eco/metal_splice.py joins them to release 1.4's
# DEF; nothing of this database is kept.
#
# Settings: DESIGN, RESULTS_DIR, METAL_FROM (release 1.4's final database),
# METAL_LAYERS (lowest and highest routing layer), ECO_HOOKS, and for a later
# metal-only change on release 1.5 METAL_EDITS.

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(METAL_FROM)
set metal_block [ord::get_db_block]
set metal_moves {}

# Look up a cell or a net, or stop
proc metal_inst {name} {
  set inst [$::metal_block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no cell $name"
  }
  return $inst
}

proc metal_net {name} {
  set net [$::metal_block findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}

# Return a cell's name as the database keeps it, with escaped brackets
proc metal_cell_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

# Return the net on an output pin, or the given name for a new one
proc metal_output_net {inst pin name} {
  set net [[[metal_inst $inst] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return $name
  }
  return [$net getName]
}

# Return the net behind a port's first buffer, or the port's own net
proc metal_port_load_net {port} {
  set net [[$::metal_block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUFx* [[$buffer getMaster] getName]]} {
      return [pin_net [$buffer getName] Y]
    }
  }
  return [$net getName]
}

# Move a pin to a net, making the net if it is new
proc metal_move {inst_name pin net_name} {
  set inst [metal_inst $inst_name]
  set term [$inst findITerm $pin]
  set old [$term getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  set net [$::metal_block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::metal_block $net_name]
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $old_touch
  }
  $term connect $net
  $inst setDoNotTouch $touch
  lappend ::metal_moves [list $inst_name $pin $old_name $net_name]
  puts "metal: $inst_name/$pin from $old_name to $net_name"
}

# Note every wire before the edits
set wired {}
foreach net [$metal_block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# Take release 1.5's edits, or those of a later change that METAL_EDITS
# names, whose procedure is named after its file
source [file join [file dirname [info script]] metal_edits.tcl]
set edits metal_edits
if {[info exists ::env(METAL_EDITS)]} {
  source $::env(METAL_EDITS)
  set edits [file rootname [file tail $::env(METAL_EDITS)]]
}
if {[catch {${edits}_$design} message]} {
  puts $::errorInfo
  error $message
}

# Sort the touched nets: a cut loses a pin, a branch gains one on a wired
# net, and a new net is routed whole
set cuts {}
set branches {}
set fresh {}
foreach move $metal_moves {
  lassign $move inst pin old new
  if {$old ne "-" && [dict exists $wired $old]} {
    set box [[[metal_inst $inst] findITerm $pin] getBBox]
    lappend cuts [list $old $inst $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[dict exists $wired $new]} {
    dict lappend branches $new "$inst/$pin"
  } elseif {$new ni $fresh} {
    lappend fresh $new
  }
}

# Hold one net's wires as special wiring. On a cut pin the stack that lands
# on it goes: the via on the pin, the second-layer patch and the via above
# them, so that the pin can be reached again; the wire beyond stays.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set cut_shapes {}
proc hold_wires {net} {
  set wire [$net getWire]
  set tech [$::metal_block getTech]
  set boxes {}
  foreach cut $::cuts {
    if {[lindex $cut 0] eq [$net getName]} {
      lappend boxes [lrange $cut 3 6]
    }
  }

  # Find the vias on cut pins
  set found {}
  set landings {}
  if {[llength $boxes] > 0} {
    $::shapes begin $wire
    while {[$::shapes next $::shape]} {
      if {![$::shape isVia]} continue
      set bottom [[[$::shape getTechVia] getBottomLayer] getName]
      if {$bottom ni {M1 M2}} continue
      set x [expr {([$::shape xMin] + [$::shape xMax]) / 2}]
      set y [expr {([$::shape yMin] + [$::shape yMax]) / 2}]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          lappend found [list $x $y $bottom $box]
        }
      }
    }
  }

  # A pin is reached by a via from the first layer, or by one onto its own
  # second-layer shape where no first-layer via lies below
  set reached {}
  foreach landing [lsort -index 2 $found] {
    lassign $landing x y bottom box
    if {$bottom eq "M2" && $box in $reached} continue
    lappend landings [list $x $y $bottom]
    if {$box ni $reached} {
      lappend reached $box
    }
  }

  # Where a second-layer wire passes the via, the stack above stays
  set reach 40
  set stacks {}
  foreach landing $landings {
    lassign $landing lx ly bottom
    if {$bottom ne "M1"} continue
    set passed 0
    $::shapes begin $wire
    while {[$::shapes next $::shape]} {
      if {[$::shape isVia] || [[$::shape getTechLayer] getName] ne "M2"} continue
      if {[$::shape xMin] <= $lx && [$::shape xMax] >= $lx && [$::shape yMin] <= $ly && [$::shape yMax] >= $ly
          && !([$::shape xMin] >= $lx - $reach && [$::shape xMax] <= $lx + $reach
               && [$::shape yMin] >= $ly - $reach && [$::shape yMax] <= $ly + $reach)} {
        set passed 1
      }
    }
    if {!$passed} {
      lappend stacks $landing
    }
  }

  # Copy the rest as special wiring
  set swire [odb::dbSWire_create $net ROUTED]
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    set x [expr {([$::shape xMin] + [$::shape xMax]) / 2}]
    set y [expr {([$::shape yMin] + [$::shape yMax]) / 2}]
    set landed ""
    foreach landing $landings {
      lassign $landing lx ly landing_bottom
      set stack [expr {$landing in $stacks}]
      if {[$::shape isVia]} {
        set bottom [[[$::shape getTechVia] getBottomLayer] getName]
        if {$x == $lx && $y == $ly && ($bottom eq $landing_bottom || ($bottom eq "M2" && $stack))} {
          set landed "via $bottom"
        }
      } elseif {$stack && [[$::shape getTechLayer] getName] eq "M2" && [$::shape xMin] >= $lx - $reach
                && [$::shape xMax] <= $lx + $reach && [$::shape yMin] >= $ly - $reach
                && [$::shape yMax] <= $ly + $reach} {
        set landed "patch M2"
      }
    }
    if {$landed ne ""} {
      lappend ::cut_shapes [list [$net getName] {*}$landed $x $y]
      continue
    }
    if {[$::shape isVia]} {
      odb::dbSBox_create $swire [$::shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $swire [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] \
        [$::shape xMax] [$::shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  return [llength $reached]
}

# A net that keeps no load after its cut loses its whole wire, which must lie
# on the planned layers; it serves nothing and would shut in the pin
proc unloaded {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

set dead {}
foreach cut $cuts {
  set net [metal_net [lindex $cut 0]]
  if {[unloaded $net] && [$net getName] ni $dead} {
    lappend dead [$net getName]
  }
}

# Hold every wire; leave only the branches and the new nets to the router
set cut_vias 0
foreach net [$metal_block getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial]} continue
  if {[$net getName] in $dead} {
    incr cut_vias [llength [lsearch -all -index 0 $cuts [$net getName]]]
    odb::dbWire_destroy [$net getWire]
    continue
  }
  incr cut_vias [hold_wires $net]
  if {![dict exists $branches [$net getName]]} {
    $net setSpecial
  }
}
if {$cut_vias != [llength $cuts]} {
  error "metal: [llength $cuts] pins are cut but $cut_vias vias lie on them"
}

# A branch runs from the new pins to the nearest old pin of its net; the
# other pins leave the scratch net, which the router then takes for two pins
set branch_file [open $results_dir/metal_branches.txt w]
foreach name [dict keys $branches] {
  set net [metal_net $name]
  if {[llength [$net getBTerms]] > 0} {
    error "metal: branch net $name has a port"
  }
  set new_pins [dict get $branches $name]
  lassign [split [lindex $new_pins 0] /] inst pin
  set box [[[metal_inst $inst] findITerm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates {}
  foreach term [$net getITerms] {
    set term_name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    if {$term_name in $new_pins} continue
    set term_box [$term getBBox]
    set distance [expr {abs(([$term_box xMin] + [$term_box xMax]) / 2 - $x) \
      + abs(([$term_box yMin] + [$term_box yMax]) / 2 - $y)}]
    lappend candidates [list $distance $term]
  }

  # The driver's output pin is the easiest to reach again: take it where it
  # lies within the group's reach
  set reach [expr {20 * [$metal_block getDefUnits]}]
  set ordered {}
  foreach candidate [lsort -real -index 0 $candidates] {
    if {[[lindex $candidate 1] isOutputSignal] && [lindex $candidate 0] <= $reach} {
      set ordered [linsert $ordered 0 $candidate]
    } else {
      lappend ordered $candidate
    }
  }

  # Take the nearest old pin that a via reaches, and give the scratch net that
  # via as its own wire, so that the router finds the pin reached and joins
  # the new one to it
  set nearest ""
  set start_via ""
  foreach candidate $ordered {
    lassign $candidate distance term
    set pin_box [$term getBBox]
    foreach sbox [[lindex [$net getSWires] 0] getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} continue
      set via_x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set via_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {$via_x >= [$pin_box xMin] && $via_x <= [$pin_box xMax] && $via_y >= [$pin_box yMin]
          && $via_y <= [$pin_box yMax]} {
        set start_via [list $via $via_x $via_y $sbox]
        break
      }
    }
    if {$start_via ne ""} {
      set nearest $term
      set nearest_distance $distance
      break
    }
  }
  if {$nearest eq ""} {
    error "metal: no old pin of $name is reached by a via"
  }
  odb::dbSBox_destroy [lindex $start_via 3]
  foreach term [$net getITerms] {
    set term_name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    if {$term_name in $new_pins || $term eq $nearest} continue
    set inst [$term getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $term disconnect
    $inst setDoNotTouch $touch
  }
  set nearest_name "[[$nearest getInst] getName]/[[$nearest getMTerm] getName]"
  puts [format "metal: branch of %s from %s to %s, %.1f um apart" $name $new_pins $nearest_name \
    [expr {$nearest_distance / double([$metal_block getDefUnits])}]]
  puts $branch_file "branch $name $nearest_name"
  lassign $start_via via x y
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$via getBottomLayer] ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia $via
  $encoder end
}
foreach name $fresh {
  puts $branch_file "new $name"
  puts "metal: new route of $name"
}
close $branch_file

# Write the edits for the splice
set file [open $results_dir/metal_moves.txt w]
foreach move $metal_moves {
  puts $file "move [join $move]"
}
foreach cut $cuts {
  puts $file "cut [join $cut]"
}
foreach name $dead {
  puts $file "dead $name"
}
foreach cut_shape $cut_shapes {
  puts $file "drop [join $cut_shape]"
}
close $file

# Route the new branches on the planned layers alone. The design's own range
# stays, since pins above the plan's layers must still be read.
source $::env(ECO_HOOKS)
lassign $::env(METAL_LAYERS) bottom top
if {$design eq "sdn_top"} {
  set_routing_layers -signal $bottom-M7 -clock M4-M7
} else {
  set_routing_layers -signal $bottom-M5 -clock M2-M5
}
set routed [concat [dict keys $branches] $fresh]
eco_net_layers [get_nets $routed] $bottom-$top
global_route -allow_congestion
set seed 0
if {[info exists ::env(METAL_SEED)]} {
  set seed $::env(METAL_SEED)
}
detailed_route -output_drc $results_dir/metal_scratch_drc.rpt -verbose 1 -or_seed $seed
write_def $results_dir/metal_scratch.def
