# Partition ECO: release 1.1's routed netlist with the SRAM clock gates

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] power_gates.tcl]

read_db $::env(ECO_START)/6_final.odb
remove_fillers

# Write the netlist that the layout takes on, without its physical cells
set touched [add_sram_gates eco/power_gates.txt]
puts "power: [llength $touched] nets change"
write_db $results_dir/8_0_gates.odb
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $results_dir/target.v
