# sdn_top sign-off of release 1.1, the ECO of the ID decode on release 1.0's routed top
include = "signoff/sdn_top.limits.toml"
design = "designs/sdn_top-eco.json"
patience = 4

# The ECO's new netlist is release 1.0's routed netlist with the patched
# logic written in, so equivalence is proved against it, and rtl proves the
# layout against the patched RTL
[files]
synth = "build/eco/sdn_top/target.v"
def = "build/eco/sdn_top/6_final.def"
gds = "build/eco/sdn_top/6_final.gds"

# The ECO starts from release 1.0's routed top, rebuilt from the frozen RTL,
# constraints and scripts, and keeps its pins, outline and every cell that the
# ECO leaves unchanged where it stood
[frozen]
start = "build/sdn_top/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "Gates that only computed release 1.0's ID value are no longer read and are removed."
# cells removed or moved by the ECO, written by eco/frozen_except.py from the layouts
except = [
  "_09687_",
  "_09688_",
]
# end of the cells written by eco/frozen_except.py

# size of the ECO: the ID decode's few gates, derived in the plan's section
# on the ECO
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 200

[[mode]]
name = "func"
sdc = ["constraints/sdn_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdn_top.shift.sdc"]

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
lef = "build/eco/sdn_plane/sdn_plane.lef"
gds = "build/eco/sdn_plane/6_final.gds"
lib = { slow = "build/eco/sdn_plane/sdn_plane_slow.lib", typical = "build/eco/sdn_plane/sdn_plane_typical.lib", fast = "build/eco/sdn_plane/sdn_plane_fast.lib" }
report = "build/signoff/sdn_plane-eco/report.json"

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

# Each partition draws what the ECO'd partition's sign-off run measured on the
# workload (power_mw of sdn_plane-eco in runs/signoff.csv), so that the top's
# drop counts their current.
[power]
macro_mw.sdn_plane = 40.01
