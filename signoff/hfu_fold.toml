include = "signoff/hfu_fold.limits.toml"
design = "designs/hfu_fold.json"

[files]
synth = "build/flow/hfu_fold/synth/netlist.v"
odb = "build/flow/hfu_fold/final/final.odb"
gds = "build/flow/hfu_fold/final/final.gds"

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

# The bench runs the whole top, so the other partition's SRAM needs its model here too.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[[allow]]
what = "constant_output"
names = ["drain_address[0]", "drain_address[1]", "drain_address[2]"]
reason = "the drain writes whole lines of eight points, so a line address has three zero bits at the bottom"

[[allow]]
what = "constant_output"
names = ["flit_out[135]"]
reason = "bit 135 of a flit is reserved and sent as zero"

[[allow]]
what = "unread_input"
names = ["descriptors[30]", "descriptors[46]", "descriptors[62]",
         "descriptors[93]", "descriptors[109]", "descriptors[125]",
         "descriptors[156]", "descriptors[172]", "descriptors[188]",
         "descriptors[219]", "descriptors[235]", "descriptors[251]",
         "descriptors[282]", "descriptors[298]", "descriptors[314]",
         "descriptors[345]", "descriptors[361]", "descriptors[377]"]
reason = "coordinates wrap at 32, so the walkers add only the low five bits of each skip and its sign bit has no effect"

[[allow]]
what = "unread_input"
names = ["flit_in[130]", "flit_in[131]", "flit_in[132]", "flit_in[133]", "flit_in[135]"]
reason = "the top filters inbound flits by epoch and the receive walk marks the end of each phase, so the receiver reads only the points, phase and parity, and bit 135 is reserved"

[[allow]]
what = "unread_input"
names = ["read_quiet"]
reason = "send reads need no quiet flag, because every read returns its word to this partition before its flit can leave"

[power]
workload = "test=workload"

# PORT BUDGETS
# Bank returns cross the die into the return register, requests pass the
# top's mapper, and the other outputs land in top registers beside the
# pins; the specification derives each share.
[[timing.port]]
name = "return_*"
modes = ["func"]
input_ns = [0.025, 0.629]

[[timing.port]]
name = ["accumulate_request_*", "read_request_*"]
modes = ["func"]
output_ns = [0.0, 0.699]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.300]
output_ns = [0.0, 0.479]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "return_*"
modes = ["shift"]
input_ns = [0.025, 9.720]

[[timing.port]]
name = ["accumulate_request_*", "read_request_*"]
modes = ["shift"]
output_ns = [0.0, 9.790]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 0.300]
output_ns = [0.0, 9.570]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
