# Read-back of the hand-off constraints

# Run with OpenROAD's sta. Alone it reads the original constraints and the
# hand-off copy in a session each, on the final netlist, and compares them.
set script [file normalize [info script]]
source [file join [file dirname $script] handoff_libs.tcl]
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set netlist $::env(HANDOFF_NETLIST)
set original $::env(HANDOFF_SDC_ORIGINAL)
set handoff $::env(HANDOFF_SDC)
set platform_dir $::env(PLATFORM_DIR)

# Read a second file after the hand-off copy, such as the partition's budgets
set extra {}
if {[info exists ::env(HANDOFF_SDC_EXTRA)]} {
  set extra $::env(HANDOFF_SDC_EXTRA)
}

if {![info exists ::env(HANDOFF_SDC_READ)]} {
  require_files $netlist $original $handoff {*}$extra
  set results {}
  foreach {kind files} [list original [list $original] handoff [concat [list $handoff] $extra]] {
    set ::env(HANDOFF_SDC_READ) $files
    set output ""
    set failed [catch {exec [info nameofexecutable] -no_splash -exit $script 2>@1} output]
    set line [lsearch -inline [split $output "\n"] "READ *"]
    if {$failed || $line eq ""} {
      puts $output
      puts "SDC FAIL $level $mode: the session on $files ended without a count"
      exit 1
    }
    lassign $line word errors warnings unconstrained
    dict set results $kind [list $errors $warnings $unconstrained]
    puts "sdc check: $level $mode $kind: $errors errors, $warnings warnings, $unconstrained unconstrained endpoints"
    foreach text [split $output "\n"] {
      if {[string match "SDC *" $text]} {
        puts "  [string range $text 4 end]"
      }
    }
  }
  lassign [dict get $results original] original_errors original_warnings original_unconstrained
  lassign [dict get $results handoff] handoff_errors handoff_warnings handoff_unconstrained
  if {$handoff_errors > 0 || $handoff_warnings > $original_warnings
      || $handoff_unconstrained != $original_unconstrained
      || ($::env(HANDOFF_REQUIRE_ZERO) && $handoff_unconstrained != 0)} {
    puts "SDC FAIL $level $mode"
    exit 1
  }
  puts "SDC PASS $level $mode"
  exit 0
}

# Link the final netlist at the slow corner, with the partition's view at the top
read_corner_libs $platform_dir slow
if {$level eq "sdn_top"} {
  require_files $::env(HANDOFF_PLANE_LIB)
  read_liberty $::env(HANDOFF_PLANE_LIB)
}
read_verilog $netlist
link_design $level

# Return what a command prints, through a file of its own. An error in the
# command stops the session.
proc printed {args} {
  close [file tempfile path]
  sta::redirect_file_begin $path
  set failed [catch {uplevel 1 $args} message]
  sta::redirect_file_end
  set channel [open $path]
  set text [read $channel]
  close $channel
  file delete $path
  if {$failed} {
    puts "SDC Error: $message"
    puts "READ 1 0 0"
    exit 1
  }
  return $text
}

# Read the constraints, counting what the timer reports while it reads them
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set errors 0
set warnings 0
foreach file $::env(HANDOFF_SDC_READ) {
  foreach text [split [printed read_sdc $file] "\n"] {
    if {[string match "*Warning*" $text]} {
      puts "SDC $text"
      incr warnings
    }
    if {[string match "*Error*" $text]} {
      puts "SDC $text"
      incr errors
    }
  }
}

# Count the endpoints that no clock reaches or no constraint covers
set report [printed check_setup -verbose -unconstrained_endpoints]
set unconstrained 0
if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> unconstrained]
    && [string match -nocase "*unconstrained*" $report]} {
  puts "SDC Error: unparsed check_setup report"
  incr errors
}
puts $report
puts "READ $errors $warnings $unconstrained"
