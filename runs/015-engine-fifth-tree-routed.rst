Top: setup repaired in place, where the router's markers sit, and the fifth tree routed
=======================================================================================

Setup repair by Vt twins
------------------------

Every cell that the ECO stage adds or resizes sends the whole die through the
detailed router again (three to five hours, runs 013 and 014). A Vt twin has
the footprint and pins of the cell it replaces, so a swap in place keeps every
wire. The resizer's Vt move alone (``repair_timing -setup -sequence
vt_swap``) was tried on the fourth tree's final database, read as the ECO
stage reads it (SPEF, constraints, SPEF, one thread):

.. code-block:: text

   [INFO FLW-0080] vt_before SS: WNS -11.2 ps, TNS -29.6 ps, worst hold 16.1 ps
   [INFO FLW-0080] vt_before FF: WNS 121.3 ps, TNS 0.0 ps, worst hold 2.2 ps
   [INFO RSZ-0051] Resized 19 instances: 0 up, 0 up match, 0 down, 19 VT
   [INFO FLW-0080] vt_after SS: WNS 5.4 ps, TNS 0.0 ps, worst hold 16.1 ps
   [INFO FLW-0080] vt_after FF: WNS 130.1 ps, TNS 0.0 ps, worst hold 2.2 ps

The 19 swaps reach the same setup as the whole repair of runs 014 (+5.4 ps),
which had changed 68 cells and 128 nets, and leave the Vt mix at RVT 88.8%,
SLVT 2.9%. Hold at FF is untouched. The move needs the global router's
incremental mode to be open: without ``global_route -start_incremental`` it
crashed in the router's net callback (signal 11).

From 88e55a5 the ECO stage runs this move first and the general repair only on
what it leaves. Its hold margin is now 1 ps and its clock slew target 59 ps:
the 5 ps and 55 ps before allowed for the flow reading better than sign-off,
and with the wires read first both agree on the fourth tree's final database
(hold +2.2 ps at FF in both, ``u_reset_sync.s1_reg/CLK`` 83.7 ps at TT in
both). With no cell moved or resized, the stage does not run the router.

Where the markers sit
---------------------

scripts/drc_map.py on the fifth tree's second-pass markers (runs 014, 1,582)
put 1,545 of them in the standard-cell area, densest in the channel between
``u_weight2`` and ``u_feat2`` (x 200 to 300 um, y 160 to 200 um) and east of
``u_weight7`` (x 480 to 540 um, y 120 to 160 um), the same squares as the
fourth tree's ECO markers. Cell area over row area in 20 um squares, outside
macros, on the databases of the fifth tree:

.. list-table::
   :header-rows: 1

   * - square (x, y in um)
     - 05_place
     - 06_cts
     - 07_global
   * - 240, 180
     - 0.46
     - 0.78
     - 0.80
   * - 220, 180
     - 0.46
     - 0.72
     - 0.75
   * - 520, 120
     - 0.59
     - 0.74
     - 0.75
   * - 500, 120
     - 0.53
     - 0.68
     - 0.70

Placement leaves these squares under its target of 0.60, and the tree stage
fills them to 0.7 to 0.8. In the square at (240, 180), 199 of its 1,579 cells
are BUFx12 buffers of the trees below the register file's clock gate copies,
27 are the tree's delay buffers and 116 are hold buffers. Across the top, the
tree builder gave 656 of the 772 clock gate outputs a two-level tree of their
own: 2,014 BUFx12 and 192 BUFx8, 503 um2 or 8.3% of the top's cell area at
the end of the global-route stage, even where a gate copy clocks two or four
registers (332 copies got three buffers for so few).

Placement density
-----------------

The placement stage was run again with a target density of 0.45 (against
0.60), from the same floorplan, followed by the tree stage and the global
route stage (``ROUTE_TO=07_global``), from a snapshot of 88e55a5 with only
that setting changed, on four threads beside the fifth tree's detailed route:

