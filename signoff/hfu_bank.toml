include = "signoff/hfu_bank.limits.toml"
design = "designs/hfu_bank.json"

[files]
synth = "build/hfu_bank/synth.v"
odb = "build/hfu_bank/final.odb"
gds = "build/hfu_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hfu_bank.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hfu_bank.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[power]
workload = "test=workload"
