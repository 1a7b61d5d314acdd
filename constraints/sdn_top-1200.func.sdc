# sdn_top functional constraints, speed grade 1200 MHz (release 1.3)

# Times are in ps and loads in fF, the units of the ASAP7 Liberty.

# clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs stand inside the partitions and are seen here only in a flat
# netlist. They come with a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells -quiet {*/fakeram7_256x34 */fakeram_256x64 */fakeram7_64x21}]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Hold scan_mode low, which lets the synchronized resets through. Hold scan_en
# low in sign-off only: the flow leaves it free, so that the shift paths are
# timed at the functional clock and get hold repair.
set_case_analysis 0 [get_ports scan_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# input link from the merge engine
set link_inputs [get_ports {in_valid in_data[*] out_ready}]
set_input_delay {*}$clk_edge -max 320 $link_inputs
set_input_delay {*}$clk_edge -min 0 $link_inputs

# output link to the demosaic stage
set link_outputs [get_ports {in_ready out_valid out_data[*]}]
set_output_delay {*}$clk_edge -max 455 $link_outputs
set_output_delay {*}$clk_edge -min 0 $link_outputs

# configuration ring to and from the control hub
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -max 2250 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -max 2250 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Split the scan chains by clock. Chain 8p+7 of partition p and the top's
# chain 35 run on ring_clk, all others on clk.
set ring_chains {7 15 23 31 35}
set clk_scan_inputs {}
set clk_scan_outputs {}
set ring_scan_inputs {}
set ring_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain in $ring_chains} {
        lappend ring_scan_inputs "scan_in\[$chain\]"
        lappend ring_scan_outputs "scan_out\[$chain\]"
    } else {
        lappend clk_scan_inputs "scan_in\[$chain\]"
        lappend clk_scan_outputs "scan_out\[$chain\]"
    }
}

# Give every scan pin the budget of the input and output links, on its own clock.
set_input_delay {*}$clk_edge -max 320 [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_edge -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_edge -max 455 [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_edge -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$ring_edge -max 320 [get_ports $ring_scan_inputs]
set_input_delay {*}$ring_edge -min 0 [get_ports $ring_scan_inputs]
set_output_delay {*}$ring_edge -max 455 [get_ports $ring_scan_outputs]
set_output_delay {*}$ring_edge -min 0 [get_ports $ring_scan_outputs]

# scan enable, which reaches both clock domains and all four partitions
set_input_delay {*}$clk_edge -max 100 [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_en]
set_input_delay {*}$ring_edge -max 100 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_edge -min 0 -add_delay [get_ports scan_en]

# asynchronous resets
# The raw resets reach only the asynchronous pins of the two-flop reset
# synchronizers, which release on the second edge. One clk period bounds the
# assertion, and their removal is taken care of by the second stage.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizers make the release edge safe, so the raw resets need no hold or removal check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock-domain crossings
# The ring station hands the committed values to the clk domain behind a
# four-phase request that two flip-flops synchronize, and the held copy is
# stable until the acknowledge returns. One clk period bounds the data well
# inside the two cycles of the synchronizer, and a hold check between
# unrelated clocks has no meaning.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between the unrelated ring_clk and clk edges is not defined; the synchronizer covers it.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Status and the acknowledge return to the ring domain the same way, held until the request drops.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between the unrelated clk and ring_clk edges is not defined; the synchronizer covers it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
