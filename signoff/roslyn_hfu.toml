include = "signoff/roslyn_hfu.limits.toml"
design = "design.json"

[files]
synth = "build/roslyn_hfu/synth.v"
odb = "build/roslyn_hfu/final.odb"
gds = "build/roslyn_hfu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/roslyn_hfu.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/roslyn_hfu.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[power]
workload = "test=workload"
