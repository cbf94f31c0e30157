include = "signoff/hfu_fold.limits.toml"
design = "designs/hfu_fold.json"

[files]
synth = "build/hfu_fold/synth.v"
odb = "build/hfu_fold/final.odb"
gds = "build/hfu_fold/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hfu_fold.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hfu_fold.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[power]
workload = "test=workload"
