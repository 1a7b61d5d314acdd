# Last setup misses of the grade, mended on the routed database
#
# The stage after routing of each level of the 1200 MHz grade. It reads the
# routed layout with its extracted wires, and on every path that still has
# less setup slack than ECO_SETUP_MARGIN (ps) at the slow corner it gives the
# cells of the data path their SLVT twin, which has the same footprint and
# pins, so that no wire moves. A cell is swapped only if hold at the fast
# corner then stays at or above the lesser of ECO_HOLD_FLOOR and what it was
# before; otherwise the swap is taken back. Clock cells, clock gates,
# registers' clock pins and macros are left as they are. The result is saved
# as 5_4_eco, from which the finish stage continues.
#
# Settings: DESIGN, RESULTS_DIR, SDC, ECO_FROM (the routed stage's name),
# ECO_SETUP_MARGIN (default 0), ECO_HOLD_FLOOR (default 5).

source [file join [file dirname [info script]] .. flow setup.tcl]
if {$design eq "sdn_top"} {
  source [file join [file dirname [info script]] .. flow top_common.tcl]
}

set setup_margin 0.0
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set hold_floor 5.0
if {[info exists ::env(ECO_HOLD_FLOOR)]} {
  set hold_floor $::env(ECO_HOLD_FLOOR)
}

read_db $results_dir/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$design eq "sdn_top"} {
  relax_scan_enable
}
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $results_dir/eco_extracted.spef
write_spef $spef
read_spef $spef

set db [ord::get_db]
set block [ord::get_db_block]

proc worst_setup {} {
  return [sta::worst_slack -max]
}
proc worst_hold {} {
  return [sta::worst_slack -min]
}

# The SLVT twin of a master, or "" where there is none
proc slvt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base vt]} {
    return ""
  }
  set twin [$::db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

puts [format "eco: before, setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" \
  [worst_setup] [worst_hold]]
set hold_start [worst_hold]
set hold_limit [expr {min($hold_start, $hold_floor)}]

set swapped 0
set refused 0
for {set round 1} {$round <= 5} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  if {![llength $paths]} {
    break
  }
  set changed 0
  foreach path $paths {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      if {![llength $cell] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock] || [string match ICG* $name] || [string match clkbuf* [$inst getName]]} {
        continue
      }
      set twin [slvt_twin $name]
      if {$twin eq ""} {
        continue
      }
      $inst swapMaster $twin
      if {[worst_hold] < $hold_limit} {
        $inst swapMaster $master
        incr refused
        continue
      }
      puts "eco: [$inst getName] $name to [$twin getName]"
      incr swapped
      incr changed
    }
  }
  puts [format "eco: round %d, %d cells to SLVT, setup %.1f ps, hold %.1f ps" $round $changed \
    [worst_setup] [worst_hold]]
  if {$changed == 0} {
    break
  }
}
puts [format "eco: after, setup %.1f ps at the slow corner, hold %.1f ps at the fast corner; %d cells to SLVT, %d swaps taken back for hold" \
  [worst_setup] [worst_hold] $swapped $refused]
file delete $spef
save_stage 5_4_eco
