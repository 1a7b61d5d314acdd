# Top floorplan

source [file join [file dirname [info script]] setup.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set plane_master [[ord::get_db] findMaster sdn_plane]
set plane_width [expr {double([$plane_master getWidth]) / $dbu}]
set plane_height [expr {double([$plane_master getHeight]) / $dbu}]

# Take the outline frozen with the RTL, with the notch a quarter of the width
# and a third of the height. The partitions stand in its corners, so the
# channels beside the notch and between the pairs hold only for the frozen
# partition outline.
set die_width 359.424
set die_height 257.04
set notch_width 89.856
set notch_height 86.4
if {abs($plane_width - 124.848) > 0.0005 || abs($plane_height - 125.28) > 0.0005} {
  error [format "partition outline %.3f x %.3f um, frozen at 124.848 x 125.280 um" $plane_width $plane_height]
}
set notch_left [expr {($die_width - $notch_width) / 2}]
set notch_right [expr {$notch_left + $notch_width}]
set channel [expr {$notch_left - $plane_width}]
set outline [list 0 0 $notch_left 0 $notch_left $notch_height $notch_right $notch_height \
  $notch_right 0 $die_width 0 $die_width $die_height 0 $die_height]
puts [format "die %.3f x %.3f um, notch %.3f x %.3f um, notch channels %.3f um, middle channels %.3f um" \
  $die_width $die_height $notch_width $notch_height $channel [expr {$die_height - 2 * $plane_height}]]

set margin 1.08
set core [list $margin $margin [expr {$notch_left - $margin}] $margin \
  [expr {$notch_left - $margin}] [expr {$notch_height + $margin}] \
  [expr {$notch_right + $margin}] [expr {$notch_height + $margin}] [expr {$notch_right + $margin}] $margin \
  [expr {$die_width - $margin}] $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}] \
  $margin [expr {$die_height - $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $core
source $platform_dir/openRoad/make_tracks.tcl

# Place the west partitions in R0 and the east ones mirrored, north pair
# flanking the spine and south pair flanking the notch. They reach the die's
# edge, outside the core margin, so they are placed in the database directly.
set north_y [expr {$die_height - $plane_height}]
set east_x [expr {$die_width - $plane_width}]
foreach {name x y orient} [list \
  u_plane_nw 0 $north_y R0 \
  u_plane_sw 0 0 R0 \
  u_plane_ne $east_x $north_y MY \
  u_plane_se $east_x 0 MY] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getMaster] ne $plane_master} {
    error "no partition $name"
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Cut rows around the partitions and add taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

# Report the share of the rows that the top's own cells take
set cell_area 0.0
set row_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "cells %.1f um2 in %.1f um2 of rows, utilization %.1f%%" \
  $cell_area $row_area [expr {100 * $cell_area / $row_area}]]

# Place a list of ports in order along a horizontal edge, on M5, reaching into the die
proc place_edge_pins {ports edge_y inward x_first x_last} {
  set pitch [expr {($x_last - $x_first) / max(1, [llength $ports] - 1)}]
  set x $x_first
  foreach port $ports {
    set track_x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $port -layer M5 -location [list $track_x [expr {$edge_y + $inward * 0.192}]] \
      -pin_size {0.024 0.384}
    set x [expr {$x + $pitch}]
  }
}

# Return the bits of a bus from one index to another
proc bits {bus first last} {
  set names {}
  set step [expr {$last >= $first ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Place the input link, clk and rst_n on the notch's north edge, west lanes
# to the west
set notch_ports [concat [bits in_data 32 47] [bits in_data 0 15] [bits in_data 64 69] \
  in_valid in_ready clk rst_n [bits in_data 16 31] [bits in_data 48 63]]
place_edge_pins $notch_ports $notch_height 1 [expr {$notch_left + 4.0}] [expr {$notch_right - 4.0}]

# Place output, ring and scan ports on the north edge over the spine, each
# partition's scan pins on its own side and the ring from west to east
set north_ports [concat [bits scan_in 0 7] [bits scan_out 0 7] [bits scan_in 16 23] [bits scan_out 16 23] \
  ring_clk ring_rst_n ring_in_valid [bits ring_in_data 0 7] scan_en scan_mode \
  [bits scan_in 32 35] [bits scan_out 32 35] out_ready out_valid [bits out_data 0 63] \
  ring_out_valid [bits ring_out_data 0 7] \
  [bits scan_in 8 15] [bits scan_out 8 15] [bits scan_in 24 31] [bits scan_out 24 31]]
place_edge_pins $north_ports $die_height -1 [expr {$plane_width + 4.0}] [expr {$east_x - 4.0}]

set placed [expr {[llength $notch_ports] + [llength $north_ports]}]
if {$placed != [llength [get_ports *]]} {
  error "placed $placed of [llength [get_ports *]] ports"
}

save_stage 2_1_floorplan
