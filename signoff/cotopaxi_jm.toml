include = "signoff/cotopaxi_jm.limits.toml"
design = "design.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/flow/1_2_yosys.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cotopaxi_jm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cotopaxi_jm_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and scan_out is tied low in the RTL"

[power]
workload = "test=workload"
