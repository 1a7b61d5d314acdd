# Spare groups and revision cells

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDefUnits]
set spare_halo [expr {round(1.08 * $spare_dbu)}]

# Read the cells of one group: name in the group, kit cell
set spare_cells {}
set list_file [open $::env(SPARE_CELLS)]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no kit cell $master_name"
  }
  lappend spare_cells $name $master
}
close $list_file

# Return the width of a row of cells of the group
proc spare_row_width {names} {
  set width 0
  foreach name $names {
    incr width [[dict get $::spare_cells $name] getWidth]
  }
  return $width
}

# Split the group in two rows: the clock gate between its flops in one, the
# other cells in the other with the tie cell in the middle, then even out
proc spare_rows {} {
  set first {}
  set second {}
  foreach {name master} $::spare_cells {
    if {[regexp {^(SDF|ICG)} [$master getName]]} {
      lappend first $name
    } else {
      lappend second $name
    }
  }
  set flops [lsearch -all -inline -regexp $first {^flop}]
  set gates [lsearch -all -inline -regexp $first {^gate}]
  set first [concat [lrange $flops 0 0] $gates [lrange $flops 1 end]]
  while {[llength $second] > 1} {
    set last [lindex $second end]
    if {[lindex $last 0] eq "tie"} break
    set moved [expr {max([spare_row_width [concat $first [list $last]]], [spare_row_width [lrange $second 0 end-1]])}]
    if {$moved >= max([spare_row_width $first], [spare_row_width $second])} break
    lappend first $last
    set second [lrange $second 0 end-1]
  }
  set tie [lsearch -exact $second tie]
  if {$tie >= 0} {
    set second [lreplace $second $tie $tie]
    set middle [expr {[llength $second] / 2}]
    set second [linsert $second $middle tie]
  }
  return [list $first $second [spare_row_width $first] [spare_row_width $second]]
}

# Collect the rows and what already holds their sites: fixed cells, macros and
# blockages
proc spare_collect_sites {} {
  set ::spare_rows_at [dict create]
  set ::spare_taken [dict create]
  foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set ::spare_row_height [[[lindex [$::spare_block getRows] 0] getSite] getHeight]
  foreach inst [$::spare_block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
        && ![string match TAPCELL* [[$inst getMaster] getName]]} continue
    spare_take [$inst getBBox]
  }
  foreach blockage [$::spare_block getBlockages] {
    spare_take [$blockage getBBox]
  }
}

# Mark the sites under a box as taken
proc spare_take {box} {
  foreach y [dict keys $::spare_rows_at] {
    if {$y + $::spare_row_height <= [$box yMin] || $y >= [$box yMax]} continue
    dict lappend ::spare_taken $y [list [$box xMin] [$box xMax]]
  }
}

# Return the free spans of the row at y, as {x1 x2} pairs
proc spare_free {y} {
  set free {}
  foreach segment [dict get $::spare_rows_at $y] {
    lassign $segment x1 x2
    set spans [list [list $x1 $x2]]
    if {[dict exists $::spare_taken $y]} {
      foreach taken [dict get $::spare_taken $y] {
        lassign $taken t1 t2
        set cut {}
        foreach span $spans {
          lassign $span s1 s2
          if {$t2 <= $s1 || $t1 >= $s2} {
            lappend cut $span
            continue
          }
          if {$t1 > $s1} { lappend cut [list $s1 $t1] }
          if {$t2 < $s2} { lappend cut [list $t2 $s2] }
        }
        set spans $cut
      }
    }
    set free [concat $free $spans]
  }
  return $free
}

