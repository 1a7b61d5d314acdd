# Top scan chains, repair and legal placement

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_1_global_place
set_routing_layers -signal M2-M7 -clock M2-M7

# Stitch the top's own chains, 32 to 34 on clk and 35 on ring_clk
set scan_chains {clk {32 33 34} ring_clk {35}}
source [file join [file dirname [info script]] scan_stitch.tcl]
save_stage 3_2_scan_chains

source [file join [file dirname [info script]] place_repair.tcl]
