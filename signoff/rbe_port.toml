include = ["signoff/rbe_port.limits.toml", "signoff/rbe_port.sources.toml"]
design = "designs/rbe_port.json"

[files]
synth = "build/rbe_port/1_synth.v"
odb = "build/rbe_port/6_final.odb"
gds = "build/rbe_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rbe_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbe_port.sdc"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["rtl/macros/rbe_macro_activity.sv", "rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["rtl/macros/rbe_macro_activity.sv", "rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "build/views/fakeregfile_32x46.lib" }
model = ["rtl/macros/rbe_macro_activity.sv", "rtl/macros/fakeregfile_32x46.sv"]

# partition pins face the top's port registers, the coordinator and the ring neighbours
[[timing.port]]
name = ["host_*", "dev_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["coord_*", "core_rst_n", "ring_rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n", "core_rst_ring_n"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan_out is read only in shift; outside it the SDC keeps a small output delay and times its hold only
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["coord_cmd_data[0]", "coord_cmd_data[1]", "coord_cmd_data[2]", "coord_cmd_data[3]", "coord_cmd_data[4]", "coord_cmd_data[5]", "coord_cmd_data[6]", "coord_cmd_data[7]", "coord_cmd_data[8]", "coord_cmd_data[9]", "coord_cmd_data[10]", "coord_cmd_data[11]", "dev_bisnp_data[0]", "dev_bisnp_data[1]", "host_birsp_data[0]", "host_birsp_data[1]", "host_birsp_data[2]", "host_birsp_data[3]", "host_birsp_data[4]", "host_birsp_data[5]"]
reason = "reserved fields of the coordinator command, the device's BISnp and the host's BIRsp, which the interface document defines as ignored"

[[allow]]
what = "constant_output"
names = ["dev_birsp_data[0]", "dev_birsp_data[1]", "dev_birsp_data[2]", "dev_birsp_data[3]", "dev_birsp_data[4]", "dev_birsp_data[5]", "host_bisnp_data[0]", "host_bisnp_data[1]"]
reason = "the reserved fields of the BIRsp to the device and of the BISnp to the host, which the partition sends as zero"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis maps every functional flop to a scan flop and drives the clock gates' test enables from scan_en; the chains are stitched after placement and threaded again after the clock tree"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge"]
reason = "four-phase handshake of the register ring node, request and acknowledge are levels"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_write", "u_ring.held_addr", "u_ring.held_data", "u_ring.answer_data", "u_ring.answer_error"]
reason = "held in their own domain while the handshake is open and loaded on the synchronized request or acknowledge"

# the top's bench cannot see the partition pins, so this one drives them and checks the input readies at a core reset
[[extra_bench]]
top = "rbe_port_reset_tb"
files = ["tb/rbe_port_reset_tb.sv"]
plusargs = ["+test=reset_readies"]

[power]
workload = "test=power_virus"
