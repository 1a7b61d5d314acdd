# Top scan flops

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_2_pdn
source [file join [file dirname [info script]] scan_swap.tcl]

save_stage 2_3_scan