# Find the legal place of two rows of widths first and second whose centre is
# nearest to (x, y), in dbu: return the lower row's y, the orientations and
# the two rows' start
proc spare_find_place {x y first second} {
  set site [lindex [lindex [dict get $::spare_rows_at [lindex [dict keys $::spare_rows_at] 0]] 0] 3]
  set core_x [[$::spare_block getCoreArea] xMin]
  set shift [expr {(($first - $second) / 2 / $site) * $site}]
  set best ""
  set best_cost 1e18
  foreach lower [lsort -integer [dict keys $::spare_rows_at]] {
    set upper [expr {$lower + $::spare_row_height}]
    if {![dict exists $::spare_rows_at $upper]} continue
    set cost_y [expr {abs($upper - $y)}]
    if {$cost_y >= $best_cost} continue
    set target [expr {$x - $first / 2}]
    foreach span_a [spare_free $lower] {
      lassign $span_a a1 a2
      foreach span_b [spare_free $upper] {
        lassign $span_b b1 b2
        set low [expr {max($a1, $b1 - $shift)}]
        set high [expr {min($a2 - $first, $b2 - $second - $shift)}]
        set low [expr {$core_x + int(ceil(double($low - $core_x) / $site)) * $site}]
        set high [expr {$core_x + int(floor(double($high - $core_x) / $site)) * $site}]
        if {$high < $low} continue
        set start [expr {min(max($target, $low), $high)}]
        set start [expr {$core_x + round(double($start - $core_x) / $site) * $site}]
        if {$start < $low} { incr start $site }
        if {$start > $high} { incr start -$site }
        set cost [expr {abs($start - $target) + $cost_y}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $lower $start [expr {$start + $shift}]]
        }
      }
    }
  }
  if {$best eq ""} {
    error "spare: no room for a group near ([expr {$x / double($::spare_dbu)}], [expr {$y / double($::spare_dbu)}])"
  }
  return $best
}

# Make one group, near (x, y) in um, fixed on legal sites: every input tied
# low by the group's tie cell, the clock gate on clk with its flops behind it
proc spare_group {group x y} {
  lassign [spare_rows] first second first_width second_width
  lassign [spare_find_place [expr {round($x * $::spare_dbu)}] [expr {round($y * $::spare_dbu)}] \
    $first_width $second_width] lower first_x second_x
  set block $::spare_block
  set low [odb::dbNet_create $block spare_${group}_low]
  set gated [odb::dbNet_create $block spare_${group}_gclk]
  set clock [[$block findBTerm clk] getNet]
  foreach names [list $first $second] row_y [list $lower [expr {$lower + $::spare_row_height}]] \
    row_x [list $first_x $second_x] {
    set orient [lindex [lindex [dict get $::spare_rows_at $row_y] 0] 2]
    foreach name $names {
      set master [dict get $::spare_cells $name]
      set inst [odb::dbInst_create $block $master spare_${group}_$name]
      $inst setOrient $orient
      $inst setLocation $row_x $row_y
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      spare_take $box
      incr row_x [$master getWidth]
      set sequential [regexp {^(SDF|ICG)} [$master getName]]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$inst findITerm [$mterm getName]]
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {[string match TIE* [$master getName]]} {
            $pin connect $low
          } elseif {[string match ICG* [$master getName]]} {
            $pin connect $gated
          }
        } elseif {[$mterm getName] eq "CLK"} {
          $pin connect [expr {[string match ICG* [$master getName]] ? $clock : $gated}]
        } else {
          $pin connect $low
        }
      }
      if {!$sequential} {
        $inst setDoNotTouch 1
      }
    }
  }
  $low setDoNotTouch 1
  puts [format "spare: group %s at (%.2f, %.2f), %d cells" $group \
    [expr {($first_x + $first_width / 2.0) / $::spare_dbu}] \
    [expr {($lower + $::spare_row_height) / double($::spare_dbu)}] [llength [concat $first $second]]]
}

# Put each unused revision cell beside the one that drives the read mux
proc spare_revision {} {
  set pairs [dict create]
  foreach inst [$::spare_block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*u_revision\.g_bit\[[0-9]+\])\.u_(high|low)$} $name -> bit]} {
      dict lappend pairs $bit $inst
    }
  }
  foreach bit [lsort [dict keys $pairs]] {
    set used ""
    set unused ""
    foreach inst [dict get $pairs $bit] {
      $inst setDoNotTouch 1
      set loads 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
      }
      if {$loads > 0} {
        set used $inst
      } else {
        set unused $inst
      }
    }
    if {$used eq "" || $unused eq ""} {
      error "spare: $bit has no used and unused pair of tie cells"
    }
    lassign [$used getLocation] x y
    $unused setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
    $unused setPlacementStatus PLACED
    puts "spare: [$unused getName] beside [$used getName]"
  }
}
