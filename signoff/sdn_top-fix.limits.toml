# sdn_top-fix: spine, buses and the four sdn_plane partitions at the 1200 MHz speed grade, in the release that mends station 0's crossing after a ring reset; release 1.5's limits
kind = "block"
kit = "asap7"

# planned 11,000 cells of the top's own; the ceiling is twice that
cells = 22000

[limits]
# 2.5% static drop per rail, split: 1.5% in the top, 1.0% inside a partition
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# input link from the merge engine
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# output link to the demosaic stage
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# configuration ring to and from the control hub
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sustained throughput: one quad accepted every cycle with the output always ready
[[goal]]
figure = "bench_quads_per_kcycle"
min = 1000

# outline frozen with the RTL: four partitions, their channels and the notch, as the bounding rectangle
[[goal]]
figure = "die_area_um2"
max = 92387
