# Netlist of a saved layout

read_db $::env(PLACED_DB)
write_verilog $::env(NETLIST_OUT)
puts "wrote $::env(NETLIST_OUT)"