.. list-table::
   :header-rows: 1

   * - stage
     - density 0.60 (fifth tree)
     - density 0.45
   * - 05_place: wire length (HPWL), setup SS
     - 448,740 um, -0.7 ps
     - 458,633 um, -0.4 ps
   * - 05_place: densest square
     - 0.59
     - 0.45
   * - 06_cts: setup SS, hold FF
     - -6.5 ps, -8.0 ps
     - +11.5 ps, +5.4 ps
   * - 06_cts: cells
     - 35,936
     - 36,418
   * - 06_cts: densest square off the clock port
     - 0.78
     - 0.56
   * - 07_global before repair: setup SS, hold FF
     - -41.1 ps, -8.6 ps
     - -32.1 ps, -19.2 ps
   * - route stage's buffers: slew, hold (two rounds), slew again
     - 300, 9 + 215, 64
     - 382, 1,177 + 196, 41
   * - end of the global-route stage: setup SS, hold FF
     - -5.9 ps (TNS -14.2), +0.2 ps
     - -8.1 ps (TNS -29.6), +7.5 ps
   * - cells, global-route overflow
     - 37,759, 0
     - 38,242, 0
   * - densest square off the clock port
     - 0.80
     - 0.58
   * - clock pins at TT (``make clock-pin-slew``)
     - worst 52.5 ps, 0 of 6,408 over 60
     - worst 56.2 ps, 0 of 6,434 over 60
   * - global-route stage wall time
     - 100 min, two cores
     - 32 min, four threads

At 0.45 the squares that held the markers end the global route at 0.56 to 0.58
of their row area, with no overflow and every clock pin under 60 ps at TT. At
the end of the stage setup is 2.2 ps worse and hold 7.3 ps better than the
fifth tree's. Its hold repair added 1,373 buffers against 224, since hold at
FF read -19.2 ps on the first global-route wires against +5.4 ps after the
tree; which paths moved was not read. The setting is 0.45 from 3ca92ae on; its
tree has not been detail-routed (its 07_global.odb is kept for that).


Clock gate copies without trees
-------------------------------

The tree stage copies each clock gate for every group of up to 16 registers
within 15 um, so that a gated register sits one gate below a leaf of the tree
as an ungated one sits one buffer below it. The builder still gives each gate
copy's net a tree of its own. A trial from the density trial's placement
(snapshot of a767c59) told the builder to skip every gate copy's net
(``cts::set_skip_clock_nets``) and sized each copy by its group (ICGx1 up to
6 registers, ICGx2 up to 12, ICGx3 above), through the tree stage. A first
attempt passed the names to ``set_cts_config -skip_nets``, which found only
the 24 of 85 names without brackets, and was stopped.

.. list-table::
   :header-rows: 1

   * - tree stage, density 0.45
     - gate copies with trees
     - gate copies without trees
   * - register arrivals at SS on the bare tree, 5% to 95%
     - 533.8 to 583.5 ps (mean 560.2)
     - 452.9 to 513.8 ps (mean 481.2)
   * - the same with tiles and macros joined
     - 568.8 to 616.3 ps (mean 593.5)
     - 566.8 to 625.4 ps (mean 593.8)
   * - ``nbr_*`` port registers against the mean
     - 571.7 to 611.8 ps, none more than 30 ps late
     - 606.6 to 665.4 ps, 128 of 129 more than 30 ps late
   * - cells and area after the tree, before repair
     - 31,424, 5,547 um2
     - 28,937, 4,979 um2
   * - setup SS and hold FF after the tree, before repair
     - -199.3 ps, -42.4 ps
     - -144.5 ps, -101.1 ps

Without the gate copies' trees the top holds 2,487 fewer cells and 568 um2
less area, and the bare tree is 79 ps shorter, so its root needs four pads to
wait for the tiles' chains where the other needs one. The neighbor
interface's port registers arrive up to 71.6 ps after the mean, against the
46.9 ps that sign-off allows, and hold before repair is 59 ps worse at FF.
After the tree stage's repair it held 32,504 cells (36,418 with the trees),
setup +2.1 ps and hold -22.1 ps at FF, which the repair did not close; on
global-route wires, after the first repair round, setup was -24.3 ps and hold
-15.8 ps at FF. The trial was stopped in its second hold round, and the change
is not taken into the flow.

