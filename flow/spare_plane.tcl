# Partition spare groups, fixed before global placement

source [file join [file dirname [info script]] spare_groups.tcl]
spare_collect_sites

set block $spare_block
set dbu $spare_dbu
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set halo [expr {$spare_halo / double($dbu)}]

# Collect the SRAMs with their halos and the channels in front of their pins
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channels [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Return whether a group's outline centred at (x, y) lies in open cell area
set reach_x 2.5
set reach_y 0.6
proc spare_open_at {x y} {
  global reach_x reach_y halo
  if {$x - $reach_x < $::core_x1 || $x + $reach_x > $::core_x2 || $y - $reach_y < $::core_y1 || $y + $reach_y > $::core_y2} {
    return 0
  }
  foreach box $::macros {
    lassign $box x1 y1 x2 y2
    if {$x + $reach_x > $x1 - $halo && $x - $reach_x < $x2 + $halo && $y + $reach_y > $y1 - $halo && $y - $reach_y < $y2 + $halo} {
      return 0
    }
  }
  foreach box $::channels {
    lassign $box x1 y1 x2 y2
    if {$x + $reach_x > $x1 && $x - $reach_x < $x2 && $y + $reach_y > $y1 && $y - $reach_y < $y2} {
      return 0
    }
  }
  return 1
}

# Find the strips between neighbouring SRAMs of one row that are wide enough
# for logic, and clear of the pin channels on either side
set strip_gap 10.0
set strips {}
foreach left $macros {
  lassign $left lx1 ly1 lx2 ly2
  set right ""
  foreach other $macros {
    lassign $other ox1 oy1 ox2 oy2
    if {$ox1 <= $lx2 || abs($oy1 - $ly1) > 1.0 || abs($oy2 - $ly2) > 1.0} continue
    if {$right eq "" || $ox1 < [lindex $right 0]} {
      set right $other
    }
  }
  if {$right eq "" || [lindex $right 0] - $lx2 < $strip_gap} continue
  set x1 [expr {$lx2 + $halo}]
  set x2 [expr {[lindex $right 0] - $halo}]
  foreach box $channels {
    lassign $box cx1 cy1 cx2 cy2
    if {$cy2 <= $ly1 || $cy1 >= $ly2} continue
    if {$cx1 <= $x1 && $cx2 > $x1} { set x1 $cx2 }
    if {$cx2 >= $x2 && $cx1 < $x2} { set x2 $cx1 }
  }
  lappend strips [list $x1 $ly1 $x2 $ly2]
}

# Place three groups along each strip, the strips' groups first
set points {}
foreach strip $strips {
  lassign $strip x1 y1 x2 y2
  foreach share {0.1667 0.5 0.8333} {
    lappend points [list [expr {($x1 + $x2) / 2}] [expr {$y1 + $share * ($y2 - $y1)}]]
  }
  puts [format "spare: strip from (%.2f, %.2f) to (%.2f, %.2f)" $x1 $y1 $x2 $y2]
}

# Return whether a point lies in a strip or its halo
proc spare_in_strip {x y} {
  foreach strip $::strips {
    lassign $strip x1 y1 x2 y2
    if {$x >= $x1 - $::halo && $x <= $x2 + $::halo && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Then a staggered grid over the open area, its open points first. A point
# that falls on an SRAM, its halo, a channel or outside the core moves to the
# nearest open place within 10 um, and is dropped if that comes closer than
# 0.55 pitches to another group. Of the grids that give 30 to 36 groups in
# this floorplan, this pitch and these offsets gave the smallest reach.
set pitch 22.0
set offset_x 16.0
set offset_y 6.0
set snap 10.0
set lattice {}
set row 0
for {set y [expr {$core_y1 + $offset_y}]} {$y < $core_y2 + $pitch / 2} {set y [expr {$y + $pitch}]} {
  set shift [expr {$row % 2 ? $pitch / 2 : 0.0}]
  for {set x [expr {$core_x1 + $offset_x + $shift - $pitch}]} {$x < $core_x2 + $pitch} {set x [expr {$x + $pitch}]} {
    if {![spare_in_strip $x $y]} {
      lappend lattice [list $x $y]
    }
  }
  incr row
}

# Return whether a point lies within 0.55 pitches of a group
proc spare_crowded {point} {
  foreach other $::points {
    if {abs([lindex $other 0] - [lindex $point 0]) + abs([lindex $other 1] - [lindex $point 1]) < 0.55 * $::pitch} {
      return 1
    }
  }
  return 0
}

# Take the open points, then move the others
foreach point $lattice {
  if {[spare_open_at {*}$point] && ![spare_crowded $point]} {
    lappend points $point
  }
}
foreach point $lattice {
  lassign $point x y
  if {[spare_open_at $x $y]} continue
  set moved ""
  set nearest [expr {$snap + 0.01}]
  for {set dx -$snap} {$dx <= $snap} {set dx [expr {$dx + 0.5}]} {
    for {set dy -$snap} {$dy <= $snap} {set dy [expr {$dy + 0.5}]} {
      set distance [expr {abs($dx) + abs($dy)}]
      if {$distance >= $nearest} continue
      if {[spare_open_at [expr {$x + $dx}] [expr {$y + $dy}]]} {
        set nearest $distance
        set moved [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  if {$moved ne "" && ![spare_in_strip {*}$moved] && ![spare_crowded $moved]} {
    lappend points $moved
  }
}

# Make the groups, g00 upwards
set index 0
foreach point $points {
  spare_group [format g%02d $index] {*}$point
  incr index
}
global_connect
puts "spare: $index groups of [expr {[llength $spare_cells] / 2}] cells"
