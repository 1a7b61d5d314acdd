# Top timing view against flat timing

# Run with OpenROAD's sta. Alone it starts three sessions side by side and
# judges their slacks. HANDOFF_CASE makes it time one of them:
#   anchor  the flat design with the top's own constraints, as the flat timing script reads it
#   flat    the flat design with the port constraints alone, on ideal clock edges and without derate
#   model   the top's slow timing view with the same port constraints, its clocks propagated
set script [file normalize [info script]]
source [file join [file dirname $script] handoff_libs.tcl]
set platform_dir $::env(PLATFORM_DIR)
set work_dir $::env(HANDOFF_WORK)
set port_sdc $work_dir/check_ports.sdc
set wrapper $work_dir/check_model.v
set partitions {u_plane_nw u_plane_ne u_plane_sw u_plane_se}

# Return the slack of the worst path of one kind from an input or to an output
proc port_slack {port check} {
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $check]
  } else {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $check]
  }
  if {![llength $paths]} {
    return none
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

# Print the setup and hold slack of some ports, or of every port but the clocks
proc print_slacks {case {ports {}}} {
  if {![llength $ports]} {
    set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
  }
  foreach port $ports {
    if {$port in {clk ring_clk}} continue
    foreach check {max min} {
      puts "SLACK $case $port $check [port_slack $port $check]"
    }
  }
}

# Link the top with the partition's own netlist in each place, and their wires
proc read_flat {} {
  read_corner_libs $::platform_dir slow
  read_verilog $::env(FLAT_PLANE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design sdn_top
  read_spef $::env(FLAT_TOP_SPEF)
  foreach partition $::partitions {
    read_spef -path $partition $::env(FLAT_PLANE_SPEF)
  }
}

if {[info exists ::env(HANDOFF_CASE)]} {
  set case $::env(HANDOFF_CASE)
  if {$case eq "anchor"} {
    read_flat
    set ::env(SIGNOFF_MODE) func
    set ::env(SIGNOFF_CORNER) slow
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_TOP_SDC_ORIGINAL)
    set_propagated_clock [all_clocks]
    print_slacks $case $::env(HANDOFF_ANCHOR_PORTS)
    puts "check: $case done"
    exit 0
  } elseif {$case eq "flat"} {
    read_flat
    read_sdc $port_sdc
    set_propagated_clock [all_clocks]
  } else {
    read_corner_libs $platform_dir slow
    read_liberty $::env(HANDOFF_TOP_LIB)
    read_verilog $wrapper
    link_design sdn_top_model
    read_sdc $port_sdc

    # Propagate the clocks, so that the timer adds the view's clock tree paths
    set_propagated_clock [all_clocks]
  }
  print_slacks $case
  puts "check: $case done"
  exit 0
}

# Inputs
set top_lib $::env(HANDOFF_TOP_LIB)
set top_sdc $::env(HANDOFF_TOP_SDC)
set top_netlist $::env(HANDOFF_TOP_NETLIST)
set flat_log $::env(FLAT_LOG)
set tolerance $::env(HANDOFF_TOLERANCE)
set pessimism $::env(HANDOFF_PESSIMISM)
require_files $top_lib $top_sdc $top_netlist $flat_log $::env(HANDOFF_TOP_SDC_ORIGINAL) \
  $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PLANE_NETLIST) $::env(FLAT_PLANE_SPEF)
file mkdir $work_dir

# Keep the port constraints of the hand-off SDC, on ideal clock edges. The
# view holds the clock's insertion delay in its arcs, so a reference pin
# inside the top has no meaning to it.
set kept {create_clock set_clock_uncertainty set_input_delay set_output_delay set_load set_driving_cell
  set_case_analysis}
set lines {}
set file [open $top_sdc]
foreach line [split [read $file] "\n"] {
  if {[lindex [split $line] 0] ni $kept} continue
  regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $line "" line
  lappend lines $line
}
close $file
if {![llength [lsearch -all $lines set_input_delay*]] || ![llength [lsearch -all $lines create_clock*]]} {
  puts "HANDOFF CHECK FAIL: no clocks or input delays in $top_sdc"
  exit 1
}
set file [open $port_sdc w]
puts $file [join $lines "\n"]
close $file
puts "check: [llength $lines] port constraints from $top_sdc"

