include = "signoff/dcc.limits.toml"
design = "design.json"

[files]
synth = "build/dcc/synth.v"
odb = "build/dcc/final.odb"
gds = "build/dcc/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after global placement; scan_en is low in functional mode"
