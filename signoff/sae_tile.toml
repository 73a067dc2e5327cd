include = "signoff/sae_tile.limits.toml"
design = "designs/sae_tile.json"

[vars]
build = "build"

[files]
synth = "$build/sae_tile/synth.v"
def = "$build/sae_tile/final.def"
gds = "$build/sae_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sae_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sae_tile.sdc"]

# Tile port budgets, from the specification's floorplan: broadcast inputs arrive
# about 250 ps after the clock edge and outputs leave from registers.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the tile's scan chains are stitched by location after global placement"

# The SRAMs sit in the engine around the tile's bench
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
