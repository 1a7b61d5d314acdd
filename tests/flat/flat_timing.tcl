# Flat timing across the partition edges

# Run with OpenROAD's sta from the project's root:
#   sta -exit tests/flat/flat_timing.tcl
# Alone it runs one session for each mode and corner and prints the verdict.
# FLAT_MODE and FLAT_CORNER make it time that one case.

set script [file normalize [info script]]
set root [file dirname [file dirname [file dirname $script]]]
cd $root
set modes {func shift}
set corners {slow fast}
source tests/flat/flat_load.tcl
set partitions $flat_partitions

# Run every case in a session of its own, so that each reads one corner alone
if {![info exists ::env(FLAT_MODE)]} {
  set failed 0
  foreach file [missing_flat_inputs] {
    puts "flat: missing $file"
    incr failed
  }
  if {$failed} {
    puts "FLAT FAIL (missing files)"
    exit 1
  }
  # Start the four sessions side by side, one thread each, and gather their lines
  set sessions {}
  foreach mode $modes {
    foreach corner $corners {
      puts "flat: timing $mode at the $corner corner"
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      lappend sessions [list $mode $corner [open "|[list [info nameofexecutable] -no_splash -exit $script] 2>@1" r]]
    }
  }
  unset ::env(FLAT_MODE) ::env(FLAT_CORNER)
  set results {}
  set wires {}
  foreach session $sessions {
    lassign $session mode corner channel
    set output [read $channel]
    if {[catch {close $channel}] || [string first "flat: $mode $corner done" $output] < 0} {
      puts $output
      puts "flat: the $mode $corner session failed"
      incr failed
      continue
    }
    foreach line [split $output "\n"] {
      if {[string match "flat:*" $line]} {
        puts $line
      }
      if {[string match "EDGE *" $line]} {
        lappend results $line
      }
      if {[string match "WIRES *" $line]} {
        lappend wires $line
      }
    }
  }

  # Judge every edge of every case
  puts ""
  puts [format "%-6s %-5s %-10s %-6s %-6s %-9s %9s  %s" mode corner partition dir check pins slack path]
  foreach line $results {
    lassign $line word mode corner partition direction check scope slack endpoint
    puts [format "%-6s %-5s %-10s %-6s %-6s %-9s %9s  %s" $mode $corner $partition $direction $check $scope \
      $slack $endpoint]
    if {$slack eq "none" || $slack < 0} {
      incr failed
    }
  }
  foreach line $wires {
    lassign $line word mode corner loaded
    if {$loaded > 0} {
      puts "flat: $mode $corner has $loaded loaded nets without parasitics"
      incr failed
    }
  }
  if {[llength $wires] != [llength $sessions]} {
    puts "flat: [llength $wires] of [llength $sessions] sessions counted their parasitics"
    incr failed
  }
  set expected [expr {[llength $modes] * [llength $corners] * [llength $partitions] * 8}]
  if {[llength $results] != $expected} {
    puts "flat: [llength $results] of $expected edge results came back"
    incr failed
  }
  if {$failed} {
    puts "FLAT FAIL ($failed misses)"
    exit 1
  }
  puts "FLAT PASS"
  exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
load_flat $mode $corner

# Count the drivers without parasitics, and those of them that drive a load,
# which must be none
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
set unannotated 0
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet [string map {\\ ""} $name]]
  if {![llength $pin]} continue
  incr unannotated
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "flat: no parasitics on the loaded net of $name"
    incr loaded
  }
}
puts "flat: $mode $corner, $unannotated drivers without parasitics, $loaded of them loaded"
puts "WIRES $mode $corner $loaded"

# Return the slack, start and end of the worst path of one kind through some pins
proc worst_through {pins check} {
  with_output_to_variable text [list report_checks -path_delay $check -through $pins -format full -digits 1]
  set slack none
  set start ""
  set end ""
  regexp {Startpoint: (\S+)} $text -> start
  regexp {Endpoint: (\S+)} $text -> end
  regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack
  return [list $slack $start $end]
}

# Time the paths into and out of each partition, the buses apart from the
# scan pins, which the top joins to its ports alone
puts "flat: $mode $corner, clk mean arrival [format %.1f [mean_clock_arrival clk]] ps"
foreach partition $partitions {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $partition]] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name in {clk ring_clk}} continue
    set direction [dict get {input in output out} [get_property $pin direction]]
    set group [expr {[string match scan_* $name] ? "scan" : "bus"}]
    dict lappend pins "$direction $group" $pin
  }
  foreach key [lsort [dict keys $pins]] {
    lassign $key direction group
    foreach check {max min} {
      lassign [worst_through [dict get $pins $key] $check] slack start end
      set kind [dict get {max setup min hold} $check]
      puts "EDGE $mode $corner $partition $direction $kind $group $slack $start->$end"
    }
  }
}

# Show the worst slack of the whole flat design too
with_output_to_variable setup [list report_worst_slack -max -digits 1]
with_output_to_variable hold [list report_worst_slack -min -digits 1]
puts "flat: $mode $corner, whole design: [string trim $setup], [string trim $hold]"
puts "flat: $mode $corner done"