# Wrap the view in a module with the top's own ports
set file [open $top_netlist]
set header {}
set ports {}
set started 0
while {[gets $file line] >= 0} {
  if {[string match "module sdn_top*" $line]} {
    set started 1
    continue
  }
  if {!$started} continue
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend header $line
    lappend ports $name
  } elseif {[llength $ports] && ![string match "*(*" $line] && [string trim $line] eq ""} {
    break
  }
}
close $file
if {![llength $ports]} {
  puts "HANDOFF CHECK FAIL: no port declarations in $top_netlist"
  exit 1
}
set file [open $wrapper w]
puts $file "module sdn_top_model ([join $ports {, }]);"
puts $file [join $header "\n"]
puts $file "  sdn_top u_top ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $file "endmodule"
close $file

# Take the scan port figures at the slow corner of the functional mode from
# the flat timing log, which the anchor must give again to their printed tenth
set logged {}
set file [open $flat_log]
foreach line [split [read $file] "\n"] {
  if {[llength $line] != 8 || [lrange $line 0 1] ne {func slow} || [lindex $line 5] ne "scan"} continue
  lassign $line mode corner partition direction kind group slack path
  lassign [split [string map {-> " "} $path]] start end
  set port [expr {$direction eq "in" ? $start : $end}]
  lappend logged [list $port [dict get {setup max hold min} $kind] $slack]
}
close $file
if {[llength $logged] != 16} {
  puts "HANDOFF CHECK FAIL: [llength $logged] of 16 scan port figures found in $flat_log"
  exit 1
}
set ::env(HANDOFF_ANCHOR_PORTS) [lsort -unique [lmap figure $logged {lindex $figure 0}]]

# Start the three sessions, one thread each, and gather their slacks
set sessions {}
foreach case {anchor flat model} {
  puts "check: timing the $case case"
  set ::env(HANDOFF_CASE) $case
  lappend sessions $case [open "|[list [info nameofexecutable] -no_splash -exit $script] 2>@1" r]
}
unset ::env(HANDOFF_CASE)
set slacks {}
set failed 0
foreach {case channel} $sessions {
  set output [read $channel]
  if {[catch {close $channel}] || [string first "check: $case done" $output] < 0} {
    puts $output
    puts "check: the $case session failed"
    incr failed
    continue
  }
  foreach line [split $output "\n"] {
    if {[lindex $line 0] eq "SLACK"} {
      lassign $line word case port check slack
      dict set slacks $case $port $check $slack
    }
  }
}
if {$failed} {
  puts "HANDOFF CHECK FAIL ($failed sessions failed)"
  exit 1
}

# Hold the anchor to the flat timing log
set failed 0
foreach figure $logged {
  lassign $figure port check slack
  set own none
  if {[dict exists $slacks anchor $port $check]} {
    set own [dict get $slacks anchor $port $check]
  }
  set verdict ok
  if {$own eq "none" || abs($own - $slack) > 0.051} {
    set verdict FAIL
    incr failed
  }
  puts [format "anchor %-13s %-5s log %8s  own %8s  %s" $port [dict get {max setup min hold} $check] $slack $own \
    $verdict]
}

# Compare the view with the flat design, port by port, and show the worst of each bus
set compared 0
set worst {}
dict for {port checks} [dict get $slacks flat] {
  dict for {check flat} $checks {
    set model [dict get $slacks model $port $check]
    set bus [regsub {\[\d+\]$} $port {}]
    if {$flat eq "none" && $model eq "none"} continue
    if {$flat eq "none" || $model eq "none"} {
      puts "check: $port $check flat $flat, model $model"
      incr failed
      continue
    }
    incr compared

    # A view that times a port better than the flat design hides a miss, so
    # that side gets the tight bound. A worse one only costs margin.
    set difference [expr {$model - $flat}]
    if {$difference > $tolerance || $difference < -$pessimism} {
      puts [format "check: %s %s flat %.2f model %.2f differs by %+.2f ps" $port $check $flat $model $difference]
      incr failed
    }
    set key "$bus $check"
    if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 2])} {
      dict set worst $key [list $flat $model $difference $port]
    }
  }
}
puts ""
puts "largest difference of each bus, view less flat (ps)"
puts [format "%-14s %-5s %9s %9s %9s  %s" bus check flat model diff port]
foreach key [lsort [dict keys $worst]] {
  lassign $key bus check
  lassign [dict get $worst $key] flat model difference port
  puts [format "%-14s %-5s %9.2f %9.2f %+9.2f  %s" $bus [dict get {max setup min hold} $check] $flat $model \
    $difference $port]
}
if {$compared == 0} {
  puts "check: no port was timed in both"
  incr failed
}
if {$failed} {
  puts "HANDOFF CHECK FAIL ($failed misses, bounds +$tolerance and -$pessimism ps, $compared slacks compared)"
  exit 1
}
puts "HANDOFF CHECK PASS ($compared slacks within +$tolerance and -$pessimism ps, [llength $logged] flat log figures reproduced)"
