include = "signoff/kpc_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/kpc_engine/01_synth.v"
odb = "build/kpc_engine/09_eco.odb"
gds = "build/kpc_engine/09_eco.gds"

# supply feed points
# Each point is on the M9 strap of its rail nearest to the centre of a supply bump (45 um pitch per rail, VSS
# shifted by half a pitch in x). The straps repeat every 10.8 um, so a point lies within 5.1 um of its bump's centre.
[power]
sources.VDD = [
  ["M9", 20.36, 22.5],
  ["M9", 20.36, 67.5],
  ["M9", 20.36, 112.5],
  ["M9", 20.36, 157.5],
  ["M9", 20.36, 202.5],
  ["M9", 20.36, 247.5],
  ["M9", 63.56, 22.5],
  ["M9", 63.56, 67.5],
  ["M9", 63.56, 112.5],
  ["M9", 63.56, 157.5],
  ["M9", 63.56, 202.5],
  ["M9", 63.56, 247.5],
  ["M9", 117.56, 22.5],
  ["M9", 117.56, 67.5],
  ["M9", 117.56, 112.5],
  ["M9", 117.56, 157.5],
  ["M9", 117.56, 202.5],
  ["M9", 117.56, 247.5],
  ["M9", 160.76, 22.5],
  ["M9", 160.76, 67.5],
  ["M9", 160.76, 112.5],
  ["M9", 160.76, 157.5],
  ["M9", 160.76, 202.5],
  ["M9", 160.76, 247.5],
  ["M9", 203.96, 22.5],
  ["M9", 203.96, 67.5],
  ["M9", 203.96, 112.5],
  ["M9", 203.96, 157.5],
  ["M9", 203.96, 202.5],
  ["M9", 203.96, 247.5],
  ["M9", 247.16, 22.5],
  ["M9", 247.16, 67.5],
  ["M9", 247.16, 112.5],
  ["M9", 247.16, 157.5],
  ["M9", 247.16, 202.5],
  ["M9", 247.16, 247.5],
  ["M9", 290.36, 22.5],
  ["M9", 290.36, 67.5],
  ["M9", 290.36, 112.5],
  ["M9", 290.36, 157.5],
  ["M9", 290.36, 202.5],
  ["M9", 290.36, 247.5],
  ["M9", 333.56, 22.5],
  ["M9", 333.56, 67.5],
  ["M9", 333.56, 112.5],
  ["M9", 333.56, 157.5],
  ["M9", 333.56, 202.5],
  ["M9", 333.56, 247.5],
  ["M9", 387.56, 22.5],
  ["M9", 387.56, 67.5],
  ["M9", 387.56, 112.5],
  ["M9", 387.56, 157.5],
  ["M9", 387.56, 202.5],
  ["M9", 387.56, 247.5],
  ["M9", 430.76, 22.5],
  ["M9", 430.76, 67.5],
  ["M9", 430.76, 112.5],
  ["M9", 430.76, 157.5],
  ["M9", 430.76, 202.5],
  ["M9", 430.76, 247.5],
  ["M9", 473.96, 22.5],
  ["M9", 473.96, 67.5],
  ["M9", 473.96, 112.5],
  ["M9", 473.96, 157.5],
  ["M9", 473.96, 202.5],
  ["M9", 473.96, 247.5],
  ["M9", 517.16, 22.5],
  ["M9", 517.16, 67.5],
  ["M9", 517.16, 112.5],
  ["M9", 517.16, 157.5],
  ["M9", 517.16, 202.5],
  ["M9", 517.16, 247.5],
]
sources.VSS = [
  ["M9", 47.36, 22.5],
  ["M9", 47.36, 67.5],
  ["M9", 47.36, 112.5],
  ["M9", 47.36, 157.5],
  ["M9", 47.36, 202.5],
  ["M9", 47.36, 247.5],
  ["M9", 90.56, 22.5],
  ["M9", 90.56, 67.5],
  ["M9", 90.56, 112.5],
  ["M9", 90.56, 157.5],
  ["M9", 90.56, 202.5],
  ["M9", 90.56, 247.5],
  ["M9", 133.76, 22.5],
  ["M9", 133.76, 67.5],
  ["M9", 133.76, 112.5],
  ["M9", 133.76, 157.5],
  ["M9", 133.76, 202.5],
  ["M9", 133.76, 247.5],
  ["M9", 176.96, 22.5],
  ["M9", 176.96, 67.5],
  ["M9", 176.96, 112.5],
  ["M9", 176.96, 157.5],
  ["M9", 176.96, 202.5],
  ["M9", 176.96, 247.5],
  ["M9", 220.16, 22.5],
  ["M9", 220.16, 67.5],
  ["M9", 220.16, 112.5],
  ["M9", 220.16, 157.5],
  ["M9", 220.16, 202.5],
  ["M9", 220.16, 247.5],
  ["M9", 274.16, 22.5],
  ["M9", 274.16, 67.5],
  ["M9", 274.16, 112.5],
  ["M9", 274.16, 157.5],
  ["M9", 274.16, 202.5],
  ["M9", 274.16, 247.5],
  ["M9", 317.36, 22.5],
  ["M9", 317.36, 67.5],
  ["M9", 317.36, 112.5],
  ["M9", 317.36, 157.5],
  ["M9", 317.36, 202.5],
  ["M9", 317.36, 247.5],
  ["M9", 360.56, 22.5],
  ["M9", 360.56, 67.5],
  ["M9", 360.56, 112.5],
  ["M9", 360.56, 157.5],
  ["M9", 360.56, 202.5],
  ["M9", 360.56, 247.5],
  ["M9", 403.76, 22.5],
  ["M9", 403.76, 67.5],
  ["M9", 403.76, 112.5],
  ["M9", 403.76, 157.5],
  ["M9", 403.76, 202.5],
  ["M9", 403.76, 247.5],
  ["M9", 446.96, 22.5],
  ["M9", 446.96, 67.5],
  ["M9", 446.96, 112.5],
  ["M9", 446.96, 157.5],
  ["M9", 446.96, 202.5],
  ["M9", 446.96, 247.5],
  ["M9", 490.16, 22.5],
  ["M9", 490.16, 67.5],
  ["M9", 490.16, 112.5],
  ["M9", 490.16, 157.5],
  ["M9", 490.16, 202.5],
  ["M9", 490.16, 247.5],
]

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
