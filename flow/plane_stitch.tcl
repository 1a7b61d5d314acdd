# Partition scan chains, repair and legal placement

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_1_global_place
set_routing_layers -signal M2-M5 -clock M2-M5

# Stitch chains 0 to 6 on clk and chain 7 on ring_clk
set scan_chains {clk {0 1 2 3 4 5 6} ring_clk {7}}
source [file join [file dirname [info script]] scan_stitch.tcl]
save_stage 3_2_scan_chains

source [file join [file dirname [info script]] place_repair.tcl]
