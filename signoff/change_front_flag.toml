# change_front_flag: metal-only functional change of the revision's front end, a sticky rejected-update flag
include = "signoff/fte_front_final.limits.toml"
design = "build/final/change/front_flag/src/designs/fte_front.json"

# The netlist is compared with the changed RTL, synthesized in the
# change's folder
[files]
synth = "build/final/change/front_flag/results/1_synth.v"
def = "build/final/change/front_flag/results/final.def"
gds = "build/final/change/front_flag/results/final.gds"

[frozen]
start = "build/final/change/front_flag/start/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "a metal-only change: a spare flop, an OAI21 and an AO22 are rewired in metal and vias, and every cell keeps its place"

# The list's six nets and three new nets, and the tie nets of the two
# islands whose spares are taken (tests/cases/change_front_flag.txt)
[[goal]]
figure = "nets_rerouted"
min = 11
max = 11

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
