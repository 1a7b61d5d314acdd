# Top power grid

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_1_floorplan

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build M1 and M2 rails and M5 straps for the top's own cells, under M6 and M7
# straps over the whole die, which are the supply pins. As in the partition,
# the M5 straps are wide and close because the drop sits in the via stacks from
# M2: with four partitions at 75 mW the worst estimate was 2.1% for 0.12 um
# straps 5.4 um apart and 0.86% for 0.216 um straps 2.16 um apart, against
# 1.5% for the top.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.81
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join the partitions' M5 supply pins to the M6 straps that cross them
define_pdn_grid -name partition -macro -cells sdn_plane -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partition -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
