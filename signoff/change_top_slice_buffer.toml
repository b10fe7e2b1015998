# change_top_slice_buffer: the revision's top with the slice of change slice_buffer
include = "signoff/fte_final.limits.toml"
design = "build/final/src/designs/fte.json"

# The top's own netlist and RTL are the revision's
[files]
synth = "build/final/fte/results/1_synth.v"
def = "build/final/change/top_slice_buffer/results/final.def"
gds = "build/final/change/top_slice_buffer/results/final.gds"

[frozen]
start = "build/final/change/top_slice_buffer/start/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "the slice's metal-only change reaches the top through the slice's views and GDS alone, so the top's own cells and wires stay as signed off"

[[goal]]
figure = "nets_rerouted"
min = 0
max = 0

[[mode]]
name = "func"
sdc = ["constraints/fte.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fte.shift.sdc"]

# The slice of the change, with its own sign-off run; the front end is the
# revision's, as copied with the top's start
[[macro]]
name = "fte_slice"
report = "build/signoff/change_slice_buffer/report.json"
lef = "build/final/change/slice_buffer/views/fte_slice.lef"
gds = "build/final/change/slice_buffer/results/final.gds"
lib = { slow = "build/final/change/slice_buffer/views/fte_slice_slow.lib", typical = "build/final/change/slice_buffer/views/fte_slice_typ.lib", fast = "build/final/change/slice_buffer/views/fte_slice_fast.lib" }

[[macro]]
name = "fte_front"
report = "build/signoff/fte_front_final/report.json"
lef = "build/final/change/top_slice_buffer/start/partitions/fte_front/views/fte_front.lef"
gds = "build/final/change/top_slice_buffer/start/partitions/fte_front/results/final.gds"
lib = { slow = "build/final/change/top_slice_buffer/start/partitions/fte_front/views/fte_front_slow.lib", typical = "build/final/change/top_slice_buffer/start/partitions/fte_front/views/fte_front_typ.lib", fast = "build/final/change/top_slice_buffer/start/partitions/fte_front/views/fte_front_fast.lib" }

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

# The raw reset enters each partition, which releases it through its own
# two-stage synchronizer; that crossing is signed off at the partition
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_front.core_rst_n", "u_slice0.core_rst_n", "u_slice1.core_rst_n", "u_slice2.core_rst_n", "u_slice3.core_rst_n"]
modes = ["func"]
reason = "each partition synchronizes core_rst_n itself, with the two-stage reset synchronizer that its own sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.u_core.ack_toggle", "u_reg_bridge.u_mgmt.req_toggle"]
reason = "request and acknowledge toggles of the register bridge, each through a two-stage synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.u_core.rsp_rdata"]
to = ["u_reg_bridge.u_mgmt.reg_rdata"]
reason = "read data held from before the acknowledge toggles until the next request; the management side loads it only once the synchronized toggle has arrived (assertion a_response_word_stable)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.u_mgmt.req_we", "u_reg_bridge.u_mgmt.req_wdata", "u_reg_bridge.u_mgmt.req_addr"]
to = ["u_reg_bridge.u_core.cr_we", "u_reg_bridge.u_core.cr_wdata", "u_reg_bridge.u_core.cr_addr"]
reason = "request words held from before the request toggles until it is acknowledged; the core side loads them only once the synchronized toggle has arrived (assertion a_request_words_stable)"

# In func mode scan_en holds every scan flop on its functional input, so
# nothing samples the scan inputs that pass to the partitions' chains
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_front.scan_in", "u_slice*.scan_in"]
modes = ["func"]
reason = "scan inputs, unused in func mode; shift mode times them against the shift clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-stage reset synchronizer of its own clock"

# Scan ports in shift, at 200 MHz from the tester
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The front end sends nothing on up_* until every slice has acknowledged its
# pass, so no epoch change reaches a slice with a scrubbed bucket still open
[[coverage.exclude]]
module = "fte_slice_update"
text = ["scrub_count_q <= ((scrub_open_q | scrub_claim) & !scrub_release) ?"]
reason = "an epoch change while a scrubbed bucket is open is a slice-level guard that no port sequence reaches (specification, section 11.1)"
