# Aucuba-KPC: kernel-point convolution engine

Aucuba-KPC is one kernel-point convolution engine of a lidar NPU, hardened on
ASAP7 at a 937.5 ps core clock. For each center point it weights 32 neighbors
against 15 kernel points by their exact squared distance and a 64-entry falloff
table, aggregates 64 INT8 channels, requantizes them, multiplies them by a
per-layer weight set and returns 32 INT32 channels, one point every 256 cycles.
The top level `kpc_engine` holds eight copies of one hardened tile `kpc_tile`
(8 input channels and 16 matrix lanes each) and 17 SRAM macros.

**The engine is not signed off.** The tile gives SIGNOFF PASS. The top's
latest whole sign-off run (its third route) gives SIGNOFF FAIL on slack, clock
slew and port skew, and signal slew; each miss is listed below with its figure
and cause. On the top's fifth tree, routed since, sign-off's timing, clock
and electrical groups pass everything but hold at FF, which misses by 7.9 ps
on three endpoints (runs/015-engine-fifth-tree-routed.rst).

![routed top level](doc/images/kpc_engine_final.png)

The routed top of the fifth tree's final database
(runs/015-engine-fifth-tree-routed.rst), drawn by `make pictures` from a
scratch checkout whose top database pointed at it: tiles light blue in two
rows of four, SRAM macros orange and upright in the spine, registers dark
blue, clock cells red, hold buffers green, other cells grey, and the M8 and M9
supply straps as thin purple lines. The register file fills the channels at
the centre and the result buffer the block east of `u_weight7`, where the
router left most of its markers.

## Targets and results

The tile's figures come from its whole sign-off run on the present limits
and scripts (the tile rebuilt at commit f5f65ee, runs/014-engine-eco-routed.rst), which passed, the top's from its whole sign-off run of the third route at
commit 7cc0275 (runs/011-engine-third-route.rst), which was judged on the limits
before RTL freeze (IR drop 2.2% at the top). Figures that rest on the SRAM
macros use the kit's typical-only views with a 10% derate and are estimates.

