include = "signoff/drnea_tile.limits.toml"
design = "designs/drnea_tile.json"

[files]
synth = "build/drnea_tile/synth.v"
def = "build/drnea_tile/final.def"
gds = "build/drnea_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/drnea_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drnea_tile.shift.sdc"]

# memories of the top, simulated around the tile by the top's bench
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# the tile at its own ports, under a random microprogram with a reference of the operations; the system
# bench reaches only what the present schedule uses
[[extra_bench]]
top = "tile_prog_tb"
files = ["tb/unit/tile_prog_tb.sv"]
plusargs = ["+test=program +seed=1", "+test=program +seed=2", "+test=stops +seed=3", "+test=resets +seed=4",
            "+test=resets +seed=5"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and the two chains are stitched in layout; scan_out is tied low in the RTL"

# port budgets
# Every data port runs register to register between the top and the tile in one cycle (broadcast and force
# store into the port registers, fout and res back out). The top spreads them over twelve tiles, so it keeps
# 600 ps and the tile 400 ps of the 1000 ps cycle.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk_en"
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tile_id"
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bc_*"
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fin_*"
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fout_*"
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in"
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out"
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
