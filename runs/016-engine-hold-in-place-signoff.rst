Top: hold repaired in place, and the fifth tree's ECO database through sign-off
==============================================================================

Why the ECO must not call the router
------------------------------------

The fifth tree's final database (runs 015) missed hold at FF by 7.9 ps on three
endpoints, and the ECO stage of 80bb51e closed them with five hold buffers.
Each added cell sends the whole die through the detailed router again: the
router's first pass reworks every net, not only the touched ones, and the ECO
routes of runs 009 and 014 took as long as a first route (first passes of 44
and 59 min, 3,435 and 4,777 markers).

The router's single-step interface (``detailed_route -single_step_dr``, then
``drt::step_dr`` with a rip-up mode) was tried, to route only the nets that the
ECO leaves without wires:

- Tile, 07_route database, wires of three nets destroyed, one thread, rip-up
  mode 0 (markers only): the step ended at once. The written database had
  99,398 um of wire and 257,686 vias against 99,410 um and 257,714 before, so
  the router keeps every wire that no worker touches, and the three nets stayed
  unrouted (``design_is_routed`` found them).
- Tile, same input, rip-up mode 3: the pass walked the whole die (10% in 3
  min on one thread, 32 markers at 30%), as a first pass does. Stopped.
- Top, fifth tree's ECO database with 10 nets to route, mode 3, eight threads:
  10% in 3 min at 15 GB, a whole-die pass again. Stopped.

No mode routes the new nets alone, so the ECO keeps its cells where they are.

Hold repair by Vt twins
-----------------------

flow/common/hold_in_place.tcl (b8c3d14) repairs hold with Vt twins only, which
keep the footprint and pins and so every wire. On each path below the margin it
tries, nearest the registers first: a data-path cell to its slower twin, a
clock buffer that only the launching side uses to its slower twin, and a clock
buffer that only the capturing side uses to its faster twin. A swap stays only
if the total shortfall below the margin falls, no endpoint that met the margin
misses it, and setup at each corner stays above the lower of its value before
and 5 ps. The ECO stage runs it before the incremental global route opens,
then the same repair for setup, then hold again if the setup twins took it
back. Buffers follow only for what the swaps leave.

The three misses sit on paths with no slower cell left: the data cells are RVT
already, and the SRAMs' hold time is 50 ps. The first miss, from sign-off's
report on the final database:

.. code-block:: text

   feature_write_data[259]_reg/CLK        0.2775   launch clock arrival
   feature_write_data[259]_reg/QN (SDFHx1_ASAP7_75t_R)   0.3176
   _33992_/Y (INVx2_ASAP7_75t_R)          0.3344
   u_feat4.memory/wdata_in[3]             0.3394   data arrival
   u_feat4.memory/wclk                    0.2972   capture clock arrival
   library hold time                      0.0500
                                         -0.0079   slack (VIOLATED)

So the clock buffers carry the repair. A first try on the final database, with
the candidates read root first, took the total from -13.4 to -0.04 ps in 7
swaps, several of them high in the tree; re-reading the SPEF afterwards gave
the same slacks, so a swap keeps the extracted parasitics. Read leaf first, as
committed, and with setup repaired in place as well (21408aa, see the next
section), the ECO stage gave on the fifth tree's final database (log
``09_eco.log``, 11.5 min on 8 threads):

