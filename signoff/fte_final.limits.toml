# fte_final: top level of the owner revocation revision, with u_front and u_slice0 to u_slice3 hardened
kind = "block"
kit = "asap7"
cells = 36000                   # ceiling: twice the planned 18,000 placed instances of the top's own logic

[limits]
ir_drop_pct = 2.0               # the top grid's share of the 3% static drop; each partition has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.671            # crossings between mgmt_clk and core_clk, and asynchronous resets

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.671               # 1.49 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 4.0                 # 250 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                 # scan shift at 200 MHz on both clock ports
uncertainty_ns = [0.008, 0.020]

# External delays by interface; each applies to both directions of its ports
[[timing.port]]
name = "lk*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "res*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "mb_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput on the sustained workload and latency on isolated lookups
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.98

[[goal]]
figure = "bench_latency_cycles"
max = 18

# Outline: the L's bounding box, 368.496 x 506.52 um, with every channel at most 12 um
[[goal]]
figure = "die_area_um2"
max = 186652
