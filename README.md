# Aucuba-KPC: kernel-point convolution engine

Aucuba-KPC is one kernel-point convolution engine of a lidar NPU, hardened on
ASAP7 at a 937.5 ps core clock. For each center point it weights 32 neighbors
against 15 kernel points by their exact squared distance and a 64-entry falloff
table, aggregates 64 INT8 channels, requantizes them, multiplies them by a
per-layer weight set and returns 32 INT32 channels, one point every 256 cycles.
The top level `kpc_engine` holds eight copies of one hardened tile `kpc_tile`
(8 input channels and 16 matrix lanes each) and 17 SRAM macros.

**Release 1.0 is commit 1d09562 (tag `v1.0`), signed off.** `make signoff`
ran as one command on a clean clone of that commit with an empty build
folder and exited 0 after 3 h 24 min: both levels from RTL to GDS, the top
through its ECO, both sign-off runs with SIGNOFF PASS, the scan shift,
four-state reset, utilization and Vt mix checks at both levels, the flat
timing check of the whole engine in both modes at SS and FF, and the views.
`signoff run --release` on each level of that build, each with its own
`--out`, gave SIGNOFF PASS (runs 021). The top passes with setup +3.4 ps at
SS, hold +2.1 ps at FF, DRC and LVS clean and IR drop 1.786%, the tile with
setup +11.1 ps and hold +5.9 ps, and every database is the same bytes as in
runs 020. Later commits add the tile's own testbench, run it in CI and
change no flow input.

![routed top level](doc/images/kpc_engine_final.png)

The routed top of the present flow's ECO database, built from RTL in an
empty build folder (runs 020, and the same bytes in runs 021) and drawn by
`make pictures`.
Tiles light blue in two rows of four, SRAM macros orange and upright in the
spine, registers dark blue, clock cells red, hold buffers green, other cells
grey, and the M8 and M9 supply straps as thin purple lines. The register file
fills the channels at the centre and the result buffer the block east of
`u_weight7`, where the router left most of its markers.

## Targets and results

Both levels' figures come from their whole sign-off runs with `scan_en` timed
in shift mode (runs 020), which passed, and which the release build of
runs 021 repeated with the same figures. Figures that
rest on the SRAM macros use the kit's typical-only views with a 10% derate
and are estimates.