.. code-block:: text

   [INFO FLW-0080] 09_eco_before FF: WNS 128.1 ps, TNS 0.0 ps, worst hold -7.9 ps
   [INFO FLW-0147] hold in place: 4 endpoints below 1.0 ps, -16.7 ps short in total
   [INFO FLW-0148] hold in place: clkbuf_1_0__f_u_stream_in.tap2_clk_copy17 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R, 4 endpoints below the margin, -14.8 ps short
   [INFO FLW-0148] hold in place: clkbuf_0_u_stream_in.tap2_clk_copy17 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R, 4 endpoints below the margin, -12.9 ps short
   [INFO FLW-0148] hold in place: clkbuf_leaf_112_clk_regs BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R, 4 endpoints below the margin, -9.6 ps short
   [INFO FLW-0148] hold in place: clkbuf_leaf_127_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R, 4 endpoints below the margin, -6.2 ps short
   [INFO FLW-0148] hold in place: clkbuf_4_8__f_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R, 3 endpoints below the margin, -3.4 ps short
   [INFO FLW-0148] hold in place: delaybuf_5_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R, 2 endpoints below the margin, -1.7 ps short
   [INFO FLW-0148] hold in place: clkbuf_1_1__f_u_weight_load.pin_clk_copy3 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL, 2 endpoints below the margin, -0.7 ps short
   [INFO FLW-0148] hold in place: clkbuf_0_u_weight_load.pin_clk_copy3 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL, 1 endpoints below the margin, -0.3 ps short
   [INFO FLW-0148] hold in place: clkbuf_leaf_114_clk_regs BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R, 0 endpoints below the margin, 0.0 ps short
   [INFO FLW-0149] hold in place: 9 swaps, 0 endpoints still below the margin, 0.0 ps short
   [INFO FLW-0147] setup in place: 3 endpoints below 5.0 ps, -4.2 ps short in total
   [INFO FLW-0148] setup in place: u_regfile.table_row\[0\].word_gate.gate_cell_enable7 AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L, 2 endpoints below the margin, -2.1 ps short
   [INFO FLW-0148] setup in place: hold12375 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, 1 endpoints below the margin, -1.0 ps short
   [INFO FLW-0148] setup in place: _21222_ OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_L, 0 endpoints below the margin, 0.0 ps short
   [INFO FLW-0149] setup in place: 3 swaps, 0 endpoints still below the margin, 0.0 ps short
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0096] ECO: 0 cells new, moved or resized, 0 swapped to a Vt twin in place, 0 nets to route again
   [INFO FLW-0150] ECO: 0 more nets without wires after the incremental global route, 0 to route
   [INFO FLW-0080] 09_eco SS: WNS 5.1 ps, TNS 0.0 ps, worst hold 4.9 ps
   [INFO FLW-0080] 09_eco FF: WNS 128.1 ps, TNS 0.0 ps, worst hold 1.4 ps
   [INFO FLW-0081] 09_eco: 37759 standard cells (RVT 88.9%, LVT 8.2%, SLVT 2.9%), 6045.1 um2 with taps, 4.3% of the core

The launching side of the two SRAM paths moved later (their own leaf buffers
to RVT) and the weight port's capturing leaf earlier (SLVT). The setup twins
took the register file's clock gate enable and two data cells from RVT to LVT.
FLW-0096 counts no swap, because the swaps come before the stage records its
starting cells. The last lines are read on the re-extracted database. No net
was routed, so the stage took 11.5 min, not a whole detailed route.

Wires lost by the resizer's Vt move
-----------------------------------

The ECO database of b8c3d14 (hold in place, then the resizer's Vt move for
setup, ``repair_timing -setup -sequence vt_swap``) went into a whole sign-off
run and into ``make views`` from a scratch checkout. The views' read-back of
the top failed:

.. code-block:: text

   views: build/views/kpc_engine/kpc_engine.spef leaves 6 driven nets without parasitics, among them hold12375/Y input11393/Y logic_rst_n_reg/QN place10197/Y place11224/Y
   views readback kpc_engine netlist: FAIL, 1 faults

In the database these nets had no wires; on the final database they had. They
are the nets of the three cells that the Vt move had swapped (``hold12375``
RVT to SLVT, ``place10197`` RVT to SLVT, ``place11224`` LVT to SLVT). The move
runs only with the global router's incremental mode open (it crashed without
it, runs 015), and closing that mode took the wires off the nets that the
swaps had marked. The stage counted only moved, new and resized cells, so it
found no net to route and wrote a layout with 6 open nets. The claim of runs
015 that such swaps keep every wire was wrong for this move. The sign-off run
was stopped after 18 groups (lock to macros, every one passing) and before its
layout checks.

The fix has two parts. Setup is now repaired in place by the project's own
swaps, as hold is, with the incremental mode closed (``setup_in_place``: data
path cells to their faster twins, kept only if the total shortfall falls, no
endpoint newly misses and hold stays above 1 ps at every corner). And after
the incremental global route every signal or clock net of two or more pins
that has no wires is routed again, whatever took them (FLW-0150).

Placement density 0.45: detailed route stopped
----------------------------------------------

The density trial of runs 015 (placement density 0.45, global route kept in
/var/cache) was detail-routed from its global route with the route stage of
04aa1cc on 14 threads, alone on the machine for its first pass and most of its
second:

