# sdn_plane scan shift constraints, speed grade 1200 MHz (release 1.3)

# Times are in ps and loads in fF, the units of the ASAP7 Liberty.

# clocks, both from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs come with a typical view only, so they get twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64 */fakeram7_64x21}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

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

# sample, scale and credit links, as in the functional mode
set link_inputs [get_ports {in_valid in_sample[*] in_tile_start in_stripe_start scale_valid scale_value[*] out_credit rst_n}]
set_input_delay {*}$clk_edge -max 524 $link_inputs
set_input_delay {*}$clk_edge -min 0 $link_inputs
set link_outputs [get_ports {in_credit out_valid out_sample[*]}]
set_output_delay {*}$clk_edge -max 524 $link_outputs
set_output_delay {*}$clk_edge -min 0 $link_outputs

# ring segment, as in the functional mode
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n part_id[*]}]
set_input_delay {*}$ring_edge -max 3950 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -max 3950 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Give the scan pins half the shift period outside the partition, for the top's
# route from its north edge.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_edge -max 5000 $clk_scan_inputs
set_input_delay {*}$clk_edge -min 0 $clk_scan_inputs
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_edge -max 5000 $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0 $clk_scan_outputs
set_input_delay {*}$ring_edge -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[7]}]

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
