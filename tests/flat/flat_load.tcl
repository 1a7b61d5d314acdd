# Flat design loader

# Sourced by the flat checks, from the project's root. BUILD and the FLAT_*
# variables name other inputs than the final layouts in build/ and the top's
# release 1.0 constraints.

set flat_partitions {u_plane_nw u_plane_ne u_plane_sw u_plane_se}

# Take an input file from the environment or its default
proc input {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set build [input BUILD build]
set top_netlist [input FLAT_TOP_NETLIST $build/sdn_top/6_final.v]
set top_spef [input FLAT_TOP_SPEF $build/sdn_top/6_final.spef]
set plane_netlist [input FLAT_PLANE_NETLIST $build/sdn_plane/6_final.v]
set plane_spef [input FLAT_PLANE_SPEF $build/sdn_plane/6_final.spef]
# the top's constraints, one file a mode: PREFIX.func.sdc and PREFIX.shift.sdc
set top_sdc_prefix [input FLAT_SDC_PREFIX constraints/sdn_top]
set platform_dir [input PLATFORM_DIR [input FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set lib_dir $platform_dir/lib/NLDM

# Return the inputs that are missing
proc missing_flat_inputs {} {
  set missing {}
  foreach file [list $::top_netlist $::top_spef $::plane_netlist $::plane_spef] {
    if {![file isfile $file]} {
      lappend missing $file
    }
  }
  return $missing
}

# Read the top with a copy of the partition in each place, their wires and the
# mode's constraints, behind the built trees
proc load_flat {mode corner} {
  set process [dict get {slow SS fast FF} $corner]

  # Read the cells of the corner, ps and fF first, then the SRAMs
  foreach vt {RVT LVT SLVT} {
    foreach {group issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty $::lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$issue
    }
  }
  foreach sram {fakeram7_256x34 fakeram_256x64 fakeram7_64x21} {
    read_liberty $::lib_dir/$sram.lib
  }

  # Link the top with the partition's own netlist in each place
  read_verilog $::plane_netlist
  read_verilog $::top_netlist
  link_design sdn_top
  foreach partition $::flat_partitions {
    if {[llength [get_cells $partition]] != 1 || [get_property [get_cells $partition] ref_name] ne "sdn_plane"} {
      error "no partition $partition in the linked top"
    }
  }

  # Read the wires of the top and of each partition
  read_spef $::top_spef
  foreach partition $::flat_partitions {
    read_spef -path $partition $::plane_spef
  }

  # Read the mode's constraints as sign-off does
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::clock_tree_built 1
  read_sdc $::top_sdc_prefix.$mode.sdc
  set_propagated_clock [all_clocks]
}
