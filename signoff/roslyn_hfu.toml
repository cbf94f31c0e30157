include = "signoff/roslyn_hfu.limits.toml"
design = "design.json"

[vars]
views = "build/flow"

[files]
synth = "build/flow/roslyn_hfu/synth/netlist.v"
odb = "build/flow/roslyn_hfu/final/final.odb"
gds = "build/flow/roslyn_hfu/final/final.gds"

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

[[macro]]
name = "hfu_bank"
lef = "$views/hfu_bank/abstract/hfu_bank.lef"
gds = "build/flow/hfu_bank/final/final.gds"
lib = { slow = "$views/hfu_bank/abstract/hfu_bank_SS.lib", typical = "$views/hfu_bank/abstract/hfu_bank_TT.lib", fast = "$views/hfu_bank/abstract/hfu_bank_FF.lib" }

[[macro]]
name = "hfu_fold"
lef = "$views/hfu_fold/abstract/hfu_fold.lef"
gds = "build/flow/hfu_fold/final/final.gds"
lib = { slow = "$views/hfu_fold/abstract/hfu_fold_SS.lib", typical = "$views/hfu_fold/abstract/hfu_fold_TT.lib", fast = "$views/hfu_fold/abstract/hfu_fold_FF.lib" }

# SHIFT MODE PORT BUDGETS
# The functional ports keep their functional budgets while the chains shift,
# so that no path is left unconstrained in either mode.
[[timing.port]]
name = "spread_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["noc_in_*", "noc_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "drain_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
