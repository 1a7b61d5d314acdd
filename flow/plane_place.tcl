# Partition placement

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_3_scan

# Fix the spare groups of release 1.4 before placement
if {[info exists ::env(SPARE_CELLS)]} {
  source [file join [file dirname [info script]] spare_plane.tcl]
}

# Route signals and clocks on M2 to M5, the partition's own layers
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25

# Place for timing
set density 0.65
if {[info exists ::env(PLACE_DENSITY)]} {
  set density $::env(PLACE_DENSITY)
}
global_placement -timing_driven -density $density

# Put each unused revision cell of release 1.4 beside its used twin
if {[info exists ::env(SPARE_CELLS)]} {
  spare_revision
}
save_stage 3_1_global_place
