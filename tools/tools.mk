# Tool commands

# The Makefile calls the tools only through these names and passes its
# settings in the environment. tools/README.rst gives the versions and which
# tool runs each step.

# synthesis script, run with the level's build folder as $(1)
SYNTHESIZE = gatesyn --run-record $(1)/synth.record.json tools/synth.tcl

# layout, with one script a stage
LAYOUT = laypnr -exit

# equivalence of a netlist with the RTL: level, netlist, work folder
EQUIVALENCE = tools/equivalence.sh

# four-state simulation of a file list
SIMULATE = poppy sim
