# fte: top level, with u_front and u_slice0 to u_slice3 hardened
include = "signoff/fte.limits.toml"
design = "designs/fte.json"

[files]
synth = "build/fte/results/1_synth.v"
def = "build/fte/results/final.def"
gds = "build/fte/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fte.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fte.shift.sdc"]

[[macro]]
name = "fte_slice"
lef = "build/fte_slice/views/fte_slice.lef"
gds = "build/fte_slice/results/final.gds"
lib = { slow = "build/fte_slice/views/fte_slice_slow.lib", typical = "build/fte_slice/views/fte_slice_typ.lib", fast = "build/fte_slice/views/fte_slice_fast.lib" }

[[macro]]
name = "fte_front"
lef = "build/fte_front/views/fte_front.lef"
gds = "build/fte_front/results/final.gds"
lib = { slow = "build/fte_front/views/fte_front_slow.lib", typical = "build/fte_front/views/fte_front_typ.lib", fast = "build/fte_front/views/fte_front_fast.lib" }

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
