# Top spare groups, at each unit's cells after global placement

source [file join [file dirname [info script]] spare_groups.tcl]
spare_collect_sites

# Gather the placed cell centres of each unit by hierarchy name, and of the
# input side as the cells that read in_data and in_valid
set units {frame config scale reassembly ring lane_nw lane_ne lane_sw lane_se}
set centres [dict create]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_([a-z_]+)\.} $name -> unit] || $unit ni $units} continue
  set box [$inst getBBox]
  dict lappend centres $unit [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]]
}
set readers {}
foreach port [concat [get_ports {in_data[*]}] [get_ports in_valid]] {
  set net [[$spare_block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend readers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]]
  }
}
dict set centres input $readers

# Return the mean of a list of points
proc spare_centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Split a unit's cells in two by their nearer of two centres, starting from
# the ends of its wider side
proc spare_split {points} {
  set xs [lsort -real -index 0 $points]
  set ys [lsort -real -index 1 $points]
  if {[lindex $xs end 0] - [lindex $xs 0 0] >= [lindex $ys end 1] - [lindex $ys 0 1]} {
    set seeds [list [lindex $xs 0] [lindex $xs end]]
  } else {
    set seeds [list [lindex $ys 0] [lindex $ys end]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set halves {{} {}}
    foreach point $points {
      lassign $point x y
      set side 0
      set best 1e18
      foreach seed $seeds index {0 1} {
        set distance [expr {abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1])}]
        if {$distance < $best} {
          set best $distance
          set side $index
        }
      }
      lset halves $side [concat [lindex $halves $side] [list $point]]
    }
    if {[llength [lindex $halves 0]] == 0 || [llength [lindex $halves 1]] == 0} break
    set seeds [list [spare_centroid [lindex $halves 0]] [spare_centroid [lindex $halves 1]]]
  }
  return $seeds
}

# Give a unit two groups where its cells lie on average more than 20 um from
# their centre, else one
set spread_limit 20.0
set total 0
set placed {}
foreach unit [concat $units input] {
  if {![dict exists $centres $unit] || [llength [dict get $centres $unit]] == 0} {
    error "spare: no placed cells of unit $unit"
  }
  set points [dict get $centres $unit]
  lassign [spare_centroid $points] x y
  set spread 0.0
  foreach point $points {
    set spread [expr {$spread + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
  }
  set spread [expr {$spread / [llength $points]}]
  set places [expr {$spread > $spread_limit ? [spare_split $points] : [list [list $x $y]]}]
  puts [format "spare: unit %s, %d cells, centre (%.1f, %.1f), mean distance %.1f um" $unit [llength $points] $x $y $spread]
  # Skip a place within 10 um of a group made before: the input side's cells
  # are mostly the frame unit's
  set index 0
  foreach place $places {
    set near 0
    foreach other $placed {
      if {abs([lindex $other 0] - [lindex $place 0]) + abs([lindex $other 1] - [lindex $place 1]) < 10.0} {
        set near 1
      }
    }
    if {$near} {
      puts [format "spare: no group for %s at (%.1f, %.1f), beside another" $unit {*}$place]
      continue
    }
    spare_group $unit$index {*}$place
    lappend placed $place
    incr index
    incr total
  }
}
global_connect
puts "spare: $total groups of [expr {[llength $spare_cells] / 2}] cells"
