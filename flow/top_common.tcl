# Top stages after placement

set partitions {u_plane_nw u_plane_ne u_plane_sw u_plane_se}

# Read a saved stage behind the clock tree, with port budgets that count from
# the registers' mean clock arrival
proc load_clocked_stage {name} {
  read_db $::results_dir/$name.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  relax_scan_enable
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Take setup checks off scan_en in the layout alone. Sign-off holds it at a
# constant in both modes, and the flow leaves it free only so that the shift
# paths get hold repair. Its setup into the partitions' scan flops at the
# functional clock is no real path and would take repair's attention.
proc relax_scan_enable {} {
  set_false_path -setup -from [get_ports scan_en]
}

# Return the latency of the tree inside the partition behind one clock pin,
# midway between its earliest and latest register at a sharp edge, from a view
proc view_latency {lib_file pin} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in $lib_file"
  }
  set next [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {KIND;\s*cell_rise\(\w+\)\s*\{\s*values\("([-0-9.eE]+)}]
    if {[regexp $pattern $body -> time]} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Return the mid arrival of a clock's rising edge at a pin, in ps
proc pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Print, for each clock and corner, the arrival at each partition pin plus the
# partition's own tree, against the mean arrival at the top's registers
proc report_partition_clocks {} {
  foreach corner $::corners {
    set lib_file $::env(PLANE_LIB_[string toupper $corner])
    foreach clock {clk ring_clk} {
      set inside [view_latency $lib_file $clock]
      set mean [mean_clock_arrival $clock $corner]
      set line [format "clock %-8s %-4s top registers %6.1f, partition tree %6.1f;" $clock $corner $mean $inside]
      foreach partition $::partitions {
        set arrival [pin_arrival $partition/$clock $clock $corner]
        if {$arrival eq ""} {
          append line " $partition -"
        } else {
          append line [format " %s %+.1f" [string range $partition 8 end] [expr {$arrival + $inside - $mean}]]
        }
      }
      puts $line
    }
  }
}

# Put a buffer on each signal port that has none of its own, as sign-off asks.
# The clock ports get theirs from the tree.
proc buffer_bare_ports {cell} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk ring_clk}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer -net_name port_net
    } else {
      insert_buffer -buffer_cell $cell -load_pins [get_ports [$bterm getName]] -buffer_name port_buffer \
        -net_name port_net
    }
    puts "buffered port [$bterm getName]"
    incr count
  }
  puts "buffered $count ports"
}

# Run the router's check on the routed design and return its marker count
proc router_violations {report} {
  drt::check_drc -output_file $report
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# Lift the pins that sit on the notch's edge 0.096 um into the die, and slide
# any that then meets a supply strap's end to the nearest clear track. The
# router takes the notch for wide metal, which wants 0.072 um of space, so
# pins that touch it keep a marker that no wire can mend.
proc lift_notch_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  set edges {}
  foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $start x1 y1
    lassign $end x2 y2
    if {$y1 == $y2 && $y1 != [$die yMin] && $y1 != [$die yMax]} {
      lappend edges [list [expr {min($x1, $x2)}] [expr {max($x1, $x2)}] $y1]
    }
  }
  set lift [expr {round(0.096 * $dbu)}]
  set space [expr {round(0.072 * $dbu)}]
  set pitch [expr {round(0.048 * $dbu)}]

  # Collect the supply wires by layer
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set lifted 0
  set slid 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        foreach edge $edges {
          lassign $edge left right y
          if {[$box yMin] != $y || [$box xMin] < $left || [$box xMax] > $right} continue
          set layer [$box getTechLayer]
          set x1 [$box xMin]
          set x2 [$box xMax]
          set y1 [expr {[$box yMin] + $lift}]
          set y2 [expr {[$box yMax] + $lift}]
          set near {}
          if {[dict exists $straps [$layer getName]]} {
            foreach strap [dict get $straps [$layer getName]] {
              lassign $strap sx1 sy1 sx2 sy2
              if {$sy1 < $y2 + $space && $sy2 > $y1 - $space} {
                lappend near $strap
              }
            }
          }
          foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
            set shift [expr {$step * $pitch}]
            set clear 1
            foreach strap $near {
              lassign $strap sx1 sy1 sx2 sy2
              if {$x2 + $shift + $space > $sx1 && $x1 + $shift - $space < $sx2} {
                set clear 0
                break
              }
            }
            if {$clear} break
          }
          if {!$clear} {
            error "no clear track for pin [$bterm getName]"
          }
          odb::dbBox_destroy $box
          odb::dbBox_create $bpin $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2
          incr lifted
          if {$shift != 0} {
            incr slid
          }
        }
      }
    }
  }
  puts "lifted $lifted pins off the notch's edge, $slid of them slid clear of a supply strap"
}
