# sdn_plane sign-off of release 1.2, the SRAM clock gates on release 1.1's routed partition
include = "signoff/sdn_plane.limits.toml"
design = "designs/sdn_plane-power.json"
patience = 3

# The netlist that the layout takes on is release 1.1's routed netlist with
# the gates written in, so equivalence is proved against it, and rtl proves
# the layout against the patched RTL
[files]
synth = "build/power/sdn_plane/target.v"
def = "build/power/sdn_plane/6_final.def"
gds = "build/power/sdn_plane/6_final.gds"

# The ECO starts from release 1.1's routed partition, rebuilt by make, and
# keeps its pins, outline and every cell that it leaves unchanged where it stood
[frozen]
start = "build/eco/sdn_plane/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "Each SRAM's own clock buffer gives its place on the leaf net to the SRAM's new clock gate, which drives the clock pin itself."
# cells removed or moved by the ECO, written by eco/frozen_except.py from the layouts
except = [
  "clkbuf_sram_0",
  "clkbuf_sram_1",
  "clkbuf_sram_2",
  "clkbuf_sram_3",
  "clkbuf_sram_4",
  "clkbuf_sram_5",
  "clkbuf_sram_6",
]
# end of the cells written by eco/frozen_except.py

# power of the partition on the workload, and the size of the ECO, derived in
# the plan's section on release 1.2
[[goal]]
figure = "power_mw"
max = 37.0

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 150

[[mode]]
name = "func"
sdc = ["constraints/sdn_plane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdn_plane.shift.sdc"]

# port budgets of the partition, from the bus plan

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scale_*"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 3.95]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 3.95]
load_ff = 10

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 3.95]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "part_id*"
modes = ["func"]
input_ns = [0.0, 3.95]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 3.95]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 3.95]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.600]
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scale_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 3.95]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 3.95]
load_ff = 10

[[timing.port]]
name = "ring_rst_n"
modes = ["shift"]
input_ns = [0.0, 3.95]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "part_id*"
modes = ["shift"]
input_ns = [0.0, 3.95]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in[7]"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[7]"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"


# clocks and scan controls, which carry no budget

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"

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
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement; the RTL ties the scan outputs low"

# ring station to clk domain
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_crossing.request", "u_ring.u_crossing.acknowledge"]
reason = "four-phase request and acknowledge, two flip-flops each way"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_crossing.payload", "u_ring.u_crossing.reply"]
reason = "held while the request is up and read only behind the synchronized request or acknowledge"

[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "station number, tied at the top"
