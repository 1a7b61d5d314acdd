# Bus timing of the flat top

proc input {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set top_netlist [input FLAT_TOP_NETLIST build/sdn_top/6_final.v]
set top_spef [input FLAT_TOP_SPEF build/sdn_top/6_final.spef]
set plane_netlist [input FLAT_PLANE_NETLIST build/sdn_plane/6_final.v]
set plane_spef [input FLAT_PLANE_SPEF build/sdn_plane/6_final.spef]
set top_sdc_prefix [input FLAT_SDC_PREFIX constraints/sdn_top]
set mode [input BUS_MODE func]
set corner [input BUS_CORNER slow]
set platform_dir [input PLATFORM_DIR [input FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set lib_dir $platform_dir/lib/NLDM
set lanes {nw ne sw se}

foreach file [list $top_netlist $top_spef $plane_netlist $plane_spef $top_sdc_prefix.$mode.sdc] {
  if {![file isfile $file]} {
    puts "bus: missing $file"
    puts "BUS FAIL (missing files)"
    exit 1
  }
}
if {![dict exists {slow SS fast FF} $corner]} {
  puts "BUS FAIL (no corner $corner)"
  exit 1
}

# Read the cells of the corner, then the SRAMs
set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$issue
  }
}
foreach sram {fakeram7_256x34 fakeram_256x64 fakeram7_64x21} {
  read_liberty $lib_dir/$sram.lib
}

# Link the top with the partition netlist in each place, and read every SPEF
read_verilog $plane_netlist
read_verilog $top_netlist
link_design sdn_top
read_spef $top_spef
foreach lane $lanes {
  read_spef -path u_plane_$lane $plane_spef
}
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $top_sdc_prefix.$mode.sdc
set_propagated_clock [all_clocks]
puts "bus: $mode mode at the $corner corner read"

# Sort the top's station registers by lane and bus. The two marker bits ride
# in the sample station as bits 16 and 17.
set stations {}
foreach cell [get_cells *] {
  set name [string map {\\ ""} [get_full_name $cell]]
  if {![regexp {^u_lane_(\w+)\.g_stage\[(\d+)\]\.u_(down_sample|down_scale|down_credit|up_sample|up_credit)\.(\w+)(?:\[(\d+)\])?} \
    $name -> lane stage unit signal bit]} {
    continue
  }
  set bus [dict get {down_sample samples_down down_scale scale_down down_credit credit_down up_sample samples_up
    up_credit credit_up} $unit]
  if {$unit eq "down_sample" && $bit in {16 17}} {
    set bus markers_down
  }
  dict lappend stations "$lane/$bus" $cell
}

# Return the worst slack of the paths from, to or through some objects. Scan
# paths are left out unless asked for, because a chain may start or end on a
# bus register. Paths from or to a top port are left out of the buses between
# the spine and the partitions: in the flat design the constraint procedure
# measures the port budgets from a register inside a partition, not from the
# top's own mean clock arrival as sign-off does, and two timers pick different
# ones.
proc worst {check scan ports args} {
  set slack ""
  foreach option {-from -to -through} {
    if {![dict exists $args $option] || ![llength [dict get $args $option]]} continue
    set paths [find_timing_paths -path_delay $check $option [dict get $args $option] \
      -group_path_count 200 -endpoint_path_count 1]
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      if {[catch {get_property $endpoint lib_pin_name} pin]} {
        set pin [get_full_name $endpoint]
      }
      if {!$scan && ($pin in {SI SE} || [string match scan_out* $pin])} continue
      set start [get_full_name [get_property $path startpoint]]
      if {!$ports && ([string first / $start] < 0 || [string first / [get_full_name $endpoint]] < 0)} continue
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
  }
  if {$slack eq ""} {
    return none
  }
  return [format %.1f $slack]
}

# Return the largest transition on the nets of some pins, and through the
# buffers and inverters that repeat them
proc worst_slew {pins} {
  set seen {}
  set frontier {}
  foreach pin $pins {
    if {[catch {get_nets -quiet -of_objects $pin} nets]} {
      set nets [get_nets -quiet [get_full_name $pin]]
    }
    foreach net $nets {
      lappend frontier $net
    }
  }
  set slew 0.0
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      set key [get_full_name $net]
      if {[dict exists $seen $key]} continue
      dict set seen $key 1
      foreach member [get_pins -quiet -of_objects $net] {
        if {![catch {get_property $member slew_max} value] && [string is double -strict $value]} {
          set slew [expr {max($slew, $value)}]
        }
        set cell [get_cells -of_objects $member]
        if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} continue
        foreach other [get_pins -of_objects $cell] {
          if {$other eq $member || [get_property $other direction] eq "internal"} continue
          foreach far [get_nets -quiet -of_objects $other] {
            lappend next $far
          }
        }
      }
    }
    set frontier $next
  }
  return [format %.1f $slew]
}

