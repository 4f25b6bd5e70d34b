# Flatworm-SFA 1.25 GHz grade: the same block as sfa, closed at 800 ps
kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                      # static drop per rail

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry the grid

[power]
# The specification's macro power at 1.125 GHz, raised by 12.5% (a little above 889/800)
macro_mw = { fakeram7_256x256 = 2.8125, fakeram_256x64 = 1.125 }

[timing]
max_delay_ns = 0.800                 # every crossing and asynchronous input within one core_clk period

# Clocks: functional mode first, shift mode after
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Ports by interface: the same shares of the period as at 1.125 GHz
[[timing.port]]
name = ["snap_*"]
modes = ["func"]
input_ns = [0.0, 0.520]              # 65%
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.360]              # 45%
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_snapshot_cycles"     # FIGURE snapshot_cycles from the sustained workload
max = 1024

# The outline of sfa, so that the grade takes the same place in the chip
# (core 270.54 x 135.27 um, die 272.70 x 137.43 um)
[[goal]]
figure = "die_area_um2"
min = 37470
max = 37485

[[goal]]
figure = "die_width_um"
min = 272.69
max = 272.71

[[goal]]
figure = "die_height_um"
min = 137.42
max = 137.44

[[goal]]
figure = "core_width_um"
min = 270.53
max = 270.55

[[goal]]
figure = "core_height_um"
min = 135.26
max = 135.28
