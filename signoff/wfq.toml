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
