# fte_front_final: front-end partition, owner revocation revision
include = "signoff/fte_front_final.limits.toml"
design = "build/final/src/designs/fte_front.json"

[files]
synth = "build/final/fte_front/results/1_synth.v"
def = "build/final/fte_front/results/final.def"
gds = "build/final/fte_front/results/final.gds"

# Pins and outline are the base revision's, from its routed layout
[frozen]
start = "build/fte_front/results/final.def"
keep = ["pins", "outline"]
reason = "the owner revocation revision keeps the base's outline, partition shapes and pin positions"

[[mode]]
name = "func"
sdc = ["constraints/fte_front.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fte_front.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["cr_addr[0]", "cr_addr[1]"]
reason = "the byte offset of a register address; registers are whole 32-bit words, so the low two bits select nothing"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the two-stage reset synchronizer"

# Partition port budgets: 30% of the period inside the partition, the rest
# outside it (the top's flop, wire and buffers)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4697]
output_ns = [0.0, 0.4697]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