Fifth tree, detailed route and final stage
------------------------------------------

The fifth tree (slew margin 35%, far clock sinks buffered, placement density
0.60) was detail-routed from its global route of runs 014
(``ROUTE_FROM=07_global``, snapshot of b4a9120, 14 threads), alone on the
machine apart from the trials above, and went on into its final stage:

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it
     - wall time
     - CPU time
   * - 0
     - 11,346
     - 58 min
     - 10.5 h
   * - 1
     - 1,582
     - 78 min
     - 14.7 h
   * - 2
     - 1,252
     - 64 min
     - 9.5 h
   * - 3
     - 37
     - 42 min
     - 5.6 h
   * - 4, 5, 6
     - 6, 6, 0
     - 8, 2 and 11 min
     - 2.5 h

Detailed routing took 4 h 25 min (42.8 CPU hours), the stage
4 h 29 min (28.1 GB peak); 532,806 um of wire and 382,271 vias. The first two passes left the
same counts as in runs 014, so the router repeats exactly on 14 threads. The
final stage (Vt recovery, fill, GDS) took 8 min:

.. code-block:: text

   [INFO FLW-0091] 07_route: 0 router markers
   [INFO FLW-0080] 07_route_extracted SS: WNS 2.9 ps, TNS 0.0 ps, worst hold 1.3 ps
   [INFO FLW-0080] 07_route_extracted FF: WNS 127.1 ps, TNS 0.0 ps, worst hold -7.6 ps
   [INFO FLW-0080] 08_final SS: WNS 2.9 ps, TNS 0.0 ps, worst hold 1.4 ps
   [INFO FLW-0080] 08_final TT: WNS 91.0 ps, TNS 0.0 ps, worst hold 2.4 ps
   [INFO FLW-0080] 08_final FF: WNS 127.4 ps, TNS 0.0 ps, worst hold -7.9 ps
   [INFO FLW-0081] 08_final: 37759 standard cells (RVT 88.9%, LVT 8.2%, SLVT 2.9%), 6045.1 um2 with taps, 4.3% of the core

Setup at SS passes on extracted wires. Hold at FF misses on three endpoints
(read on 08_final, every cell on them RVT already):

.. code-block:: text

   -7.9 ps  feature_write_data[259]_reg/QN -> u_feat4.memory/wdata_in[3]   (INVx2)
   -5.1 ps  u_weight5.chip_enable_reg/QN -> u_weight5.memory/ce_in        (BUFx2, INVx1)
   -0.4 ps  wgt_data[125] -> u_feed0.weight_write_data[125]_reg/D          (port buffer BUFx2)

Two are SRAM inputs, whose views ask for hold at the pin, and one a weight
port input.

