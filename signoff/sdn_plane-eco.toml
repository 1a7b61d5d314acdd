# sdn_plane sign-off of release 1.1, the gain floor ECO on release 1.0's routed partition
include = "signoff/sdn_plane.limits.toml"
design = "designs/sdn_plane-eco.json"
patience = 3

# The ECO's new netlist is release 1.0's routed netlist with the patched
# logic written in, so equivalence is proved against it, and rtl proves the
# layout against the patched RTL
[files]
synth = "build/eco/sdn_plane/target.v"
def = "build/eco/sdn_plane/6_final.def"
gds = "build/eco/sdn_plane/6_final.gds"

# The ECO starts from release 1.0's routed partition, rebuilt from the frozen
# RTL, constraints and scripts, and keeps its pins, outline and every cell
# that the ECO leaves unchanged where it stood
[frozen]
start = "build/sdn_plane/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "Release 1.1 gives the names of the 49 registers that become the floor stage (the gain's stage-11 bin, tag, real flag and gain, and the last valid) to new registers ahead of them, so those names stand elsewhere. Gates that only computed release 1.0's decodes are no longer read and are removed."
# cells removed or moved by the ECO, written by eco/frozen_except.py from the layouts
except = [
  "_35108_",
  "_35109_",
  "_35259_",
  "_35261_",
  "_35262_",
  "_35264_",
  "_35265_",
  "_35266_",
  "_35267_",
  "_35268_",
  "_35269_",
  "_35270_",
  "_35271_",
  "_35272_",
  "_35273_",
  "_35274_",
  "_35275_",
  "_35276_",
  "_35277_",
  "_35278_",
  "_59081_",
  "_59200_",
  "_59201_",
  "_59202_",
  "_59210_",
  "_59211_",
  "_59212_",
  "hold3732",
  "hold3867",
  "hold3868",
  "hold3928",
  "hold4114",
  "hold4527",
  "hold4557",
  "hold4751",
  "rebuffer118",
  "u_gain.gain_product[16]$_DFF_P_",
  "u_gain.gain_product[17]$_DFF_P_",
  "u_gain.gain_product[18]$_DFF_P_",
  "u_gain.gain_product[19]$_DFF_P_",
  "u_gain.gain_product[20]$_DFF_P_",
  "u_gain.gain_product[21]$_DFF_P_",
  "u_gain.gain_product[22]$_DFF_P_",
  "u_gain.gain_product[23]$_DFF_P_",
  "u_gain.gain_product[24]$_DFF_P_",
  "u_gain.gain_product[25]$_DFF_P_",
  "u_gain.gain_product[26]$_DFF_P_",
  "u_gain.gain_product[27]$_DFF_P_",
  "u_gain.gain_product[28]$_DFF_P_",
  "u_gain.gain_product[29]$_DFF_P_",
  "u_gain.gain_product[30]$_DFF_P_",
  "u_gain.gain_product[31]$_DFF_P_",
  "u_gain.im[150]$_DFF_P_",
  "u_gain.im[151]$_DFF_P_",
  "u_gain.im[152]$_DFF_P_",
  "u_gain.im[153]$_DFF_P_",
  "u_gain.im[154]$_DFF_P_",
  "u_gain.im[155]$_DFF_P_",
  "u_gain.im[156]$_DFF_P_",
  "u_gain.im[157]$_DFF_P_",
  "u_gain.im[158]$_DFF_P_",
  "u_gain.im[159]$_DFF_P_",
  "u_gain.im[160]$_DFF_P_",
  "u_gain.im[161]$_DFF_P_",
  "u_gain.im[162]$_DFF_P_",
  "u_gain.im[163]$_DFF_P_",
  "u_gain.im[164]$_DFF_P_",
  "u_gain.re[150]$_DFF_P_",
  "u_gain.re[151]$_DFF_P_",
  "u_gain.re[152]$_DFF_P_",
  "u_gain.re[153]$_DFF_P_",
  "u_gain.re[154]$_DFF_P_",
  "u_gain.re[155]$_DFF_P_",
  "u_gain.re[156]$_DFF_P_",
  "u_gain.re[157]$_DFF_P_",
  "u_gain.re[158]$_DFF_P_",
  "u_gain.re[159]$_DFF_P_",
  "u_gain.re[160]$_DFF_P_",
  "u_gain.re[161]$_DFF_P_",
  "u_gain.re[162]$_DFF_P_",
  "u_gain.re[163]$_DFF_P_",
  "u_gain.re[164]$_DFF_P_",
  "u_gain.real_bin[11]$_DFF_P_",
  "u_gain.tag[10]$_DFF_P_",
  "u_gain.valid[13]$_DFF_P_",
]
# end of the cells written by eco/frozen_except.py

# size of the ECO: the floor stage's registers and logic with their repair and
# clock branch, derived in the plan's section on the ECO
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "nets_rerouted"
max = 1500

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