# Print one line a bus: key, mode, corner, check, width, slack and transition
proc report {key width slack slew} {
  set check [expr {$::corner eq "slow" ? "max" : "min"}]
  puts [join [list BUS $key $::mode $::corner $check $width $slack $slew] \t]
}

proc partition_pins {lane patterns} {
  set pins {}
  foreach pattern $patterns {
    set pins [concat $pins [get_pins -quiet u_plane_$lane/$pattern]]
  }
  return $pins
}

set check [expr {$corner eq "slow" ? "max" : "min"}]
set lane_buses {
  samples_down {in_valid in_sample[*]}
  markers_down {in_tile_start in_stripe_start}
  scale_down {scale_valid scale_value[*]}
  credit_down {out_credit}
  samples_up {out_valid out_sample[*]}
  credit_up {in_credit}
}
foreach lane $lanes {
  foreach {bus patterns} $lane_buses {
    set pins [partition_pins $lane $patterns]
    if {![dict exists $stations "$lane/$bus"] || ![llength $pins]} {
      puts "bus: no stations or pins for $lane $bus"
      puts "BUS FAIL"
      exit 1
    }
    set registers [dict get $stations "$lane/$bus"]
    set endpoints $pins
    foreach pin [get_pins -of_objects $registers] {
      if {[get_property $pin lib_pin_name] in {D Q QN}} {
        lappend endpoints $pin
      }
    }
    set slack [worst $check 0 0 -from $registers -to $registers -through $pins]
    report $lane/$bus [llength $pins] $slack [worst_slew $endpoints]
  }

  # Resets and scan chains of the partition
  set pins [partition_pins $lane {rst_n ring_rst_n}]
  report $lane/resets [llength $pins] [worst $check 0 0 -through $pins] [worst_slew $pins]
  set pins [partition_pins $lane {scan_in[*] scan_out[*]}]
  report $lane/scan [llength $pins] [worst $check 1 1 -through $pins] [worst_slew $pins]
}

# Ring segments in station order, from the hub's ports round to them again
set ring_in {ring_in_valid ring_in_data[*]}
set ring_out {ring_out_valid ring_out_data[*]}
set stops {hub nw sw se ne hub}
for {set index 0} {$index < [llength $stops] - 1} {incr index} {
  set source [lindex $stops $index]
  set sink [lindex $stops [expr {$index + 1}]]
  set objects [expr {$source eq "hub" ? [get_ports $ring_in] : [partition_pins $source $ring_out]}]
  set width [llength $objects]
  set objects [concat $objects [expr {$sink eq "hub" ? [get_ports $ring_out] : [partition_pins $sink $ring_in]}]]
  set ports [expr {"hub" in [list $source $sink]}]
  report top/ring_${source}_$sink $width [worst $check 0 $ports -through $objects] [worst_slew $objects]
}

# Links, resets, the top's own scan chains and the scan controls, through their ports
set chains [llength [get_pins u_plane_nw/scan_in[*]]]
set top_scan {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  regexp {\[(\d+)\]} [get_full_name $port] -> chain
  if {$chain >= 4 * $chains} {
    lappend top_scan $port
  }
}
foreach {key ports scan} [list \
  input_link [get_ports {in_valid in_ready in_data[*]}] 0 \
  output_link [get_ports {out_valid out_ready out_data[*]}] 0 \
  resets [get_ports {rst_n ring_rst_n}] 0 \
  scan $top_scan 1 \
  scan_control [get_ports {scan_en scan_mode}] 1] {
  report top/$key [llength $ports] [worst $check $scan 1 -through $ports] [worst_slew $ports]
}

# Clock pins of the partitions: transition and arrival
foreach clock {clk ring_clk} {
  foreach lane $lanes {
    set pin [get_pins u_plane_$lane/$clock]
    set arrival [get_property $pin arrival_max_rise]
    puts [join [list CLOCK $clock $lane $mode $corner [format %.1f [get_property $pin slew_max]] \
      [format %.1f $arrival]] \t]
  }
  report top/$clock 1 none [worst_slew [get_ports $clock]]
}
puts "BUS DONE $mode $corner"
