include = ["signoff/rbe_top.limits.toml", "signoff/rbe_top.sources.toml"]
design = "designs/rbe_top.json"
# the top reads eight partitions flat, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/rbe_top/1_synth.v"
odb = "build/rbe_top/6_final.odb"
gds = "build/rbe_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rbe_top_signoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbe_top_signoff.sdc"]

[[macro]]
name = "rbe_port"
lef = "build/rbe_port/rbe_port.lef"
gds = "build/rbe_port/6_final.gds"
lib = { slow = "build/rbe_port/rbe_port_slow.lib", typical = "build/rbe_port/rbe_port_typical.lib", fast = "build/rbe_port/rbe_port_fast.lib" }
model = ["rtl/rbe_port.sv"]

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

# scan_out is read only in shift; outside it the SDC keeps a small output delay and times its hold only
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis maps every functional flop to a scan flop and drives the clock gates' test enables from scan_en; the chains are stitched after placement and threaded again after the clock tree"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each asserted into a two-flop synchronizer of both clock domains and released through it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode holds the synchronized resets released through scan test, so the synchronizers are bypassed"

# the partition's view gives constant outputs no clock
[[crossing]]
scheme = "static"
from = ["u_port*.dev_birsp_data[0]", "u_port*.dev_birsp_data[1]", "u_port*.dev_birsp_data[2]", "u_port*.dev_birsp_data[3]", "u_port*.dev_birsp_data[4]", "u_port*.dev_birsp_data[5]", "u_port*.host_bisnp_data[0]", "u_port*.host_bisnp_data[1]"]
reason = "reserved fields of the BIRsp to the device and the BISnp to the host, which every partition drives constant zero"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge"]
reason = "four-phase handshake of the register ring node, request and acknowledge are levels"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_write", "u_ring.held_addr", "u_ring.held_data", "u_ring.answer_data", "u_ring.answer_error"]
reason = "held in their own domain while the handshake is open and loaded on the synchronized request or acknowledge"

[power]
workload = "test=power_virus"
