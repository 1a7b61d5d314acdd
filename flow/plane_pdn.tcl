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

# Join the SRAMs' M4 supply bars to the M5 straps that cross them
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
