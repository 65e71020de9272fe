include = ["signoff/kpc_engine.limits.toml", "signoff/kpc_engine.feeds.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/kpc_engine/01_synth.v"
odb = "build/kpc_engine/09_eco.odb"
gds = "build/kpc_engine/09_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/kpc_engine.func.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/kpc_engine.shift.sdc"]

# The kit ships only a typical view of both SRAMs, and models whose writes or ports differ from the LEF, so the
# project's own behavioural models stand in for them.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "kpc_tile"
lef = "build/kpc_tile/abstract/kpc_tile.lef"
gds = "build/kpc_tile/08_final.gds"
lib = { slow = "build/kpc_tile/abstract/kpc_tile_SS.lib", typical = "build/kpc_tile/abstract/kpc_tile_TT.lib", fast = "build/kpc_tile/abstract/kpc_tile_FF.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
reason = "reset pins, each sampled by a synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["request_level_reg", "done_level_reg"]
reason = "register port handshake levels, each crossing through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["access_write_reg", "access_address[*]_reg", "access_wdata[*]_reg", "access_rdata[*]_reg"]
reason = "register port access and read data, held stable while the handshake levels cross"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin and stitches the nine chains by location after global placement"
