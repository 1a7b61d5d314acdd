# Bus figures of the flat top

# Run from the project's root with OpenROAD's sta or the layout tool, once a corner:
#   BUS_CORNER=slow sta -exit scripts/bus_figures.tcl
# The inputs default to the final netlists and SPEF, as in the flat timing script.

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
set corner [input BUS_CORNER slow]
set platform_dir [input PLATFORM_DIR [input FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set lib_dir $platform_dir/lib/NLDM
set lanes {nw ne sw se}

foreach file [list $top_netlist $top_spef $plane_netlist $plane_spef] {
  if {![file isfile $file]} {
    puts "bus: missing $file"
    puts "BUS FAIL (missing files)"
    exit 1
  }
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
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc constraints/sdn_top.func.sdc
set_propagated_clock [all_clocks]
puts "bus: $corner corner read"

# Sort the top's station registers by lane and bus
set stations {}
set stages {}
foreach cell [get_cells *] {
  set name [string map {\\ ""} [get_full_name $cell]]
  if {[regexp {^u_lane_(\w+)\.g_stage\[(\d+)\]\.u_(down_sample|down_scale|down_credit|up_sample|up_credit)\.} $name -> lane stage bus]} {
    dict lappend stations "$lane $bus" $cell
    dict set stages "$lane $bus" $stage 1
  }
}

# Return the worst slack of the paths from, to or through some objects. Scan
# paths are left out, because a chain may start or end on a bus register.
proc worst {check args} {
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
      if {$pin in {SI SE} || [string match scan_out* $pin]} continue
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
  }
  return $slack
}

# Return the largest transition on the nets of some pins, and through the
# buffers and inverters that repeat them
proc worst_slew {pins} {
  set seen {}
  set frontier {}
  foreach pin $pins {
    foreach net [get_nets -quiet -of_objects $pin] {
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
  return $slew
}

# Print one line a bus: name, lane, width, stations, check, slack and transition
proc report {bus lane width stations registers pins} {
  set check [expr {$::corner eq "slow" ? "max" : "min"}]
  set slack [worst $check -from $registers -to $registers -through $pins]
  set endpoints $pins
  foreach pin [get_pins -of_objects $registers] {
    if {[get_property $pin lib_pin_name] in {D Q QN}} {
      lappend endpoints $pin
    }
  }
  set slew [worst_slew $endpoints]
  if {$slack eq ""} {
    set slack none
  } else {
    set slack [format %.1f $slack]
  }
  puts [format "BUS %-22s %-4s %3d %2s %-6s %8s %7.1f" $bus $lane $width $stations $::corner $slack $slew]
}

set lane_buses {
  down_sample {samples down} {in_valid in_sample[*] in_tile_start in_stripe_start}
  down_scale {scale down} {scale_valid scale_value[*]}
  down_credit {output credit down} {out_credit}
  up_sample {samples up} {out_valid out_sample[*]}
  up_credit {input credit up} {in_credit}
}
foreach lane $lanes {
  foreach {bus title patterns} $lane_buses {
    set pins {}
    foreach pattern $patterns {
      set pins [concat $pins [get_pins u_plane_$lane/$pattern]]
    }
    set registers [dict get $stations "$lane $bus"]
    set count [dict size [dict get $stages "$lane $bus"]]
    report $title $lane [llength $pins] $count $registers $pins
  }
}

# Top links, the ring and the resets, through their ports and partition pins
proc ports_and_pins {ports pin_patterns} {
  set objects [get_ports $ports]
  foreach lane $::lanes {
    foreach pattern $pin_patterns {
      set objects [concat $objects [get_pins -quiet u_plane_$lane/$pattern]]
    }
  }
  return $objects
}
set check [expr {$corner eq "slow" ? "max" : "min"}]
foreach {title ports pin_patterns} {
  {input link} {in_valid in_ready in_data[*]} {}
  {output link} {out_valid out_ready out_data[*]} {}
  {ring} {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]} {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
  {resets} {rst_n ring_rst_n} {rst_n ring_rst_n}
} {
  set objects [ports_and_pins $ports $pin_patterns]
  set slack [worst $check -through $objects]
  set slack [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
  set width [llength [get_ports $ports]]
  puts [format "BUS %-22s %-4s %3d %2s %-6s %8s %7.1f" $title top $width - $corner $slack [worst_slew $objects]]
}

# Clock pins of the partitions: transition and arrival
foreach clock {clk ring_clk} {
  foreach lane $lanes {
    set pin [get_pins u_plane_$lane/$clock]
    set arrival [get_property $pin arrival_max_rise]
    puts [format "CLOCK %-8s %-4s %-6s slew %6.1f arrival %7.1f" $clock $lane $corner [get_property $pin slew_max] \
      $arrival]
  }
}
puts "BUS DONE $corner"