Sign-off's timing, clock and electrical groups on this final database
(``signoff run --only slack,clocks,electrical``, 35 min on six cores, from a
scratch checkout of 88e55a5 whose ``files`` entries pointed at it):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1455 s
           fail pending/*: nothing fails under the pending row kpc_engine:electrical: remove the row
   OPEN  slack        34 of 36 items passed, 1456 s
           fail hold/func/FF: -0.007891 ns (at least 0), feature_write_data[259]_reg/QN to u_feat4.memory/wdata_in[3]; 3 of 15554 endpoints miss, by 0.01332 ns in all
           fail hold/shift/FF: -0.007891 ns (at least 0), feature_write_data[259]_reg/QN to u_feat4.memory/wdata_in[3]; 3 of 15554 endpoints miss, by 0.01332 ns in all
   FAIL  clocks       16 of 17 items passed, 2096 s
           fail pending/*: nothing fails under the pending row kpc_engine:clocks: remove the row
   figures: period_ns=0.9375 setup_slack_ns=0.002895 hold_slack_ns=-0.007891

Against the fourth tree (runs 013): setup at SS passes (+2.9 ps, was -10.9),
clock slew at TT passes on every pin (2 were over), signal slew passes at
every corner (185 pins were over at SS), port-register skew still passes, and
hold at FF misses by 7.9 ps on three endpoints (was +2.2 ps). Sign-off reads
the flow's figures to the tenth of a picosecond. The clocks and electrical
rows leave signoff/pending, and its slack row carries the hold miss.

The own checks that read a routed database ran on it too, from the same
scratch checkout. Flat timing read the top and the eight tiles on sign-off's
netlists and parasitics (the tile's from ``signoff run --only slack`` on the
tile in build/, which passed at +11.1 ps and +5.9 ps):

.. code-block:: text

   CHECK utilization kpc_engine 53.6% 52.0+-3.0% PASS
   CHECK vt_mix kpc_engine SLVT=2.9%,RVT=88.9%,cell_leakage_TT=32.20uW SLVT<=25%,RVT>=35% PASS
   CHECK scan kpc_engine chains=9/9,flops=32005 all_chains PASS
   CHECK flat_timing:func:SS kpc_engine setup=2.9ps,hold=1.3ps setup>=0,hold>=0 PASS
   CHECK flat_timing:func:FF kpc_engine setup=129.2ps,hold=-7.9ps setup>=0,hold>=0 FAIL
   CHECK flat_timing:shift:SS kpc_engine setup=4496.1ps,hold=25.3ps setup>=0,hold>=0 PASS
   CHECK flat_timing:shift:FF kpc_engine setup=4712.9ps,hold=-5.1ps setup>=0,hold>=0 FAIL

The only violated paths in its reports are two of the hold misses above
(``feature_write_data[259]_reg`` and ``u_weight5.chip_enable_reg`` into their
SRAMs). The third (-0.4 ps at the weight port input) is not among them, and
its flat slack was not read.

ECO on the fifth tree
---------------------

The ECO stage of 88e55a5 ran on this final database and stopped after 4 min:
its three Vt swaps took setup to +5.5 ps, and the slew repair after them
stopped with ``RSZ-0074`` (failed to build a tree from global routes) on
``net12056``, driven by ``rebuffer12121``. Without the swaps, the same
repair on the same database finds nothing to do and ends cleanly. From 80bb51e
the swaps come after the slew and hold repairs, and the general setup repair
runs only when the swaps leave setup short; that repair, which would follow
the swaps, may meet the same stop, and it has not yet run. Tried from a copy
of the final database:

.. code-block:: text

   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   [INFO FLW-0080] 09_eco_repair SS: WNS 5.5 ps, TNS 0.0 ps, worst hold 4.9 ps
   [INFO FLW-0080] 09_eco_repair TT: WNS 91.8 ps, TNS 0.0 ps, worst hold 6.7 ps
   [INFO FLW-0080] 09_eco_repair FF: WNS 128.1 ps, TNS 0.0 ps, worst hold 1.7 ps
   [INFO FLW-0096] ECO: 5 cells new, moved or resized, 3 swapped to a Vt twin in place, 10 nets to route again

The stage wrote its repaired database (09_eco_global.odb) and was stopped in
the detailed route's pin access, since a whole detailed route would not have
ended within the session. The five hold buffers need the router; the Vt swaps
alone would not.

Not run
-------

- The ECO's detailed route on the fifth tree (10 nets), and so a 09_eco
  database and a whole sign-off run of the top. Its repaired database is kept
  for ``ECO_FROM=09_eco_global``.
- A detailed route of the density-0.45 tree, the tree that the flow now
  builds. Whether the lower density shortens the router's passes is therefore
  not known.
- ``make signoff`` from a clean clone.
- The four-state reset check, which simulates the RTL; the RTL has not
  changed since it last passed.

Next
----

- Route the flow's present tree (density 0.45) and carry it through the ECO,
  or finish the fifth tree's ECO route; each takes a session's detailed route.
- The three hold misses lie on SRAM inputs and a port input whose cells are
  all RVT. A hold repair that needs no router would have to slow cells in
  place, which only a fourth, slower threshold flavor of the kit could do,
  and the flow loads three.
