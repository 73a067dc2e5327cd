include = "signoff/sae_engine.limits.toml"
design = "designs/sae_engine_eco.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/sae_engine_eco/synth.v"
def = "$build/sae_engine_eco/final.def"
gds = "$build/sae_engine_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sae_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sae_engine.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "sae_tile"
lef = "$build/sae_tile/views/sae_tile.lef"
gds = "$build/sae_tile/final.gds"
lib = { slow = "$build/sae_tile/views/sae_tile_ss.lib", typical = "$build/sae_tile/views/sae_tile_tt.lib", fast = "$build/sae_tile/views/sae_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan chains are stitched by location after global placement, and the error mask's flops join one by the ECO"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, taken through the two-flop reset synchronizer"

# workload power at SS, release 1.1's goal
[[goal]]
figure = "power_mw"
max = 116.0

[frozen]
start = "$build/sae_engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_055574_", "_055575_", "_079099_", "_079100_", "_079101_", "remap29944",
          "u_chain.err_mask_reg[*]$_DFFE_PP_"]
reason = "The six gates removed are the part of the err register's old input cone that nothing else reads. The six flops added are the ERR_MASK register, clocked from the spine's free register tree."

# The ECO plan's figures (the specification's Error mask ECO section)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 76

[[goal]]
figure = "nets_rerouted"
max = 1000
