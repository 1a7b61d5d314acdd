# Worst setup and hold slack of each class of paths that the plan's section
# on release 1.3 names, on one level's database at one stage.
#
# Settings in the environment: DESIGN, RESULTS_DIR (scratch), SDC,
# CLASS_DB (a saved stage), CLASS_SPEF_DIR (a sign-off run's parasitics
# folder, with SS.spef and FF.spef) or CLASS_SPEF (the flow's routed
# extraction; without either, a placed stage is timed with wires estimated
# from placement), CLASS_TAG (a word put at the head of each line),
# CLASS_IDEAL (1 before the clock tree).
# Setup is read at the slow corner and hold at the fast one.

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(CLASS_DB)
set ideal [expr {[info exists ::env(CLASS_IDEAL)] && $::env(CLASS_IDEAL)}]
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(CLASS_SPEF_DIR)] && $::env(CLASS_SPEF_DIR) ne ""} {
  # the sign-off run's own extraction, one file a corner
  read_spef -corner slow $::env(CLASS_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(CLASS_SPEF_DIR)/FF.spef
} elseif {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
} else {
  estimate_parasitics -placement
}

# Data pins of the registers and macros in the named hierarchies
proc endpoints {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
          continue
        }
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The path of least slack among those of several path groups
proc worst_path {paths} {
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# One line for a class: worst setup at the slow corner, worst hold at the
# fast one, and where the worst setup path starts and ends. A class that
# matches nothing fails the script, so that a renamed hierarchy is seen.
proc report_class {name args} {
  set setup [find_timing_paths {*}$args -path_delay max -corner slow -group_path_count 1]
  set hold [find_timing_paths {*}$args -path_delay min -corner fast -group_path_count 1]
  if {![llength $setup] || ![llength $hold]} {
    error "class $name: no timed path"
  }
  set setup [worst_path $setup]
  set hold [worst_path $hold]
  puts [format "class %s %-22s setup %7.1f hold %7.1f from %s to %s" $::env(CLASS_TAG) $name \
    [get_property $setup slack] [get_property $hold slack] \
    [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]]]
}

# the clk domain's registers, so that the pin classes leave out ring_clk
set clk_pins [all_registers -clock clk -data_pins]

set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk ring_clk scan_mode scan_en}} {
    lappend data_inputs $port
  }
}

if {$::env(DESIGN) eq "sdn_plane"} {
  report_class gain -to [endpoints {u_gain.*}]
  foreach fft {column_fft row_fft inverse_column_fft inverse_row_fft} {
    report_class twiddle_$fft -to [endpoints "u_$fft.u_twiddle.*"]
  }
  report_class analysis_window -to [endpoints {u_analysis.*}]
  report_class synthesis_window -to [endpoints {u_synthesis.*}]
  report_class pin_inputs -from $data_inputs -to $clk_pins
  report_class pin_outputs -from [all_registers -clock clk -clock_pins] -to [all_outputs]
} else {
  report_class scale -to [endpoints {u_scale.*}]
  report_class in_data_to_credits -from [get_ports {in_data[*] in_valid}] -to [endpoints {u_frame.credit*}]
  report_class pin_inputs -from $data_inputs -to $clk_pins
}
report_class all_clk -to $clk_pins
report_class all
