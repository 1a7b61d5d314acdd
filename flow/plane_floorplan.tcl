# Partition floorplan

source [file join [file dirname [info script]] setup.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# Add up cells and macros, counting each flop at its scan size
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN?x([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the outline frozen with the RTL, and report the utilization it gives.
# The core was sized for 53% from the cell area of the frozen netlist, so a
# later change of the cell count moves the utilization and never the outline.
set core_width 122.688
set core_height 123.12
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "utilization %.1f%% of the frozen core" [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place one macro on the M4 track grid inside the core, given its core-relative lower-left corner
proc place_sram {inst x y orient} {
  set height [expr {double([[$inst getMaster] getHeight]) / $::dbu}]
  set x [expr {$::margin + round($x / 0.054) * 0.054}]
  set y [expr {ceil(($::margin + $y) / 0.048 - 1e-6) * 0.048}]
  if {$y + $height > $::margin + $::core_height} {
    set y [expr {$y - 0.048}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Sort macros by master and role
proc srams {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set forward [srams fakeram7_256x34 *forward*]
set inverse [srams fakeram7_256x34 *inverse*]
set banks [srams fakeram_256x64 *]
set profile [srams fakeram7_64x21 *]
if {[llength $forward] != 2 || [llength $inverse] != 2 || [llength $banks] != 2 || [llength $profile] != 1} {
  error "expected 2 forward and 2 inverse transposes, 2 banks and 1 profile table"
}

# Take the macros' sizes from their masters
proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}
lassign [size_of [lindex $forward 0]] transpose_width sram_height
set bank_width [lindex [size_of [lindex $banks 0]] 0]
set profile_height [lindex [size_of [lindex $profile 0]] 1]

# Leave a pocket of logic between transposes whose pins face each other, wide
# enough for rows of 14 um or more, which get taps
set pocket 20.0

# Place the forward transposes at the north-west, pins facing each other
set top [expr {$core_height - $sram_height}]
place_sram [lindex $forward 0] 0 $top MY
place_sram [lindex $forward 1] [expr {$transpose_width + $pocket}] $top R0

# Place the inverse transposes at the south-west, pins facing each other
place_sram [lindex $inverse 0] 0 0 MY
place_sram [lindex $inverse 1] [expr {$transpose_width + $pocket}] 0 R0

# Place the overlap-add banks along the south edge, pins toward the inner edge
set bank_x [expr {2 * $transpose_width + $pocket + 2.16}]
place_sram [lindex $banks 0] $bank_x 0 MY
place_sram [lindex $banks 1] [expr {$bank_x + $bank_width + $pocket}] 0 MY

# Place the profile table on the west edge beside the gain
place_sram [lindex $profile 0] 0 [expr {($core_height - $profile_height) / 2}] MY

# Keep the channel in front of each macro's pins for buffers only
set channel 5.0
foreach inst [concat $forward $inverse $banks $profile] {
  set box [$inst getBBox]
  set x1 [expr {double([$box xMin]) / $dbu}]
  set x2 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $x2 $y1 [expr {$x2 + $channel}] $y2] -soft
  } else {
    create_blockage -region [list [expr {$x1 - $channel}] $y1 $x1 $y2] -soft
  }
}

# Cut rows around macros and add taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

# Place every pin in one band in the south of the east edge, inputs to the north
set pin_groups {
  scale_valid scale_value* in_valid in_sample* in_tile_start in_stripe_start in_credit
  part_id* rst_n clk ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*
  scan_en scan_mode scan_in* scan_out* out_credit out_valid out_sample*
}
set pin_names {}
foreach pattern $pin_groups {
  set ports {}
  foreach port [get_ports $pattern] {
    lappend ports [get_full_name $port]
  }
  foreach port [lsort -dictionary $ports] {
    if {[lsearch -exact $pin_names $port] < 0} {
      lappend pin_names $port
    }
  }
}
if {[llength $pin_names] != [llength [get_ports *]]} {
  error "pin groups cover [llength $pin_names] of [llength [get_ports *]] ports"
}
set pin_pitch 0.384
set pin_y [expr {0.012 + round(($margin + 4.0 + [llength $pin_names] * $pin_pitch) / 0.048) * 0.048}]
foreach port $pin_names {
  place_pin -pin_name $port -layer M4 -location [list [expr {$die_width - 0.192}] $pin_y] \
    -pin_size {0.384 0.024}
  set pin_y [expr {$pin_y - $pin_pitch}]
}

save_stage 2_1_floorplan
