# Clock trees across the hierarchy

# Run with OpenROAD's sta from the project's root:
#   sta -exit tests/clocks/clock_check.tcl
# Alone it runs one session for each corner and prints the verdict.
# CLOCK_CORNER makes it measure that one corner.

set script [file normalize [info script]]
set root [file dirname [file dirname [file dirname $script]]]
cd $root
source tests/flat/flat_load.tcl
set clocks {clk ring_clk}
set corners {slow fast}

# Limits in ps: the skew of the top's own tree and of a partition's tree, and
# the largest offset of a partition's mean arrival from the top's, by corner
set skew_limits {top 28.0 partition 33.0}
set balance_limits {slow 40.4 fast 22.9}

# Run every corner in a session of its own
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed 0
  foreach file [missing_flat_inputs] {
    puts "clocks: missing $file"
    incr failed
  }
  if {$failed} {
    puts "CLOCKS FAIL (missing files)"
    exit 1
  }

  # Start the sessions side by side and gather their lines
  set sessions {}
  foreach corner $corners {
    puts "clocks: measuring the $corner corner"
    set ::env(CLOCK_CORNER) $corner
    lappend sessions [list $corner [open "|[list [info nameofexecutable] -no_splash -exit $script] 2>@1" r]]
  }
  unset ::env(CLOCK_CORNER)
  set trees {}
  set pins {}
  foreach session $sessions {
    lassign $session corner channel
    set output [read $channel]
    if {[catch {close $channel}] || [string first "clocks: $corner done" $output] < 0} {
      puts $output
      puts "clocks: the $corner session failed"
      incr failed
      continue
    }
    foreach line [split $output "\n"] {
      switch -glob -- $line {
        "clocks:*" { puts $line }
        "TREE *" { dict set trees [lrange $line 1 3] [lrange $line 4 end] }
        "PIN *" { dict set pins [lrange $line 1 3] [lindex $line 4] }
      }
    }
  }

  # Judge the insertion delay and skew of every tree
  puts ""
  puts "insertion delay from the clock port to the register and SRAM clock pins, in ps"
  puts [format "%-8s %-6s %-12s %6s %8s %8s %8s %7s %7s  %s" clock corner scope sinks min max mean skew limit result]
  foreach corner $corners {
    foreach clock $clocks {
      foreach scope [concat top $flat_partitions whole] {
        if {![dict exists $trees [list $corner $clock $scope]]} {
          puts "clocks: no figures of $clock at the $corner corner in $scope"
          incr failed
          continue
        }
        lassign [dict get $trees [list $corner $clock $scope]] sinks unread low high mean
        if {$scope eq "top"} {
          set limit [dict get $skew_limits top]
        } elseif {$scope eq "whole"} {
          set limit [expr {[dict get $skew_limits partition] + [dict get $balance_limits $corner]}]
        } else {
          set limit [dict get $skew_limits partition]
        }
        set skew [expr {$high - $low}]
        set result PASS
        if {$sinks == 0 || $unread > 0} {
          puts "clocks: $clock at the $corner corner in $scope has $sinks sinks, $unread of them without an arrival"
          set result FAIL
        } elseif {$skew > $limit} {
          set result FAIL
        }
        if {$result eq "FAIL"} {
          incr failed
        }
        puts [format "%-8s %-6s %-12s %6d %8.1f %8.1f %8.1f %7.1f %7.1f  %s" \
          $clock $corner $scope $sinks $low $high $mean $skew $limit $result]
      }
    }
  }

  # Judge each partition's mean arrival against the top's registers
  puts ""
  puts "partition clock pins: arrival at the pin, insertion inside the partition, and the balance of the"
  puts "partition's mean arrival (pin plus mean inside) against the mean of the top's own registers, in ps"
  puts [format "%-8s %-6s %-12s %8s %8s %8s %8s %8s %8s %7s  %s" \
    clock corner partition pin "in min" "in max" "in mean" "top mean" balance limit result]
  foreach corner $corners {
    set limit [dict get $balance_limits $corner]
    foreach clock $clocks {
      foreach partition $flat_partitions {
        set key [list $corner $clock $partition]
        set top_key [list $corner $clock top]
        if {![dict exists $pins $key] || [dict get $pins $key] eq "none" || ![dict exists $trees $key]
            || ![dict exists $trees $top_key]} {
          puts "clocks: no pin arrival or mean of $clock at the $corner corner for $partition"
          incr failed
          continue
        }
        set arrival [dict get $pins $key]
        lassign [dict get $trees $key] sinks unread low high mean
        set top_mean [lindex [dict get $trees $top_key] 4]
        set balance [expr {$mean - $top_mean}]
        set result PASS
        if {abs($balance) > $limit} {
          set result FAIL
          incr failed
        }
        puts [format "%-8s %-6s %-12s %8.1f %8.1f %8.1f %8.1f %8.1f %+8.1f %7.1f  %s" \
          $clock $corner $partition $arrival [expr {$low - $arrival}] [expr {$high - $arrival}] \
          [expr {$mean - $arrival}] $top_mean $balance $limit $result]
      }
    }
  }

  if {$failed} {
    puts "CLOCKS FAIL ($failed misses)"
    exit 1
  }
  puts "CLOCKS PASS"
  exit 0
}

