# sdn_plane-fix: the partition at the 1200 MHz speed grade in the release that mends station 0's crossing after a ring reset, hardened and placed four times; release 1.5's limits
kind = "block"
kit = "asap7"

# planned 27,000 cells; the ceiling is twice that
cells = 54000

[limits]
# 2.5% static drop per rail, split: 1.0% inside the partition, 1.5% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# SRAM power for analysis, from the requirements
[power]
macro_mw.fakeram7_256x34 = 1.0
macro_mw.fakeram_256x64 = 1.6
macro_mw.fakeram7_64x21 = 0.3

# outline frozen with the RTL: the core sized for 53% utilization at placement, with its margin
[[goal]]
figure = "die_area_um2"
max = 15641
