# Partition power grid

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_1_floorplan

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build M1 and M2 rails under M5 straps, which are the partition's supply pins.
# The drop sits in the via stacks from the M2 rails up to M5, so it follows the
# strap pitch and width. At default activity the worst estimate was 4% for
# 0.12 um straps 5.4 um apart, 2.0% at 2.7 um, and 0.93% for 0.216 um straps
# 1.62 um apart, against 1.0% for the partition. Global routing still found
# free tracks on M3 and M5.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 1.62 -offset 0.81 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

pdngen

# Join the SRAMs' M4 supply bars to the M5 straps that cross them with the
# kit's single-cut via. pdngen's generated via covers the whole crossing with
# M4 0.096 um tall, an even multiple of the minimum width, which the deck's
# M4.W.3 forbids; the single via's M4 is one minimum width tall.
set block [ord::get_db_block]
set via [[ord::get_db_tech] findVia VIA45]
set via_offsets {-58 58}
set via_half_width 23
set end_clearance 500
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $net_name} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M4"} {
            continue
          }
          set rect [odb::Rect]
          $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
          $transform apply $rect
          set bar_y [expr {([$rect yMin] + [$rect yMax]) / 2}]
          foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sx1 <= [$rect xMin] || $sx0 >= [$rect xMax] || $sy1 <= [$rect yMin] || $sy0 >= [$rect yMax]} {
              continue
            }
            # Keep each via inside the strap and the bar, and clear of the
            # bar's ends, where the signal pins need room for their own vias
            set low [expr {max($sx0, [$rect xMin] + $end_clearance) + $via_half_width}]
            set high [expr {min($sx1, [$rect xMax] - $end_clearance) - $via_half_width}]
            set center_x [expr {($sx0 + $sx1) / 2}]
            foreach offset $via_offsets {
              set x [expr {$center_x + $offset}]
              if {$x >= $low && $x <= $high} {
                odb::dbSBox_create $swire $via $x $bar_y STRIPE
                incr count
              }
            }
          }
        }
      }
    }
  }
  puts "SRAM supply vias on $net_name: $count"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
