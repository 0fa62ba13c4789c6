kind = "block"
kit = "asap7"
# planned cells: twice the 85,000 of the top at five lanes, the spread of synthesis settings
cells = 170000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 1.5
fakeregfile_128x64 = 1.5
fakeram_256x128 = 1.5

[[goal]]
figure = "bench_pass_cycles"
max = 1200

# outline: tiles of 73.44 um at 58% starting utilization, two rows of six with channels of at most
# 12 um, a spine that holds the 84 um memories, 2:1; about 499 x 250 um
[[goal]]
figure = "die_area_um2"
max = 126000
