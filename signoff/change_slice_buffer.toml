# change_slice_buffer: metal-only change of the revision's slice, a spare buffer on one net
include = "signoff/fte_slice_final.limits.toml"
design = "build/final/src/designs/fte_slice.json"

# A timing change, so the netlist is compared with the revision's own
# synthesized netlist and RTL
[files]
synth = "build/final/fte_slice/results/1_synth.v"
def = "build/final/change/slice_buffer/results/final.def"
gds = "build/final/change/slice_buffer/results/final.gds"

[frozen]
start = "build/final/change/slice_buffer/start/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "a metal-only change: the spare buffer is rewired in metal and vias, and every cell keeps its place"

# The list's net and the buffer's new net, and the tie net of the island
# whose buffer is taken (tests/cases/change_slice_buffer.txt)
[[goal]]
figure = "nets_rerouted"
min = 3
max = 3

[[mode]]
name = "func"
sdc = ["constraints/fte_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fte_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# The bench's copy of the front end holds the reorder buffers
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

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

# The front end sends nothing on up_* until every slice has acknowledged its
# pass, so no epoch change reaches a slice with a scrubbed bucket still open
[[coverage.exclude]]
module = "fte_slice_update"
text = ["scrub_count_q <= ((scrub_open_q | scrub_claim) & !scrub_release) ?"]
reason = "an epoch change while a scrubbed bucket is open is a slice-level guard that no port sequence reaches (specification, section 11.1)"
