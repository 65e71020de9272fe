# Aucuba-KPC: kernel-point convolution engine

Aucuba-KPC is one kernel-point convolution engine of a lidar NPU, hardened on
ASAP7 at a 937.5 ps core clock. For each center point it weights 32 neighbors
against 15 kernel points by their exact squared distance and a 64-entry falloff
table, aggregates 64 INT8 channels, requantizes them, multiplies them by a
per-layer weight set and returns 32 INT32 channels, one point every 256 cycles.
The top level `kpc_engine` holds eight copies of one hardened tile `kpc_tile`
(8 input channels and 16 matrix lanes each) and 17 SRAM macros. The tile is
signed off (SIGNOFF PASS); the engine as a whole is not. The top's third
route (runs/011-engine-third-route.rst) reaches GDS with no router markers,
and in its whole sign-off run the proofs against synthesis and the RTL,
every gate-level run, DRC, LVS, power and IR drop pass; it misses on setup
(-34.2 ps at SS), hold (-17.7 ps at FF), clock slew and signal slew. A new tree stage for the next route is
built and tried, not yet routed. Misses are listed in signoff/pending.

![placed top level](doc/images/kpc_engine_place.png)

The picture shows the top after placement on the routed tile's views (`make kpc_engine-place`): tiles in
two rows of four, the SRAM macros upright in the spine, the register port
(orange) and correlation unit (green) in the centre and the result buffer (red)
at the east end. `doc/images/kpc_tile_place.png` shows the placed tile.
`doc/images/kpc_engine_final.png` shows the routed top of the third route,
drawn from its final GDS by `make pictures`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 937.5 ps at SS, 5% OCV, 28 ps setup uncertainty | tile routed and extracted: setup +10.5 ps at SS, hold +6.8 ps at FF; top final stage: setup -34.2 ps at SS, hold -17.7 ps at FF (open) | tile: runs/005-tile-growth-allowance.rst; top: runs/011-engine-third-route.rst |
| throughput | one point in 256 cycles | 256 cycles per point, 16 lanes | bench run `test=workload` |
| lanes | 12 to 16 | 16 | first tile synthesis |
| tile size | about 27,000 cells | 26,093 synthesized, 28,649 placed | `make kpc_tile-synth`, `make kpc_tile-final` |
| top's own logic | about 17,000 cells | 22,996 synthesized, 39,517 routed (5,087 hold buffers from the tree stage) | `make kpc_engine-synth`, runs/011-engine-third-route.rst |
| whole engine | about 233,000 placed cells and 17 macros | 268,709 cells routed (8 x 28,649 + 39,517) and 17 macros | as above |
| tile utilization | 58% | 54.8% placed, 58.5% routed | flow/check_floorplan.py, `make check-util LEVEL=kpc_tile` |
| top utilization | 52% with macros and tile footprints | 53.5% routed, core 527.9 x 263.8 um | `make check-util LEVEL=kpc_engine` (runs 011) |
| static IR drop | 0.8% in the tile, 2.2% at the top | tile 0.26%, fed at the top's 110 VDD and 121 VSS vias; top 2.198% VDD, 1.841% VSS on the third route, fed under 15 um bump pads | tile sign-off run; top: whole sign-off run (runs/011-engine-third-route.rst) |
| Vt mix after route | SLVT at most 25%, RVT at least 35% | tile 96.2% RVT, 2.4% SLVT; top 92.3% RVT, 3.0% SLVT | tile sign-off run, `make check-vt` (runs 011) |
| TT leakage | before and after recovery | tile 16.90 uW before, 14.10 uW after | build/kpc_tile/logs/08_final.log |
| DRC and LVS | clean | tile: 0 DRC markers beyond stock, LVS clean | tile sign-off run |
| sign-off | SIGNOFF PASS at every level | tile PASS; top SIGNOFF FAIL on its third route, 19 checks passed, open on slack, clocks and electrical (the other failed groups fail only on pending rows that no longer fail, now removed) | runs/005-tile-growth-allowance.rst, runs/011-engine-third-route.rst |
| own checks | scan shift, four-state reset, flat timing | tile scan 1 of 1 chain, 3,301 flip-flops; no unknown control output after reset; top scan 9 of 9 chains, 32,005 flip-flops on the third route; flat timing of the third route with its eight tiles: func SS setup -34.2 ps, func FF hold -17.7 ps (the top's own misses), shift SS and FF pass | `make check-scan`, `check-xprop`, `make -j4 check-flat` (runs 011) |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 100% of lines and branches | `signoff run --only coverage` |

Figures that rest on the SRAM macros use the kit's typical-only views with a
10% derate and are estimates.

## Status

RTL freeze is declared at commit 674e3d9 (a start is dropped while a weight
load is in progress, review case DR-13). Later RTL changes need a reason from
a report, a review or a failing test. Since the freeze, 9ba0dae and ab00e9c
made the tile's two assertions wait for the first reset, because the top's
gate simulation failed at power-up (runs/009-engine-eco-and-fixes.rst); the
tile's netlist is unchanged. Coverage and mutants run in CI.

Closed:
- The specification (doc/), the bit-exact model, the full RTL at mission size
  and the self-checking testbench, whose twelve runs now chain seven new
  tests: sweeps of each reset over every cycle of a register access, starts
  during a weight load, back-to-back accesses and back-to-back weight loads
  (review cases DR-12 to DR-16).
- The tile from RTL to GDS through the project's own flow, at 58.5%
  utilization after routing, with a whole sign-off run that gives SIGNOFF
  PASS (runs/005-tile-growth-allowance.rst).
- The top's clock tree (runs/004-engine-clock-tree-trials.rst): clock gates
  copied per 16 registers, an LVT tree with the SRAMs on the builder's macro
  tree, and a padded chain of its own to each tile, which puts every tile's
  registers within 8 ps of the top's. Hold repair converges, and global
  routing has no overflow.

Open (each with its figure in signoff/pending):
- The top's third route (runs/011-engine-third-route.rst) was built from the
  tree stage with every SRAM clock pin on the ungated tree. Setup misses by
  34.2 ps at SS (the reset term into the register file's clock gate enables,
  and a capture clock 70 ps early in the correlation unit), hold by 17.7 ps
  at FF on three endpoints, and 15 register clock pins exceed the 60 ps slew
  limit at TT, each far from the rest of its clock gate copy's group.
- The tree stage now groups each clock gate's registers by spread as well as
  count and feeds each SRAM clock pin through a buffer at its tree net
  (dd4e696). Tried from the same placement, it gives setup +15.7 ps at SS and
  one clock pin at 60.4 ps on placement wires; it has not been routed. The
  repair after global routing ends about 35 ps short of its own estimate of
  hold once its buffers are routed; a second round there would need a change
  to the stage script that the signed-off tile shares.
- The routed ECO stage (`make kpc_engine-eco`) is not on the signed-off path:
  its detailed route works on the whole die and took 44 minutes a pass.
- IR drop is judged with feed points along the M9 straps under 15 um bump
  pads (2.198% VDD against 2.2%, 1.841% VSS on the third route). The memories
  still draw 6.5 mW (128x64) and 4.3 mW (256x128) each in the power
  analysis, from the kit's views, against the requirements' 0.6 and 1.2 mW.
- Flat timing of the third route with its eight tiles finds no tile path
  worse than the top's own run: func SS setup -34.2 ps and func FF hold
  -17.7 ps are the top's misses; shift SS and FF pass.
- The path for fewer than 16 lanes is not written. `LANES` sizes the lanes,
  and any value other than 16 stops elaboration.
- Two mutants survive that no legal input can reach: a feature memory's
  inverted write clock (the data land half a cycle later, hundreds of cycles
  before any read) and a column capture flag that only a reset shorter than
  the specified minimum would expose.
- The largest repeated code is the eight tile and column instantiations
  written out longhand in rtl/top/kpc_engine.sv.

## Tools

The `signoff` command (1.6 or later) is required: it is the project's
sign-off, configured in signoff/ for each level, and only a SIGNOFF PASS counts
as signed off. The flow also needs Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
OpenROAD flow's ASAP7 platform at `$FLOW_HOME/platforms/asap7`, used in place.

## Use

The test command is `make ci` (run by `.ci/run`). On a clean clone of
commit 0eff7bf with an empty HOME it passed in 26 minutes, while other runs
shared the machine.

| command | what it does |
|---|---|
| `make ci` | model self-check; `signoff run --only lock,design,bench,coverage,mutants`; the tile through placement; `signoff run --early` on the placed tile and the synthesized top; the floorplan and scan check |
| `make LEVEL-STAGE` | a level (`kpc_tile`, `kpc_engine`) up to a stage (`synth`, `floorplan`, `pins`, `pdn`, `place`, `cts`, `route`, `final`), one database a stage in build/LEVEL/ |
| `make kpc_tile-abstract` | the tile's LEF and Liberty (SS, TT, FF, one corner a session) for the top |
| `make tile-feeds` | rewrites signoff/kpc_tile.feeds.toml, the tile's supply feed points, from the top's grid |
| `make check-scan`, `check-xprop`, `check-flat`, `check-util`, `check-vt` | the project's own checks in scripts/ |

A stage reruns when the content of its inputs changes, not their dates.
build/ may be a link to a cache folder.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, register port, tile, top |
| macros/ | behavioural models of the two SRAM macros |
| tb/, tests/ | the testbench, the model's vectors (tests/cases), the own checks' benches |
| model/ | the bit-exact NumPy model and the vector generator |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one a stage, driven by flow/flow.mk |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, the locked limits, the pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the run table and the records of runs that decided something |