set corner $::env(CLOCK_CORNER)
load_flat func $corner

# Take the derates off, so that the figures are the trees' own delays
unset_timing_derate

# Return the rise arrival at a pin, late at the slow corner and early at the fast one
proc rise_arrival {pin} {
  set property [dict get {slow arrival_max_rise fast arrival_min_rise} $::corner]
  if {[catch {get_property $pin $property} time] || ![string is double -strict $time] || abs($time) > 1e6} {
    return none
  }
  return $time
}

# Return the scope of a sink: the partition it stands in, or the top
proc scope_of {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::flat_partitions} {
    return $head
  }
  return top
}

foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    puts "clocks: $corner has no clock $clock"
    continue
  }

  # Collect the register clock pins behind the clock, which are the sinks,
  # leaving out the clock gates, which belong to the tree
  set sinks {}
  set spares 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    # Spare flops sit behind clock gates tied shut, so no edge arrives at them.
    if {[string match spare_* [lindex [split [get_full_name $cell] /] end]]} {
      incr spares
      continue
    }
    if {![string match ICG* [get_property $cell ref_name]]} {
      lappend sinks $pin
    }
  }
  if {$spares} {
    puts "clocks: $corner $clock, $spares spare flops left out"
  }

  # Add the SRAM clock pins that the clock reaches
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set pin [get_pins -quiet [get_full_name $cell]/clk]
    if {[llength $pin] && [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} {
      lappend sinks $pin
    }
  }

  # Sort the arrivals by scope
  set arrivals {}
  set unread {}
  foreach scope [concat top $flat_partitions] {
    dict set arrivals $scope {}
    dict set unread $scope 0
  }
  foreach pin $sinks {
    set scope [scope_of [get_full_name $pin]]
    set time [rise_arrival $pin]
    if {$time eq "none"} {
      dict incr unread $scope
    } else {
      dict lappend arrivals $scope $time
    }
  }
  set all {}
  set all_unread 0
  foreach scope [concat top $flat_partitions] {
    set times [dict get $arrivals $scope]
    set missing [dict get $unread $scope]
    lappend all {*}$times
    incr all_unread $missing
    if {[llength $times]} {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "TREE %s %s %s %d %d %.3f %.3f %.3f" $corner $clock $scope [expr {[llength $times] + $missing}] \
        $missing [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    } else {
      puts "TREE $corner $clock $scope $missing $missing 0 0 0"
    }
  }
  if {[llength $all]} {
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts [format "TREE %s %s whole %d %d %.3f %.3f %.3f" $corner $clock [expr {[llength $all] + $all_unread}] \
      $all_unread [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean]
  }

  # Take each partition's clock pin at the cells that its net reaches inside,
  # which is the root buffer of the partition's tree
  foreach partition $flat_partitions {
    set times {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $partition/$clock] -filter "direction == input"] {
      set time [rise_arrival $load]
      if {$time ne "none"} {
        lappend times $time
      }
    }
    set arrival none
    if {[llength $times]} {
      set arrival [format %.3f [tcl::mathfunc::min {*}$times]]
    }
    puts "PIN $corner $clock $partition $arrival"
  }
}
puts "clocks: $corner done"