| target | specification | tile | top |
|---|---|---|---|
| setup at SS, 5% OCV, 28 ps uncertainty | 937.5 ps clock | +11.1 ps | +3.4 ps |
| hold at FF | 8 ps uncertainty | +5.9 ps | +2.1 ps |
| `scan_en` in shift mode, half of 10 ns | setup and hold in every mode | setup +3,426.4 ps at SS, hold +10.3 ps at FF | setup +1,664.7 ps at SS, hold +24.4 ps at FF |
| clock slew at TT | 60 ps | pass | pass (worst 31.0 ps) |
| port-register skew | 46.9 ps of the mean | pass | pass (46.7 ps at SS) |
| signal slew, capacitance, fanout | Liberty limits | pass | pass (13 of 13 items) |
| throughput | one point in 256 cycles | 256 cycles per point, 16 lanes | |
| lanes | 12 to 16 | 16 | |
| cells | tile about 27,000, top about 17,000 (23,000 planned at RTL freeze) | 26,093 synthesized, 28,645 routed | 22,996 at first synthesis, 23,175 in the routed netlist, 37,831 routed |
| whole engine | about 233,000 placed cells and 17 macros | | 266,991 cells routed (8 x 28,645 + 37,831) |
| utilization | tile 58%, top 52% | 58.5% | 53.6% |
| die area | tile at most 6,930 um2, top at most 146,900 um2 | 6,868 um2 | 142,809 um2 |
| static IR drop | 0.6% in the tile, 2.4% at the top | 0.26% | 1.786% (pessimistic: each memory draws its Liberty power plus the requirements' figure) |
| Vt mix after route | SLVT at most 25%, RVT at least 35% | RVT 96.2%, SLVT 2.4% | RVT 89.0%, SLVT 2.7% |
| DRC and LVS | clean | pass | pass (0 violations), LVS pass |
| own checks | scan shift, four-state reset, flat timing, utilization, Vt mix | scan 1 of 1 chain, utilization 58.5% and Vt mix pass; reset check passes | scan 9 of 9 chains, reset check, utilization and Vt mix pass; flat timing passes in both modes at SS and FF (hold +20.3 ps at SS, +2.1 ps at FF; 0 drivers with a net unannotated) |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control with the tile's own testbench; 18 of 20 with the engine's alone, which a release counts (below) | 28 of 30, 20 of 20 in control |
| coverage | 90% of lines and branches | 100% of lines and branches | |

The top's own logic came out at 22,996 cells at synthesis against the
requirements' estimate of 17,000, with `LANES` at its maximum. The design
document's Cell accounting section shows by unit where the cells sit and how
the count grows to 37,831 in the ECO database of runs 020: 6,370 hold buffers,
4,489 cells of the clock tree with its branches, gate copies and their enable
gates, and 5,159 port, placement, repair and scan buffers, against the 1,362
synthesis buffers that placement takes out (`make cell-growth`).

## Vt mix and leakage

Standard cells only (taps, fill and decap left out; the 17 SRAM macros leak
2,191.3 uW in the kit's typical view, counted apart). Before recovery is the
routed database, after it the signed-off one: the tile's 08_final (the same
bytes as its rebuild of runs 014) and the top's 09_eco of runs 020, by
`make vt-leakage` in runs 020, whose full tables stand in the document Vt mix and leakage. Slack here is read with the
`func` constraints and propagated clocks in one session a corner.

| level | SLVT before | SLVT after | RVT after | leakage at TT before | after | setup at SS before | after | hold at FF before | after |
|---|---|---|---|---|---|---|---|---|---|
| tile | 3.1% | 2.4% | 96.2% | 16.96 uW | 14.14 uW | +29.9 ps | +11.2 ps | +5.9 ps | +5.9 ps |
| top | 3.7% | 2.7% | 89.0% | 39.76 uW | 32.19 uW | +0.1 ps | +3.4 ps | -6.5 ps | +2.1 ps |
| whole engine | 3.2% | 2.5% | 95.2% | 175.47 uW | 145.27 uW | +0.1 ps | +3.4 ps | -6.5 ps | +2.1 ps |

The recovery keeps the 2,664 top cells that drive clock nets on their flavor,
since the top's tree is LVT. At the top it left 3,138 LVT and 1,034 SLVT cells:
2,664 on clock nets, 770 whose RVT twin would break a path, 318 given back with
paths that the swaps broke together, and 420 that a further pass would still
swap. The reduction's push data into the result buffer (5.1 ps), the register
file's clock gate enables (5.9 ps), the correlation unit's kernel point
registers (7.7 ps) and the reduction's column sums (8.0 ps) stop it there. In
the tile a further pass would swap 474 more cells.

## Status

RTL freeze stands at commit 674e3d9. Since then only the tile's two
assertions changed (9ba0dae, ab00e9c), which the tile's netlist does not
see.

Closed:
- The specification (doc/), the bit-exact model, the full RTL at mission size
  and the self-checking testbench with its sustained workload.
- The tile from RTL to GDS through the project's own flow, signed off on the
  present limits and rebuilt from RTL with the present scripts for a second
  whole run that passed (runs 014).
- The tile from a clean clone of 714916a through `make signoff`'s tile
  part: the same database byte for byte as the signed-off one
  (`08_final.odb` and all four views), in 66 min; its own checks pass and its
  sign-off run gives SIGNOFF PASS with figures that agree with
  runs/signoff.csv (runs 019).
- The present flow's own top database, from RTL with the flow's scripts alone,
  SIGNOFF PASS in its whole sign-off run (runs 019, 29 groups): setup +8.8 ps
  at SS, hold +1.2 ps at FF, clock slew at most 46.5 ps, DRC 0 violations,
  LVS, IR drop 1.787%; its scan, reset, utilization and Vt mix checks pass,
  and its flat timing check missed by 2.4 ps of hold at SS, which the flow's
  fix (0f11286) closed in runs 020.
- The fifth tree through routing, its ECO and its whole sign-off run, SIGNOFF PASS,
  and both levels under the release bars (runs 017):
  setup +4.8 ps at SS, hold +1.4 ps at FF, clock slew, port-register skew and
  every electrical limit, DRC (0 violations), LVS, IR drop 1.787%
  (pessimistic: each memory draws its Liberty power plus the requirements'
  figure) and power 189.2 mW with the tiles' own runs.
- Every class of the third route's misses is closed at its cause on the fifth
  tree: setup at SS (reset copies and an enable gate per clock gate copy,
  gated branches balanced, ready flip-flops at their pins), clock slew and
  port-register skew (gate copies split by spread, far sinks buffered, port
  registers balanced as a group), signal slew (slew repaired to 35% under the
  limit on global-route wires, and again after the hold rounds), hold at FF
  (the ECO's repair in place) (runs 013 to 016).
- The ECO stage (`09_eco`, the top's signed-off stage) repairs hold and setup
  by Vt twins in place, which keep every wire, and calls the router only for
  new or resized cells or for nets left without wires. On the fifth tree it
  took 9 clock buffer twins for hold and 3 data cell twins for setup, routed
  no net, and took 11.5 min (runs 016).
- Own checks on the fifth tree's ECO database: scan shift through 9 of 9 chains and
  32,005 flip-flops, the four-state reset check, utilization 53.6%, Vt mix
  (SLVT 2.9%, RVT 88.9%), and flat timing of the top with its eight tiles in
  both modes at SS and FF (setup +4.9 ps, hold +1.4 ps) (runs 016).
- Hand-off views (`make views`) of both levels from their signed-off
  databases, each read back in a fresh session, the Vt and leakage tables
  (`make vt-leakage`) and the integration notes, all
  made again in runs 016 from a scratch checkout whose top database pointed at
  the fifth tree's ECO database.
- Both levels signed off with `scan_en` timed in shift mode on databases
  that the present flow built from RTL in an empty build folder (runs 020):
  the tile byte for byte as signed off, the top through its ECO (setup
  +3.4 ps at SS, hold +2.1 ps at FF, DRC 0, LVS, IR drop 1.786%). On the
  same databases the scan, reset, utilization and Vt checks pass, the flat
  timing check passes in both modes at SS and FF with every driver that has a
  net annotated, its fault run on a tile SPEF with a tenth of its nets
  removed fails as it must, and the hand-off views, the Vt and leakage tables
  and the integration notes' clock figures were made again.
- `make signoff` as one command from a clean clone of 1d09562, exit 0 in
  3 h 24 min, and `signoff run --release` at both levels, SIGNOFF PASS
  (runs 021). The top's build took 2 h 15 min (global-route stage 45 min,
  detailed route 63 min). Earlier attempts on its run time: the fourth
  tree's SRAM clock pins and split gate groups (runs 013), the fifth tree's
  slew repair (runs 015), placement density 0.45 (runs 016), sparser M1 to
  M2 vias and larger router cells (runs 017), passes that rework only the
  nets at markers (runs 018, now the flow's), a one-site pad beside every
  cell (runs 019), and the present machine (runs 020).

Open:
- The release runs read the lock check as not applicable, because the clean
  clone stood outside the folder that holds the lock. On a checkout of
  1d09562 beside it, `signoff lock` and the lock check of both levels passed
  (runs 021).

Weaknesses that stand:
- The path for fewer than 16 lanes is not written. `LANES` sizes the lanes,
  and any value other than 16 stops elaboration.
- Two mutants survive that no legal input can reach: a feature memory's
  inverted write clock (the data land half a cycle later, hundreds of cycles
  before any read) and a column capture flag that only a reset shorter than
  the specified minimum would expose.
- The eight tile and column instantiations are written out longhand in
  rtl/top/kpc_engine.sv.
- Two control mutants of the tile survive the engine's testbench, which is
  the tile's own bench in sign-off, and at a release only that bench counts,
  so there the tile's control mutants stand at 18 of 20 (runs 020).
  `matrix.valid` stuck at 1 lets the partial sums update in every cycle, but
  the engine makes `mat_valid` 0 within a pass only for the pad kernel
  point's 16 rows, whose requantized values are 0.
  `aggregate.accumulate_last` stuck at 1 writes running totals into the
  requantize bank in every cycle, but the engine's matrix stage reads the
  other bank then. The tile-level testbench (`kpc_tile_tb`, an extra bench of
  the tile's sign-off), which drives the tile's ports with words that the
  engine's schedule never makes, catches both (runs 021).

## Tools

The `signoff` command (1.6 or later) is required: it is the project's
sign-off, configured in signoff/ for each level, and only a SIGNOFF PASS counts
as signed off. The flow also needs Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
OpenROAD flow's ASAP7 platform at `$FLOW_HOME/platforms/asap7`, used in place.

## Use

The test command is `make ci` (run by `.ci/run`). On a clean clone of
commit db0030c with an empty HOME it passed in 16 minutes (949 s).

| command | what it does |
|---|---|
| `make ci` | model self-check; `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only design,bench,coverage,mutants` on the tile; the tile through placement; `signoff run --early` on the placed tile and the synthesized top; the floorplan and scan check |
| `make signoff` | both levels from RTL to GDS, the top through its routed ECO; both sign-off runs, every own check and the views; fails unless every part passes (status and times in build/status/) |
| `make LEVEL-STAGE` | a level (`kpc_tile`, `kpc_engine`) up to a stage (`synth`, `floorplan`, `pins`, `pdn`, `place`, `cts`, `route`, `final`, and `eco` for the top), one database a stage in build/LEVEL/ |
| `make kpc_engine-global` | the top's global-route stage alone, to its repaired global route (build/kpc_engine/07_global.odb); the top's route stage runs in two halves, so `make` stopped in the detailed route starts again from this database, and a change to the detailed route's settings (flow/kpc_engine/detail_route.tcl) reruns only the detailed route and the stages after it |
| `ROUTE_FROM=07_global make kpc_tile-route` | the tile's route stage, which runs in one session, started again from its repaired global route, detailed route only |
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
| `make check-faults-flat` | the flat timing check on a tile SPEF with every tenth net removed, which must fail on its unannotated drivers; needs both levels' sign-off parasitics |

A stage reruns when the content of its inputs changes, not their dates.
build/ may be a link to a cache folder.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, register port, tile, top |
| macros/ | behavioural models of the two SRAM macros |
| tb/, tests/ | the engine's testbench and the tile's, the model's vectors (tests/cases), the own checks' benches |
| model/ | the bit-exact NumPy model and the vector generator |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one a stage, driven by flow/flow.mk |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, the locked limits, the pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the run table and the records of runs that decided something |
