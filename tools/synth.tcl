# Synthesis of one level

set top $::env(SYN_TOP)
set out $::env(SYN_OUT)
set_thread_count $::env(SYN_THREADS)

# Read the slow corner, LVT and RVT ahead of SLVT, then the macros, whose files
# count in ns and pF. The first file sets the units to ps and fF.
foreach lib $::env(SYN_LIBS) {
    read_liberty $lib
}

# Bar the platform's weak cells, and every flop and latch without a scan twin,
# so that the scan step can swap each flop for an SDFH of the same Vt.
set_dont_use $::env(SYN_DONT_USE)

# Price leakage so that SLVT stays well under the cap of 28% of cells.
set_layout_estimate -figures [list leak_price $::env(SYN_LEAK_PRICE)]

# Keep registers by name and polarity, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the resets, so that registers left unreset are judged against them.
set_reset_inputs $::env(SYN_RESETS)

# sources
set rtl_options [list -top $top]
foreach module $::env(SYN_BLACKBOX) {
    lappend rtl_options -blackbox $module
}
if {[info exists ::env(SYN_PARAMETERS)]} {
    foreach parameter $::env(SYN_PARAMETERS) {
        lappend rtl_options -parameter $parameter
    }
}
read_rtl {*}$rtl_options {*}$::env(SYN_FILES)
link_design

# Keep every instantiated clock gate, also one whose enable is constant.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# functional constraints, with the scan controls free
read_sdc -read_dir /opt/signoff $::env(SYN_SDC)

# Write the stages that guide the equivalence check. A level may ask for a
# longer search (SYN_EFFORT); release 1.0's levels use the default.
set synth_options [list -stages $out/stages]
if {[info exists ::env(SYN_EFFORT)]} {
    lappend synth_options -effort $::env(SYN_EFFORT)
}
synthesize {*}$synth_options

report_results
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/1_synth.v
