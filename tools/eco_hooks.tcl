# ECO steps that the router runs with commands of its own

# Have the routed design take on a new netlist, keeping the cells that still serve
proc eco_take_netlist {netlist} {
  return [update_netlist $netlist]
}

# Even out the clock trees after an edit
proc eco_even_clocks {args} {
  repair_clock_tree {*}$args
}

# Mend the markers that detailed routing left
proc eco_finish_route {} {
  return [finish_route]
}

# Repair timing on extracted wires, routing each round again
proc eco_repair_routed {args} {
  repair_routed_timing {*}$args
}

# Hold nets to a range of routing layers in both routers
proc eco_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
