include = "signoff/hfu_bank.limits.toml"
design = "designs/hfu_bank.json"

[files]
synth = "build/flow/hfu_bank/synth/netlist.v"
odb = "build/flow/hfu_bank/final/final.odb"
gds = "build/flow/hfu_bank/final/final.gds"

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

# The bench runs the whole top, so the other partition's SRAM needs its model here too.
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

# PORT BUDGETS
# Inputs come from top registers in the channel beside the pins, outputs
# leave a scan flop and keep 180 ps inside; the specification derives both.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.300]
output_ns = [0.0, 0.699]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
input_ns = [0.025, 0.300]
output_ns = [0.0, 9.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 0.300]
output_ns = [0.0, 9.790]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
