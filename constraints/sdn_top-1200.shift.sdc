# sdn_top scan shift constraints, speed grade 1200 MHz (release 1.3)

# Times are in ps and loads in fF, the units of the ASAP7 Liberty.

# clocks, both from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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

# Shift: scan_en selects the scan inputs and opens every clock gate, and
# scan_mode holds the synchronized resets inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# input link from the merge engine, as in the functional mode
set link_inputs [get_ports {in_valid in_data[*] out_ready}]
set_input_delay {*}$clk_edge -max 320 $link_inputs
set_input_delay {*}$clk_edge -min 0 $link_inputs

# output link to the demosaic stage, as in the functional mode
set link_outputs [get_ports {in_ready out_valid out_data[*]}]
set_output_delay {*}$clk_edge -max 455 $link_outputs
set_output_delay {*}$clk_edge -min 0 $link_outputs

# configuration ring, as in the functional mode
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

# Give the tester 30% of the shift period at each scan pin.
set_input_delay {*}$clk_edge -max 3000 [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_edge -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_edge -max 3000 [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_edge -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$ring_edge -max 3000 [get_ports $ring_scan_inputs]
set_input_delay {*}$ring_edge -min 0 [get_ports $ring_scan_inputs]
set_output_delay {*}$ring_edge -max 3000 [get_ports $ring_scan_outputs]
set_output_delay {*}$ring_edge -min 0 [get_ports $ring_scan_outputs]

# asynchronous resets
# The raw resets reach only the asynchronous pins of the two-flop reset
# synchronizers, which release on the second edge. One clk period bounds the
# assertion, and their removal is taken care of by the second stage.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizers make the release edge safe, so the raw resets need no hold or removal check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock-domain crossings
# The chains never cross clocks, but the functional crossings remain in the
# netlist. They keep the functional bound of one clk period, and a hold check
# between the two tester clocks, which are not aligned, has no meaning.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between the unaligned ring_clk and clk edges is not defined; the synchronizer covers it.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same bound applies to the crossings back into the ring domain.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between the unaligned clk and ring_clk edges is not defined; the synchronizer covers it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
