# fte_front: front-end partition
kind = "block"
kit = "asap7"
cells = 80000                   # ceiling: twice the planned 40,000 placed instances

[limits]
ir_drop_pct = 1.0               # the front end's share of the 3% static drop; the top grid has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeregfile_64x64 = 1.5

[timing]
max_delay_ns = 0.671            # asynchronous reset into its synchronizer

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.671               # 1.49 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                 # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.020]

# Outline at the second RTL freeze: 166.32 x 110.16 um, at 63% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 18322
