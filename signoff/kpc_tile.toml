include = ["signoff/kpc_tile.limits.toml", "signoff/kpc_tile.feeds.toml"]
design = "designs/kpc_tile.json"

[files]
synth = "build/kpc_tile/01_synth.v"
odb = "build/kpc_tile/08_final.odb"
gds = "build/kpc_tile/08_final.gds"

# the tile's own ports driven directly, with words and bank fills that the engine's schedule never makes
[[extra_bench]]
top = "kpc_tile_tb"
files = ["tb/kpc_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +resets=6", "+seed=3 +cycles=30000"]

[[mode]]
name = "func"
sdc = ["constraints/kpc_tile.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/kpc_tile.sdc"]
vars = { SDC_MODE = "shift" }

# The spine drives every input from a register or a memory's read data and captures every output in a register,
# and the tile registers each port at its pin, so the spine gets 550 ps of the period each way.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin and stitches the chain by location after global placement"
