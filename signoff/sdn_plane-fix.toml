# sdn_plane sign-off of release 1.6: release 1.5's partition with release 1.6's sources and bench
include = "signoff/sdn_plane-fix.limits.toml"
design = "designs/sdn_plane-fix.json"
patience = 3

[files]
synth = "build/metal/sdn_plane/1_synth.v"
def = "build/metal/sdn_plane/6_final.def"
gds = "build/metal/sdn_plane/6_final.gds"

# power of the partition on the workload, derived in the plan's section on
# release 1.3 (review finding S-4)
[[goal]]
figure = "power_mw"
max = 28.0

# Release 1.6 changes only the top. The partition is release 1.5's layout
# itself, which make release-1.5-check holds to its recorded content, so it
# has no frozen table: sign-off refuses one whose start is the final layout.

# The bench runs the workload at the design files' period, release 1.2's
# 0.909 ns; the grade's power is measured with clk at its own 0.833 ns
[power]
workload = "test=workload +period_ns=0.833"

[[mode]]
name = "func"
sdc = ["constraints/sdn_plane-1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdn_plane-1200.shift.sdc"]

# port budgets of the partition, from the bus plan: the partition keeps
# 282 ps behind each link, credit, reset and scan pin, and the top takes 524
# (the plan's section on release 1.3, review finding S-3)

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.524]
output_ns = [0.0, 0.524]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scale_*"
modes = ["func"]
input_ns = [0.0, 0.524]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.524]
output_ns = [0.0, 0.524]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.524]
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
input_ns = [0.0, 0.524]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.524]
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.524]
output_ns = [0.0, 0.524]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scale_*"
modes = ["shift"]
input_ns = [0.0, 0.524]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.524]
output_ns = [0.0, 0.524]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.524]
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
input_ns = [0.0, 0.324]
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
