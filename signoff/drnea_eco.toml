include = "signoff/drnea.limits.toml"
design = "build/eco/src/designs/drnea.json"

# the tile's typical view; an early run can point it at another with -D
[vars]
tile_typical = "build/drnea_tile/views/drnea_tile_tt.lib"

[files]
synth = "build/eco/drnea/synth.v"
def = "build/eco/drnea/final.def"
gds = "build/eco/drnea/final.gds"

# release 1.4 is a metal-only change of the routed release 1.3 top
[frozen]
start = "build/drnea/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "ERROR.saturated is mapped onto the spare cells of the release 1.3 top, so only connections and the wires of the touched nets may change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets that the ECO stage printed as touched, routed again or left with one pin
[[goal]]
figure = "nets_rerouted"
min = 20
max = 20

[[mode]]
name = "func"
sdc = ["constraints/drnea.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drnea.shift.sdc"]

# memories
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# hardened tile, placed twelve times
[[macro]]
name = "drnea_tile"
lef = "build/drnea_tile/views/drnea_tile.lef"
gds = "build/drnea_tile/final.gds"
lib = { slow = "build/drnea_tile/views/drnea_tile_ss.lib", typical = "$tile_typical", fast = "build/drnea_tile/views/drnea_tile_ff.lib" }

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.host_req"]
reason = "the host's request, registered on cfg_clk and taken into clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.ack_level"]
reason = "the compute side's acknowledge level, taken into cfg_clk by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.host_we", "u_cfg.host_addr", "u_cfg.host_wdata"]
reason = "captured on cfg_clk when the request rises and held while it is high; the clk-side registers load them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.rdata_clk"]
reason = "held from the access until the next request; cfg_rdata loads it only on the first cycle of the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each released into its domain by a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["cfg_rst_n"]
modes = ["shift"]
reason = "with scan_mode high the reset synchronizer passes the pin straight through, and the tester drives it in step with the shift clocks; rst_n is held high by case analysis while the chains shift"

# no register holds more than 24 bits, and values are read from the low 24 bits of a write
[[allow]]
what = "unread_input"
names = ["cfg_wdata[31]", "cfg_wdata[30]", "cfg_wdata[29]", "cfg_wdata[28]", "cfg_wdata[27]", "cfg_wdata[26]", "cfg_wdata[25]", "cfg_wdata[24]"]
reason = "no register is wider than 24 bits, and a Q8.16 value is taken from the low 24 bits of a write"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are stitched in layout; the RTL only chains the tiles' ports"

# ports
[[timing.port]]
name = "in_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# chain ends in functional mode, 100 ps outside on the clk chains (chain 8 has the register port's budget)
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.1]

# shift mode, 45% of the period outside on clk and 40% on cfg_clk, as in functional mode
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 4.0]

# reset synchronizer
[[mutants.keep]]
module = "drnea_reset_sync"
reason = "simulated as written: rewritten, its asynchronous reset did not act at the falling edge of rst_n in the simulator, so the ports stayed open into reset in the workload run with no mutant on"
