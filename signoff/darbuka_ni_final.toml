include = ["signoff/darbuka_ni.limits.toml", "signoff/darbuka_ni.power.toml"]
design = "build/final_source/design.json"

[files]
synth = "build/darbuka_ni_final/1_synth.v"
odb = "build/darbuka_ni_final/6_final.odb"
gds = "build/darbuka_ni_final/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
# The kit's view charges 1.345 pJ on each clock edge, and the specification's 3 mW for each SRAM come on top. Every check
# therefore reads a copy without internal power, whose arcs, pins and leakage are the kit's (make signoff builds it).
lib = "build/darbuka_ni_final/fakeregfile_128x64.nopower.lib"

# The final revision keeps the base's outline, pins and pin order
# It is placed afresh from its own netlist, so only the ports, the pin shapes, the pin order and the outline are
# compared with the base's placed database.
[frozen]
start = "build/darbuka_ni/4_place.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision must keep the base's outline, pin positions and pin order"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_arlen", "axi_arsize", "axi_arburst", "axi_wlast"]
reason = "every AXI transfer is one 64-byte INCR beat, so length, size, burst and WLAST are fixed"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "AXI addresses are whole 64-byte lines, so their six low bits are zero"

[[allow]]
what = "constant_output"
names = ["link_out_vn"]
reason = "the block sends only on the response network"

[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the register port answers OKAY or SLVERR only, whose low bit is zero"

[[allow]]
what = "unread_input"
names = ["link_out_credit[0]"]
reason = "the block sends nothing on the request network, so its credits are not counted"

[[allow]]
what = "unread_input"
names = ["csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]",
         "csr_wstrb[2]", "csr_wstrb[3]"]
reason = "the widest writable register field is the 16-bit IDLE_TIMEOUT, so write bits 31:16 and their strobes are ignored"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_mode only opens the clock gates"

# Power from the steady part of the sustained workload
# The window leaves out the first 826 cycles, in which the sources fill their credits and the reorder lines, and
# takes 3,600 cycles of full traffic both ways. The bumps that feed the grid are generated from the final DEF.
[power]
mode = "func"
workload = "test=workload,seed=1"
from_ns = 690.0
to_ns = 3690.0
