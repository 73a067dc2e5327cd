include = "signoff/sae_engine.limits.toml"
design = "designs/sae_engine.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/sae_engine/synth.v"
def = "$build/sae_engine/final.def"
gds = "$build/sae_engine/final.gds"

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
reason = "the spine's scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, taken through the two-flop reset synchronizer"
