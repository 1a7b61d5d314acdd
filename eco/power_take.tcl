# Top ECO: release 1.1's routed top, unchanged, for its finish with the 1.2 partition

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(ECO_START)/5_2_route.odb
save_stage 5_2_route
