# sdn_top sign-off of release 1.6: release 1.5 with station 0's crossing mended in metal only
include = "signoff/sdn_top-fix.limits.toml"
design = "designs/sdn_top-fix.json"
patience = 4

[files]
synth = "build/fix/sdn_top/1_synth.v"
def = "build/fix/sdn_top/6_final.def"
gds = "build/fix/sdn_top/6_final.gds"

# power of the block on the workload: the top's own cells and four of the
# grade's partitions, whose power the partition's own run gives (the plan's
# section on release 1.3, review finding S-4)
[[goal]]
figure = "power_mw"
max = 116.3

# A metal-only change: release 1.5's cells, fill, pins and outline stay. The
# table names the layers that must stay unchanged, which are all but the
# plan's M1 to M3 and their vias, so that a wire on any other layer fails it
# (review finding L-5).
[frozen]
start = "build/metal/sdn_top/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The bench runs the workload at the design files' period, release 1.2's
# 0.909 ns; the grade's power is measured with clk at its own 0.833 ns
[power]
workload = "test=workload +period_ns=0.833"

[[mode]]
name = "func"
sdc = ["constraints/sdn_top-1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdn_top-1200.shift.sdc"]

# port budgets beyond the locked links
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.455]
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.25]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 10

# clocks, resets and scan controls, which carry no budget
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"

# the hardened partition, placed four times
[[macro]]
name = "sdn_plane"
lef = "build/metal/sdn_plane/sdn_plane.lef"
gds = "build/metal/sdn_plane/6_final.gds"
lib = { slow = "build/metal/sdn_plane/sdn_plane_slow.lib", typical = "build/metal/sdn_plane/sdn_plane_typical.lib", fast = "build/metal/sdn_plane/sdn_plane_fast.lib" }
report = "build/signoff/sdn_plane-fix/report.json"

# SRAMs inside the partitions
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched after global placement; the RTL ties the top's scan outputs low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, each into its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode holds both synchronized resets inactive during shift"

# ring station to clk domain
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_crossing.request", "u_ring.u_crossing.acknowledge"]
reason = "four-phase request and acknowledge, two flip-flops each way"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_crossing.payload", "u_ring.u_crossing.reply"]
reason = "the held copy and the fetched status stay still while the request is up and are read only behind the synchronized request or acknowledge"