.. list-table::
   :header-rows: 1

   * - pass
     - fifth tree, 0.60 (runs 015)
     - density 0.45
   * - first: markers, time
     - 11,346, 58.5 min
     - 10,933, 50.7 min
   * - second, at 60%: markers, time
     - 6,027, 41.0 min
     - 5,879, 39.6 min

The hot squares ended global routing at 0.58 of row area instead of 0.80, but
the router's load fell by a tenth at most, and the second pass kept pace with
the fifth tree's. The route was stopped at 60% of its second pass to give the
cores to this sign-off run, and the density is 0.60 again, as the fifth tree
was placed. Route time is not cut at this cause; see Next.

Whole sign-off of the top
-------------------------

The ECO database of 21408aa (fifth tree, hold and setup in place) was judged
by ``signoff run signoff/kpc_engine.toml -j 8 --record`` in a scratch checkout
whose ``build/kpc_engine`` pointed at it (the synthesis netlist copied from
build/, which is byte-identical to a fresh synthesis of this commit) and
whose tile is the rebuild of runs 014.

A first run, on the checkout of 21408aa as committed, was stopped after 90
min in its DRC: every group that had ended passed except slack, which failed
only on its pending row, since nothing fails under it any more:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 2367 s
   PASS  grid         7 of 7 items passed, 2950 s
   PASS  electrical   13 of 13 items passed, 4296 s
   PASS  parasitics   3 of 3 items passed, 4298 s
   FAIL  slack        36 of 37 items passed, 4300 s
           fail pending/*: nothing fails under the pending row kpc_engine:slack: remove the row
   PASS  corners      11 of 11 items passed, 4300 s
   PASS  macros       15 of 15 items passed, 5188 s

Worst slack in its timing reports (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +4.8
     - +91.3
     - +128.7
     - +5.8
     - +6.4
     - +1.4
   * - shift
     - +4,484.8
     - +4,624.3
     - +4,707.6
     - +5.8
     - +6.4
     - +1.4

The pending row was removed and the whole run started again from a clean
clone:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 98 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  structure    6 of 6 items passed, 133 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 357 s
   PASS  bench        16 of 16 items passed, 379 s
   PASS  coverage     3 of 3 items passed, 401 s
   PASS  rtl          6 of 6 items passed, 402 s
   PASS  gatesim      24 of 24 items passed, 990 s
   PASS  placement    4 of 4 items passed, 1083 s
   PASS  mutants      2 of 2 items passed, 1158 s
   PASS  power        4 of 4 items passed, 2131 s
   PASS  crossings    5 of 5 items passed, 2724 s
   PASS  lvs          7 of 7 items passed, 3090 s
   PASS  grid         7 of 7 items passed, 3638 s
   PASS  electrical   13 of 13 items passed, 3915 s
   PASS  parasitics   3 of 3 items passed, 3917 s
   PASS  slack        36 of 36 items passed, 3919 s
   PASS  corners      11 of 11 items passed, 3919 s
   PASS  exceptions   3 of 3 items passed, 5092 s
   PASS  constrained  19 of 19 items passed, 5092 s
   PASS  clocks       16 of 16 items passed, 5092 s
   PASS  sdc          21 of 21 items passed, 5093 s
   PASS  ir           2 of 2 items passed, 5662 s
   PASS  macros       15 of 15 items passed, 6022 s
   PASS  routing      6 of 6 items passed, 6859 s
   PASS  drc          3 of 3 items passed, 7011 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail kpc_tile: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kpc_engine (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

It took 117 min (``/usr/bin/time``: 7031 s, 20.7 GB peak) on 8 jobs.
IR drop 1.762% (pessimistic: each memory draws its Liberty power plus the
requirements' figure), power 106.8 mW, DRC 0 violations, worst clock pin
slew 37.8 ps. ``--record`` renewed the top's rows of runs/signoff.csv from
this run.

The one failure is the checkout's, not the design's: its
``build/signoff/kpc_tile`` was a link to the tile's slack run of runs 015
(SIGNOFF PARTIAL), kept there for the flat timing check, and ``levels`` needs a
passing whole run of the tile on the same GDS and RTL. With the link pointed at
the tile's whole run of runs 014 (SIGNOFF PASS), ``signoff run --only levels``
passes:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 56 s

A whole run so set up has not been made: at about two hours it did not fit in
this session.

Own checks
----------

On the same database, beside the sign-off run (``make -k check-xprop
check-scan check-util check-vt LEVEL=kpc_engine``, then ``make -j2
check-flat`` on the first sign-off run's netlist and parasitics, with the
tile's from its slack run of runs 015):

.. code-block:: text

   CHECK xprop kpc_engine unknown=0 max=0 PASS
   CHECK scan kpc_engine chains=9/9,flops=32005 all_chains PASS
   CHECK utilization kpc_engine 53.6% 52.0+-3.0% PASS
   CHECK vt_mix kpc_engine SLVT=2.9%,RVT=88.9%,cell_leakage_TT=32.20uW SLVT<=25%,RVT>=35% PASS
   CHECK flat_timing:func:SS kpc_engine setup=4.9ps,hold=5.7ps setup>=0,hold>=0 PASS
   CHECK flat_timing:func:FF kpc_engine setup=128.1ps,hold=1.4ps setup>=0,hold>=0 PASS
   CHECK flat_timing:shift:SS kpc_engine setup=4495.7ps,hold=25.3ps setup>=0,hold>=0 PASS
   CHECK flat_timing:shift:FF kpc_engine setup=4713.0ps,hold=1.4ps setup>=0,hold>=0 PASS

The flat_timing row left signoff/pending, and so did kpc_engine:slack.

Views, Vt and leakage, insertion delay
--------------------------------------

``make views`` wrote both levels' views and read each back in a session of its
own (21.8 min); the top's netlist with its SPEF has no driver without
parasitics and times at SS to +4.4 ps setup in the ``func`` mode.
``make vt-leakage`` (34.3 min) gave the tables now in doc/leakage.rst and the
README, and ``make clock-latency`` at both levels the insertion delays in
doc/integration.rst. ``make pin-table`` on the ECO database wrote
doc/generated/pins.rst: ``clk`` and ``rst_n`` now lie inside the die.

The present flow from RTL
-------------------------

The top was rebuilt from RTL with the flow of f95c83c (density 0.60) in a
clone, on idle cores beside the runs above, to see whether it gives the fifth
tree again. Synthesis, floorplan, pins and grid give the same netlists as
build/. Placement does not: HPWL 448,522.6 um after detailed placement against
448,739.8 um in build/ (made before 172ee35, from which the stages read their
wires before their constraints), and the tree stage then ends at:

.. list-table::
   :header-rows: 1

   * - end of the tree stage
     - fifth tree
     - present flow
   * - cells
     - 35,936
     - 36,187
   * - setup at SS
     - -6.5 ps
     - +13.6 ps
   * - hold at FF
     - -8.0 ps
     - -2.8 ps

Its global-route stage, on idle cores at low priority (119 min), ended at
setup -22.7 ps at SS on one endpoint (``u_tile3/scan_in``, TNS -22.7 ps), hold
+5.7 ps at FF, 38,072 cells and no overflow, where the fifth tree's ended at
-5.9 ps (TNS -14.2 ps), +0.2 ps and 37,759 cells. Its global-route database is
kept in /var/cache/kpc/repro.

So ``make signoff`` from this commit builds a new tree, not the signed-off
one. It has not been routed.

Not run
-------

- ``make signoff`` from a clean clone: it takes about 8 hours (detailed route
  4 h 29 min in runs 015, sign-off about 1 h 40 min, synthesis to global
  route about 1 h 20 min).
- A whole sign-off run of the tile: its run of runs 014 stands.
- ``signoff run --release``: the pending list still holds the three
  weaknesses, which the release bars do not allow.
- The top's cell accounting (doc/plan.rst) for the fifth tree.

Next
----

1. Route the present flow's tree (its global route is kept in /var/cache) or
   rebuild it, and take it through ECO and sign-off, so that ``make signoff``
   gives a signed-off top from one commit.
2. Cut the detailed route under about three hours: the markers of its first
   two passes sit in the register file's channels and east of ``u_weight7``,
   where the clock gate copies' small trees (8.3% of the cell area) and the
   hold buffers land; fewer, larger gate groups there, or a routing layer
   adjustment for M2 and M3 in those squares, are the next candidates.
