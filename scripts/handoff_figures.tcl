# Clock and SRAM figures for the integration notes

# Run with OpenROAD's sta. Alone it starts one session a case and prints the
# FIGURE lines of all of them. FIGURE_CASE makes it run one case:
#   clock_slow, clock_fast  the final top with the partition's views and its own wires
#   sram                    the partition as sign-off timed it, with sign-off's own netlist and wires
#   flat_slow, flat_fast    the flat design, worst slack through each group of partition pins that
#                           FIGURE_GROUPS lists, setup at the slow corner and hold at the fast one
set script [file normalize [info script]]
source [file join [file dirname $script] handoff_libs.tcl]
set platform_dir $::env(PLATFORM_DIR)
set levels $::env(FIGURE_LEVELS)
set plane_run $::env(FIGURE_PLANE_RUN)
set partitions {u_plane_nw u_plane_ne u_plane_sw u_plane_se}
set work_dir $::env(FIGURE_WORK)
set top_sdc $::env(FIGURE_TOP_SDC)
set plane_sdc $::env(FIGURE_PLANE_SDC)

# Run the cases three at a time, one thread each
if {![info exists ::env(FIGURE_CASE)]} {
  set failed 0
  foreach batch {{clock_slow clock_fast sram} {flat_slow flat_fast}} {
    set sessions {}
    foreach case $batch {
      set ::env(FIGURE_CASE) $case
      lappend sessions $case [open "|[list [info nameofexecutable] -no_splash -exit $script] 2>@1" r]
    }
    foreach {case channel} $sessions {
      set output [read $channel]
      if {[catch {close $channel}] || [string first "FIGURE $case done" $output] < 0} {
        puts $output
        puts "figures: the $case session failed"
        incr failed
        continue
      }
      foreach line [split $output "\n"] {
        if {[string match "FIGURE *" $line]} {
          puts $line
        }
      }
    }
  }
  exit [expr {$failed > 0}]
}

set case $::env(FIGURE_CASE)
file mkdir $work_dir

