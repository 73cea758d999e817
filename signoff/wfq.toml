include = "signoff/wfq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; in functional mode scan_en and test_mode are 0"

# The four-state reset check fails on a design whose egress valid flag has no reset
[[fault]]
patch = "tests/cases/xprop_egress_no_reset.patch"
command = "tests/xprop/run.sh"
says = "XPROP FAIL"

# Scan shift: the functional ports keep the budgets of the functional mode,
# since the block's neighbours and wires are the same in both modes
[[timing.port]]
name = ["in_valid", "in_desc", "in_ready"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["out_valid", "out_handle", "out_tag"]
modes = ["shift"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["out_ready"]
modes = ["shift"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready"]
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata"]
modes = ["shift"]
output_ns = [0.0, 1.1]

# Scan ports: a quarter of the mode's core period outside the block, as the
# scan constraints set them; the tester's own timing is the chip's
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.294]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.294]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.5]

# Power from the workload run, fed at the chip's bumps: 16 um pads in rows
# 42 um apart, each pad over one M9 strap and every fourth strap of a rail
# carrying a pad, so each rail has a pad every 43.2 um along a row. The
# points lie on the strap under each pad.
[power]
mode = "func"
sources.VDD = [
  ["M9", 9.68, 15.00], ["M9", 9.68, 21.00], ["M9", 9.68, 27.00], ["M9", 52.88, 15.00], ["M9", 52.88, 21.00],
  ["M9", 52.88, 27.00], ["M9", 96.08, 15.00], ["M9", 96.08, 21.00], ["M9", 96.08, 27.00], ["M9", 139.28, 15.00],
  ["M9", 139.28, 21.00], ["M9", 139.28, 27.00], ["M9", 182.48, 15.00], ["M9", 182.48, 21.00], ["M9", 182.48, 27.00],
  ["M9", 9.68, 57.00], ["M9", 9.68, 63.00], ["M9", 9.68, 69.00], ["M9", 52.88, 57.00], ["M9", 52.88, 63.00],
  ["M9", 52.88, 69.00], ["M9", 96.08, 57.00], ["M9", 96.08, 63.00], ["M9", 96.08, 69.00], ["M9", 139.28, 57.00],
  ["M9", 139.28, 63.00], ["M9", 139.28, 69.00], ["M9", 182.48, 57.00], ["M9", 182.48, 63.00], ["M9", 182.48, 69.00],
  ["M9", 9.68, 99.00], ["M9", 9.68, 105.00], ["M9", 9.68, 111.00], ["M9", 52.88, 99.00], ["M9", 52.88, 105.00],
  ["M9", 52.88, 111.00], ["M9", 96.08, 99.00], ["M9", 96.08, 105.00], ["M9", 96.08, 111.00], ["M9", 139.28, 99.00],
  ["M9", 139.28, 105.00], ["M9", 139.28, 111.00], ["M9", 182.48, 99.00], ["M9", 182.48, 105.00], ["M9", 182.48, 111.00],
]
sources.VSS = [
  ["M9", 28.08, 15.00], ["M9", 28.08, 21.00], ["M9", 28.08, 27.00], ["M9", 71.28, 15.00], ["M9", 71.28, 21.00],
  ["M9", 71.28, 27.00], ["M9", 114.48, 15.00], ["M9", 114.48, 21.00], ["M9", 114.48, 27.00], ["M9", 157.68, 15.00],
  ["M9", 157.68, 21.00], ["M9", 157.68, 27.00], ["M9", 28.08, 57.00], ["M9", 28.08, 63.00], ["M9", 28.08, 69.00],
  ["M9", 71.28, 57.00], ["M9", 71.28, 63.00], ["M9", 71.28, 69.00], ["M9", 114.48, 57.00], ["M9", 114.48, 63.00],
  ["M9", 114.48, 69.00], ["M9", 157.68, 57.00], ["M9", 157.68, 63.00], ["M9", 157.68, 69.00], ["M9", 28.08, 99.00],
  ["M9", 28.08, 105.00], ["M9", 28.08, 111.00], ["M9", 71.28, 99.00], ["M9", 71.28, 105.00], ["M9", 71.28, 111.00],
  ["M9", 114.48, 99.00], ["M9", 114.48, 105.00], ["M9", 114.48, 111.00], ["M9", 157.68, 99.00], ["M9", 157.68, 105.00],
  ["M9", 157.68, 111.00],
]

# AHB-Lite inputs that the slave does not need: every access is a single
# word, so burst and protection are ignored, htrans[1] alone tells an active
# transfer, and the widest register (SESSION) has 10 bits
[[allow]]
what = "unread_input"
names = [
  "hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]",
  "hprot[3]", "htrans[0]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]",
  "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]",
  "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]",
  "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]",
]
reason = "AHB-Lite inputs without a function in this slave: burst, protection, htrans[0] and the write data above bit 9"

# Clock-domain crossings of the AHB slave's four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "u_cdc.request", "u_cdc.acknowledge"]
reason = "two-flop synchronizers (wfq_sync) of the handshake and of the core's ready flag"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.payload_session", "u_cdc.payload_weight", "u_cdc.payload_write", "u_cdc.payload_index"]
reason = "loaded by the fabric only at a request's start and held until the acknowledge returns; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["f_rdata"]
to = ["u_csr.core_data"]
reason = "held by the core until the request falls; the fabric takes it on the synchronized acknowledge"

# Resets, in function only: test_mode bypasses both synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "asynchronous fabric reset into its two-flop reset synchronizer"
