# Top placement

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_3_scan

# Route on M2 to M7; the partitions' abstracts close M1 to M5 over them
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Return the point at a fraction of a path's length
proc along {path fraction} {
  set length 0.0
  foreach {x1 y1} [lrange $path 0 end-2] {x2 y2} [lrange $path 2 end] {
    set length [expr {$length + hypot($x2 - $x1, $y2 - $y1)}]
  }
  set left [expr {$fraction * $length}]
  foreach {x1 y1} [lrange $path 0 end-2] {x2 y2} [lrange $path 2 end] {
    set step [expr {hypot($x2 - $x1, $y2 - $y1)}]
    if {$left <= $step} {
      set share [expr {$step > 0 ? $left / $step : 0}]
      return [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
    }
    set left [expr {$left - $step}]
  }
  return [lrange $path end-1 end]
}

# Find the spine's start, at the input pins on the notch's north edge
set notch_x 0.0
set notch_y 0.0
set inputs [get_ports {in_data[*] in_valid}]
foreach port $inputs {
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set notch_x [expr {$notch_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $inputs]}]
  set notch_y [expr {max($notch_y, double([$box yMax]) / $dbu)}]
}
set spine [list $notch_x [expr {$notch_y + 12.0}]]

# Measure the notch channel, from the west partition to the notch, whose
# corners are the die's inner vertices on its south edge
set die [[$block getDieArea] xMax]
set notch_left $die
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$y == 0 && $x > 0 && $x < $die} {
    set notch_left [expr {min($notch_left, $x)}]
  }
}
set channel [expr {double($notch_left - [[[$block findInst u_plane_sw] getBBox] xMax]) / $dbu}]
# Fence each lane's stations along its bus: stage k of the down chains and
# the up station that shares its place, between the spine and the partition's
# pin band. The south lanes turn into the channel beside the notch.
set stages 0
foreach inst [$block getInsts] {
  if {[regexp {^u_lane_nw\.g_stage\[([0-9]+)\]\.} [string map {\\ ""} [$inst getName]] -> stage]} {
    set stages [expr {max($stages, $stage + 1)}]
  }
}
set fence 7.0
foreach lane {nw ne sw se} {
  set plane [$block findInst u_plane_$lane]
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  foreach iterm [$plane getITerms] {
    if {[$iterm isInputSignal] && [string match in_sample* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      incr pins
    }
  }
  set pin_x [expr {$pin_x / $pins}]
  set pin_y [expr {$pin_y / $pins}]
  set inward [expr {$pin_x < [lindex $spine 0] ? 1 : -1}]
  set end_x [expr {$pin_x + $inward * $channel / 2}]
  if {[string index $lane 0] eq "s"} {
    set path [concat $spine [list $end_x [lindex $spine 1] $end_x $pin_y]]
  } else {
    set path [concat $spine [list $end_x $pin_y]]
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    lassign [along $path [expr {($stage + 1.0) / ($stages + 1)}]] x y
    set region [odb::dbRegion_create $block station_${lane}_$stage]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round(($x - $fence / 2) * $dbu)}] [expr {round(($y - $fence) * $dbu)}] \
      [expr {round(($x + $fence / 2) * $dbu)}] [expr {round(($y + $fence) * $dbu)}]
    set group [odb::dbGroup_create $region station_${lane}_$stage]
    set up [expr {$stages - 1 - $stage}]
    set members 0
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[string first "u_lane_$lane.g_stage\[$stage\].u_down_" $name] == 0 ||
          [string first "u_lane_$lane.g_stage\[$up\].u_up_" $name] == 0} {
        $group addInst $inst
        incr members
      }
    }
    puts [format "station %s %d: %d cells at (%.1f, %.1f)" $lane $stage $members $x $y]
  }
}

# Place for timing
set density 0.65
if {[info exists ::env(PLACE_DENSITY)]} {
  set density $::env(PLACE_DENSITY)
}
global_placement -timing_driven -density $density

# Fix the spare groups of release 1.4 at the units' cells, and put each unused
# revision cell beside its used twin
if {[info exists ::env(SPARE_CELLS)]} {
  source [file join [file dirname [info script]] spare_top.tcl]
  spare_revision
}
save_stage 3_1_global_place
