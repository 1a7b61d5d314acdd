# sdn_plane functional constraints, speed grade 1200 MHz (release 1.3)

# Times are in ps and loads in fF, the units of the ASAP7 Liberty.

# clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs come with a typical view only, so they get twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64 */fakeram7_64x21}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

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

# sample, scale and credit links
set link_inputs [get_ports {in_valid in_sample[*] in_tile_start in_stripe_start scale_valid scale_value[*] out_credit rst_n}]
set_input_delay {*}$clk_edge -max 524 $link_inputs
set_input_delay {*}$clk_edge -min 0 $link_inputs
set link_outputs [get_ports {in_credit out_valid out_sample[*]}]
set_output_delay {*}$clk_edge -max 524 $link_outputs
set_output_delay {*}$clk_edge -min 0 $link_outputs

# ring segment
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n part_id[*]}]
set_input_delay {*}$ring_edge -max 3950 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -max 3950 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# scan chains 0 to 6 on clk, chain 7 on ring_clk
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_edge -max 524 $clk_scan_inputs
set_input_delay {*}$clk_edge -min 0 $clk_scan_inputs
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_edge -max 524 $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0 $clk_scan_outputs
set_input_delay {*}$ring_edge -max 3950 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max 3950 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[7]}]

# scan enable, which reaches both clock domains. Its tree to some 6,000
# scan flops keeps release 1.0's 482 ps behind the pin (909 - 400 - 27), so
# the top's share falls from 400 to 324 ps (833 - 482 - 27).
set_input_delay {*}$clk_edge -max 324 [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_en]
set_input_delay {*}$ring_edge -max 324 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_edge -min 0 -add_delay [get_ports scan_en]

# clock-domain crossings
# The ring stations hand data to the clk domain behind a four-phase request
# that two flip-flops synchronize, and the data are held until the
# acknowledge returns. One clk period bounds the data well inside the two
# cycles of the synchronizer, and a hold check between unrelated clocks has
# no meaning.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between the unrelated ring_clk and clk edges is not defined; the synchronizer covers it.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Status, acknowledge and fetched values return to the ring domain the same way, held until the request drops.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between the unrelated clk and ring_clk edges is not defined; the synchronizer covers it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
