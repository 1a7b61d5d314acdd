# sdn_plane sign-off, following the implementation
include = "signoff/sdn_plane.limits.toml"
design = "designs/sdn_plane.json"
patience = 3

[files]
synth = "build/sdn_plane/1_synth.v"
def = "build/sdn_plane/6_final.def"
gds = "build/sdn_plane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sdn_plane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdn_plane.shift.sdc"]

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