| target | specification | tile | top | 
|---|---|---|---|
| setup at SS, 5% OCV, 28 ps uncertainty | 937.5 ps clock | +11.1 ps | -34.2 ps (open) |
| hold at FF | 8 ps uncertainty | +5.9 ps | -17.7 ps (open) |
| clock slew at TT | 60 ps | pass | 101.6 ps on 15 pins (open) |
| port-register skew | 46.9 ps of the mean | pass | 52.7 ps on 16 of 477 (open) |
| signal slew | Liberty limits | pass | 55 pins over 320 ps at SS (open) |
| throughput | one point in 256 cycles | 256 cycles per point, 16 lanes | |
| lanes | 12 to 16 | 16 | |
| cells | tile about 27,000, top about 17,000 (23,000 planned at RTL freeze) | 26,093 synthesized, 28,645 routed | 22,996 at first synthesis, 23,175 in the routed netlist, 39,517 routed |
| whole engine | about 233,000 placed cells and 17 macros | | 268,677 cells routed (8 x 28,645 + 39,517) |
| utilization | tile 58%, top 52% | 58.5% | 53.5% |
| die area | tile at most 6,930 um2, top at most 146,900 um2 | 6,868 um2 | 142,809 um2 |
| static IR drop | 0.6% in the tile, 2.4% at the top | 0.26% | 2.198% VDD, 1.841% VSS (pessimistic: each memory draws its Liberty power plus the requirements' figure) |
| Vt mix after route | SLVT at most 25%, RVT at least 35% | RVT 96.2%, SLVT 2.4% | RVT 92.3%, SLVT 3.0% |
| DRC and LVS | clean | pass | pass |
| own checks | scan shift, four-state reset, flat timing, utilization, Vt mix | scan 1 of 1 chain; reset check passes | scan 9 of 9 chains; flat func SS -34.2 ps, func FF -17.7 ps (open), shift passes |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | |
| coverage | 90% of lines and branches | 100% of lines and branches | |

The top's own logic came out at 22,996 cells at synthesis against the
requirements' estimate of 17,000, with `LANES` at its maximum. The
specification (doc/plan.rst, Cell accounting) shows by unit where the cells sit
and how the count grows to 39,517 when routed, of which 10,666 are hold
buffers.

## Vt mix and leakage

Standard cells only (taps, fill and decap left out; the 17 SRAM macros leak
2,191.3 uW in the kit's typical view, counted apart). Before recovery is the
routed database, after it the final one: the tile from runs 005, the top from
runs 011, by `make vt-leakage` (doc/leakage.rst). The top's figures will be
replaced by the next whole run's. The tile rebuilt in runs 014 has the same
mix (RVT 96.2%, SLVT 2.4%), 16.90 uW before recovery and 14.08 uW after it, in
its final stage's own report; the table has not been made again for it.

| level | SLVT before | SLVT after | RVT after | leakage at TT before | after | setup at SS before | after | hold at FF |
|---|---|---|---|---|---|---|---|---|
| tile | 3.1% | 2.4% | 96.2% | 16.96 uW | 14.16 uW | +33.5 ps | +10.5 ps | +6.8 ps |
| top | 3.8% | 3.0% | 92.3% | 38.51 uW | 29.94 uW | -34.2 ps | -34.2 ps | -17.7 ps |
| whole engine | 3.2% | 2.5% | 95.6% | 174.2 uW | 143.3 uW | | -34.2 ps | -17.7 ps |

The recovery keeps the 1,499 top cells that drive clock nets on their flavor,
since the top's tree is LVT. It left 372 LVT and 1,176 SLVT data cells at the
top: 490 with slack at or below its 10 ps margin, 532 whose RVT twin would break
a path, and 526 that a further pass would still swap. The top's worst paths
(the clock gate enables and the correlation unit) stop it there. In the tile a
further pass would swap 457 more cells.

## Status

RTL freeze stands at commit 674e3d9. Since then only the tile's two
assertions changed (9ba0dae, ab00e9c), which the tile's netlist does not
see.

Closed:
- The specification (doc/), the bit-exact model, the full RTL at mission size
  and the self-checking testbench with its sustained workload.
- The tile from RTL to GDS through the project's own flow, signed off on the
  present limits and rebuilt from RTL with the present scripts (wires read
  before constraints) for a second whole run that passed
  (runs/014-engine-eco-routed.rst).
- The top through routing to GDS with no router markers, and in its whole
  sign-off run the proofs against synthesis and the RTL, every gate-level run,
  DRC, LVS, power (186.6 mW) and IR drop (runs/011-engine-third-route.rst).
- Hand-off views (`make views`), built and read back in fresh sessions for
  the tile and for the third route's top, the Vt and leakage report
  (`make vt-leakage`) and the integration notes (doc/integration.rst).

Open. The first four items are the misses of the third route's whole run;
signoff/pending carries the latest figure of each class that still fails
(hold at FF, from the fifth tree):
- Setup at SS, -34.2 ps. The reset term of the register file's clock gate
  enables reaches every gate copy through one AO21x1 at 339 ps of slew, with
  the gates clocked 158 ps ahead of their registers; a correlation unit
  register is captured 70 ps ahead of its launch; the `nbr_ready` flip-flop
  sits 233 um from its west pin (-24.4 ps).
- Hold at FF, -17.7 ps on three scan inputs, and -2.0 ps at TT. The routed
  ECO that repairs it (`make kpc_engine-eco`) has not yet run on a routed
  top; its repair alone, tried on the third route, reached setup +5.1 ps and
  hold +15.1 ps at FF with 578 cells changed, on extracted wires and with
  the new nets not yet routed.
- Clock slew at TT, 101.6 ps on 15 register clock pins far from the rest of
  their clock gate copy's group, and port-register skew of 52.7 ps. Both pass
  on the fifth tree's final database (runs 015).
- Signal slew, 55 pins over 320 ps at SS, most on the enable net above. It
  passes on the fifth tree's final database (runs 015).
- The fourth tree of the next rebuild's scripts (enable gate per gate copy,
  slew repair after copying, gated branches and port registers balanced,
  ready flip-flops at their pins, a second hold round after the incremental
  global route) was detailed-routed in 5 h 13 min to 0 markers (runs 013).
  Sign-off's timing groups on its final database pass hold (+2.2 ps) and
  port-register skew, and fail setup at SS by 10.9 ps on 10 endpoints
  (`wgt_valid` into the register file), clock slew at TT on 2 far pins and
  signal slew on 185 pins at SS.
- The flow read its port budgets against a different register from
  sign-off's: the SDC picks the register nearest the mean clock arrival when
  it is read, and the stages read it before their wires. On that final
  database the flow's worst input path read -0.8 ps where sign-off reads
  -10.9 ps. The stages now read their wires first and match sign-off's setup
  and slew figures (runs/014-engine-eco-routed.rst).
- The ECO on that database, with the corrected reading, repaired setup to
  +5.4 ps at SS and hold to +5.1 ps at FF (68 cells), but its detailed route
  stopped in its third pass with DRT-1231 on a pin of a net it had not
  touched, after 2 h 17 min, and left no database. The stage's search for the
  pins of such a stop read the wrong text; it is fixed, and the ECO has not
  been run again.
- On global-route wires the pins that sign-off later found over their slew
  limit read 214 ps or more, and up to 1.5 times as much once extracted. The
  route stage now repairs slew to 35% under the limit at the top, and once
  more after the hold rounds. With the far clock sinks buffered (fifth tree),
  every clock pin was under 60 ps at TT before detailed routing, and the
  global-route stage ended at -5.9 ps setup at SS and +0.2 ps hold at FF.
- The fifth tree was detail-routed to 0 markers in 4 h 25 min (seven passes)
  and carried through its final stage. `signoff run --only
  slack,clocks,electrical` on that database: setup at SS +2.9 ps, clock slew,
  port-register skew and every slew, capacitance and fanout limit pass, and
  hold at FF misses by 7.9 ps on three endpoints in both modes (two SRAM
  inputs and one weight port input, every cell on them RVT already). The ECO
  stage repairs them with 5 hold buffers to +1.7 ps, but those need another
  whole detailed route, which has not run. That database is not the top's
  signed-off stage, so the rest of sign-off (proofs, DRC, LVS, IR drop, own
  checks) has not run on it (runs 015).
- `make signoff` has not yet run from a clean clone, and does not fit in six
  hours: the top's detailed route takes three to five hours, and every routed
  ECO another whole route (the ECO's first two passes took 59 min each, as
  long as the first route's). The router's later passes work where its
  markers sit, in the channels beside the register file's SRAMs and east of
  `u_weight7`, which the tree stage's clock gate copies, their small trees
  and the hold buffers fill from 0.46 to 0.80 of their row area. The
  placement density is now 0.45 (was 0.60), which leaves those channels at
  0.58 after global routing with no overflow and every clock pin under 60 ps
  at TT; that tree has not yet been detail-routed
  (runs/015-engine-fifth-tree-routed.rst).
- The ECO stage now repairs setup first by Vt twins in place, which keep
  every wire, and runs the router only for what needs new or resized cells.
  On the fourth tree's final database 19 such swaps took setup at SS from
  -11.2 to +5.4 ps (runs 015).

Weaknesses that stand:
- The path for fewer than 16 lanes is not written. `LANES` sizes the lanes,
  and any value other than 16 stops elaboration.
- Two mutants survive that no legal input can reach: a feature memory's
  inverted write clock (the data land half a cycle later, hundreds of cycles
  before any read) and a column capture flag that only a reset shorter than
  the specified minimum would expose.
- The eight tile and column instantiations are written out longhand in
  rtl/top/kpc_engine.sv.

## Tools

The `signoff` command (1.6 or later) is required: it is the project's
sign-off, configured in signoff/ for each level, and only a SIGNOFF PASS counts
as signed off. The flow also needs Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
OpenROAD flow's ASAP7 platform at `$FLOW_HOME/platforms/asap7`, used in place.

## Use

The test command is `make ci` (run by `.ci/run`). On a clean clone of
commit dee4a36 with an empty HOME, on four cores beside a detailed route, it
passed in 22 minutes (1,296 s).

| command | what it does |
|---|---|
| `make ci` | model self-check; `signoff run --only lock,design,bench,coverage,mutants`; the tile through placement; `signoff run --early` on the placed tile and the synthesized top; the floorplan and scan check |
| `make signoff` | both levels from RTL to GDS, the top through its routed ECO; both sign-off runs, every own check and the views; fails unless every part passes (status and times in build/status/) |
| `make LEVEL-STAGE` | a level (`kpc_tile`, `kpc_engine`) up to a stage (`synth`, `floorplan`, `pins`, `pdn`, `place`, `cts`, `route`, `final`, and `eco` for the top), one database a stage in build/LEVEL/ |
| `ROUTE_FROM=07_global make LEVEL-route` | a stopped route stage started again from its repaired global route (build/LEVEL/07_global.odb), detailed route only |
| `ECO_FROM=09_eco_global make kpc_engine-eco` | a stopped ECO started again from its repaired database (build/kpc_engine/09_eco_global.odb): the nets without wires are routed |
| `openroad -python -no_splash -exit scripts/drc_map.py DB REPORT...` | where a detailed-route pass left its markers (macro edges, standard-cell area, densest squares); the route writes one report a pass, reports/07_route_drc.rpt-N.rpt |
| `make kpc_tile-abstract` | the tile's LEF and Liberty (SS, TT, FF, one corner a session) for the top |
| `make views` | each level's hand-off views in build/views/LEVEL/, read back in fresh sessions |
| `make vt-leakage` | Vt mix, TT leakage and slack before and after recovery, at each level and for the whole engine |
| `make cell-accounting` | the top's cells by unit at synthesis and by origin through the layout stages |
| `make pin-table`, `make clock-latency` | the generated pin table and the measured insertion delays of the integration notes |
| `make clock-pin-slew LEVEL=... STAGE=...` | register, clock gate and macro clock pin slew at TT of a stage (extracted wires where the stage has a SPEF, global-route wires at 07_global) |
| `make pictures` | the routed pictures in doc/images/ |
| `make tile-feeds`, `make bump-feeds` | the supply feed points of each level's sign-off configuration |
| `make check-scan`, `check-xprop`, `check-flat`, `check-util`, `check-vt`, `check-faults` | the project's own checks in scripts/, and each of them failing on a bad input |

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