# Return what a report command prints, through a file of this case
proc report_text {args} {
  set file $::work_dir/figures_$::case.txt
  sta::redirect_file_begin $file
  set failed [catch {uplevel 1 $args} message]
  sta::redirect_file_end
  if {$failed} {
    error $message
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Return the mid arrival of a clock's rising edge at a pin
proc pin_arrival {pin clock} {
  set text [report_text report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Return the earliest and latest tree latency behind a clock pin of a view, at a sharp edge
proc view_tree {lib_file pin} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set next [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {KIND;\s*cell_rise\(\w+\)\s*\{\s*values\("([-0-9.eE]+)}]
    if {![regexp $pattern $body -> time]} {
      error "no $kind on $pin in $lib_file"
    }
    lappend times $time
  }
  return $times
}

# Return the path of a report that has the least slack
proc worst_path {text} {
  set worst ""
  set least ""
  foreach path [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
    if {[regexp {(-?[0-9.]+)\s+slack} $path -> slack] && ($least eq "" || $slack < $least)} {
      set least $slack
      set worst $path
    }
  }
  return $worst
}

if {[string match flat_* $case]} {
  set corner [string range $case 5 end]
  set check [dict get {slow max fast min} $corner]
  require_files $::env(FIGURE_GROUPS) $levels/sdn_top/6_final.v $levels/sdn_top/6_final.spef \
    $levels/sdn_plane/6_final.v $levels/sdn_plane/6_final.spef $top_sdc
  read_corner_libs $platform_dir $corner
  read_verilog $levels/sdn_plane/6_final.v
  read_verilog $levels/sdn_top/6_final.v
  link_design sdn_top
  read_spef $levels/sdn_top/6_final.spef
  foreach partition $partitions {
    read_spef -path $partition $levels/sdn_plane/6_final.spef
  }
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_CORNER) $corner
  set ::clock_tree_built 1
  read_sdc $top_sdc
  set_propagated_clock [all_clocks]

  # Print the worst path through each group of partition pins in each place
  set file [open $::env(FIGURE_GROUPS)]
  foreach line [split [read $file] "\n"] {
    if {![llength $line]} continue
    set group [lindex $line 0]
    foreach partition $partitions {
      set pins [get_pins [lmap pin [lrange $line 1 end] {format %s/%s $partition $pin}]]
      set paths [find_timing_paths -through $pins -path_delay $check]
      set slack none
      if {[llength $paths]} {
        set slack [format %.2f [get_property [lindex $paths 0] slack]]
      }
      puts "FIGURE flat $corner $group $partition [dict get {max setup min hold} $check] $slack"
    }
  }
  close $file
} elseif {[string match clock_* $case]} {
  set corner [string range $case 6 end]
  set plane_lib $levels/sdn_plane/sdn_plane_$corner.lib
  require_files $plane_lib $levels/sdn_top/6_final.v $levels/sdn_top/6_final.spef $top_sdc
  read_corner_libs $platform_dir $corner
  read_liberty $plane_lib
  read_verilog $levels/sdn_top/6_final.v
  link_design sdn_top
  read_spef $levels/sdn_top/6_final.spef
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_CORNER) $corner
  set ::clock_tree_built 1
  read_sdc $top_sdc
  set_propagated_clock [all_clocks]

  # Print each clock's latency to the top's registers, the partition pins and
  # the registers behind them
  foreach clock {clk ring_clk} {
    set text [report_text report_clock_latency -clocks $clock -include_internal_latency -digits 1]
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\n\s+([-0-9.]+)\s+skew} $text -> low high skew]} {
      error "unparsed clock latency of $clock"
    }
    lassign [view_tree $plane_lib $clock] inside_low inside_high
    set pins [lmap partition $partitions {format %.1f [pin_arrival $partition/$clock $clock]}]
    puts [format "FIGURE clock %s %s mean %.1f min %s max %s skew %s inside %s %s pins %s" $corner $clock \
      [mean_clock_arrival $clock] $low $high $skew $inside_low $inside_high $pins]
  }
} else {
  set netlist $plane_run/layout/final.v
  set spef $plane_run/parasitics/SS.spef
  require_files $netlist $spef $plane_sdc
  read_corner_libs $platform_dir slow
  read_verilog $netlist
  link_design sdn_plane
  read_spef $spef
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_CORNER) slow
  set ::clock_tree_built 1
  read_sdc $plane_sdc
  set_propagated_clock [all_clocks]
  puts [format "FIGURE sram worst %.2f" [expr {[sta::worst_slack_cmd max] * 1e12}]]

  # Print the worst setup path launched by each SRAM's read and captured at
  # its inputs. A report holds a path for each path group, so take the one
  # with the least slack.
  foreach cell [lsort [lmap cell [get_cells -filter "ref_name =~ fakeram*"] {get_full_name $cell}]] {
    set master [get_property [get_cells $cell] ref_name]
    set outputs [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    set inputs [get_pins -of_objects [get_cells $cell] -filter "direction == input && name != clk"]
    set path [worst_path [report_text report_checks -through $outputs -path_delay max -format full -digits 2]]
    if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+\S+/rd_out\[\d+\]} $path -> read]
        || ![regexp {(-?[0-9.]+)\s+slack} $path -> slack]} {
      error "no read path from $cell:\n$path"
    }
    puts "FIGURE sram launch $cell $master $slack $read"
    set path [worst_path [report_text report_checks -to $inputs -path_delay max -format full -digits 2]]
    set arrival [string range $path 0 [string first "data arrival time" $path]]
    if {![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library setup time} $path -> setup]
        || ![regexp {(-?[0-9.]+)\s+slack} $path -> slack]
        || ![llength [set ends [regexp -all -inline {(\S+/\S+) \(fakeram} $arrival]]]} {
      error "no input path into $cell:\n$path"
    }
    puts "FIGURE sram capture $cell $master $slack [expr {-$setup}] [lindex $ends end]"
  }
}
puts "FIGURE $case done"
