# Tool commands of the ECO

# synthesis that writes its choices and can follow an earlier run's
ECO_SYNTHESIZE = gatesyn --run-record $(1)/synth.record.json tools/eco_synth.tcl

# ECO steps of the router's own, sourced by the ECO's layout scripts
export ECO_HOOKS := tools/eco_hooks.tcl
