Top: the port budgets' reference register, slew on global-route wires, and the routed ECO
=========================================================================================

This run carries the fourth tree of runs 013 (final database of the tree stage
of 8e16bde, detailed-routed from its global route) through the ECO stage, with
the flow's timing brought in line with sign-off's first.

The reference register of the port budgets
------------------------------------------

The SDC counts every port budget from the register whose clock arrives nearest
the clock's mean arrival (``at_mean_arrival``), and that register is chosen when
the SDC is read. The flow's stages read their constraints straight after the
database, before any wires: the tree's arrivals then carry no wire delay, and
the register they rank first is not the one that sign-off, which reads its
SPEF first, ranks first. On the fourth tree's final database, at SS:

.. list-table::
   :header-rows: 1

   * - reads
     - reference register of ``clk``
     - worst setup
     - ``wgt_valid`` to ``u_regfile.write_dropped_reg/D``
     - ``nbr_ready`` output
   * - constraints, then SPEF (the flow up to 4e3871e)
     - ``kernel_points[388]_reg/CLK``
     - -3.3 ps
     - -0.8 ps
     - +4.3 ps
   * - SPEF, then constraints (sign-off's order)
     - ``table_entries[276]_reg/CLK``
     - -10.9 ps
     - -10.9 ps
     - +14.3 ps

The mean is the same (510.3 ps) in both. Read in sign-off's order, the flow
gives sign-off's figure to the tenth of a picosecond (-10.9 ps on the same
endpoint in ``signoff run --only slack`` of runs 013), and
``u_stream_in.pin_valid_reg`` moves from +4.8 to -5.2 ps. Every input of the
core clock's ports read 10 ps of extra slack in the flow, every output 10 ps
less. The repair of runs 013's ECO had therefore left the weight and neighbor
inputs short by up to 10 ps.

From 172ee35 and 43e74f5 a stage opens its database with its wires (estimated
after placement, its SPEF once routed) before its constraints, and a routed
stage reads its SPEF once more after them, as sign-off does, because OpenSTA
times a ``set_load`` that follows a SPEF wrongly until the SPEF is read again.
The tree stage reads its constraints again after the tree on estimated wires,
the mode SDC views and the Vt and leakage report read their SPEF first. Every
stage of both levels reads a changed script, so the tile is rebuilt by the
next ``make signoff``.

Slew on global-route wires
--------------------------

Sign-off found 185 pins over their slew limit at SS on the final database
(runs 013). Read on the same database's extracted wires by the flow, each of
them has sign-off's slew to the tenth of a picosecond; read on the global-route
wires of 07_global (after both hold rounds), they were:

- 45 pins on 9 nets already over 320 ps, after the hold buffers had loaded
  them (the route stage's repair_design, before the hold rounds, had found 18
  nets and fixed them);
- 140 more between 214 and 320 ps, whose extracted slew read 1.15 to 1.51
  times the global-route estimate (mean 1.24), the highest on long nets from
  the weight port's input buffers to ``u_feed0.weight_write_data``.

Their drivers are mostly BUFx2 LVT copies and INVx1 cells that feed eight to
twelve enable gates over about 77 um. On 07_global, ``repair_design`` finds 9
nets to repair without a margin and 76 with a margin of 20%.

From f5f65ee the route stage repairs slew to a per-level margin
(``route_slew_margin``, 35% at the top, since no pin over the limit had read
under 214 ps) and repairs it once more after the hold rounds.

The change was tried on the fifth tree of runs 013 (the tree stage of 8eccc56,
far sinks buffered), from its tree database through global route
(``ROUTE_TO=07_global``, from a snapshot of f5f65ee, on two cores):

.. list-table::
   :header-rows: 1

   * - global-route stage
     - fifth tree, runs 013 (no slew margin)
     - fifth tree, slew margin 35%
   * - slew repair before the hold rounds
     - 18 nets, 26 buffers (fourth tree)
     - 353 pins, 300 buffers in 260 nets, 115 cells resized
   * - slew repair after the hold rounds
     - none
     - 123 pins, 64 buffers in 121 nets
   * - setup at SS, end of the stage
     - -3.8 ps (TNS -8.0)
     - -5.9 ps (TNS -14.2), ``u_coord.memory`` into ``u_correlate`` coordinate registers
   * - hold at FF, end of the stage
     - -3.7 ps
     - +0.2 ps
   * - cells
     - 37,375
     - 37,759
   * - clock pins at TT (``make clock-pin-slew``)
     - 0 of 6,408 over 60 ps, worst 52.5 ps
     - 0 of 6,408 over 60 ps, worst 52.5 ps
   * - wall time
     - 61 min, four threads
     - 100 min, two cores

The stage's own first report (07_global, before any repair) reads the same
worst setup as before (-41.1 ps) but a different total (-574.7 against -422.8
ps), since it now counts the port budgets from a register chosen on estimated
wires. This tree has not been detail-routed.

ECO on the fourth tree
----------------------

The ECO stage ran on the fourth tree's final database from a snapshot of
43e74f5, so with the wires read before the constraints. Its first report
now reads sign-off's setup figure, and its repair:

.. code-block:: text

   [INFO FLW-0080] 09_eco_before SS: WNS -11.2 ps, TNS -29.6 ps, worst hold 16.1 ps
   [INFO FLW-0080] 09_eco_before FF: WNS 121.3 ps, TNS 0.0 ps, worst hold 2.2 ps
   [INFO FLW-0132] 1 clock pins of clknet_4_7__leaf_clk_regs moved to eco_clock_buffer_0 (BUFx12f_ASAP7_75t_L)
   [INFO FLW-0132] 1 clock pins of clknet_4_14__leaf_clk_regs moved to eco_clock_buffer_1 (BUFx12f_ASAP7_75t_L)
   [INFO RSZ-0038] Inserted 36 buffers in 36 nets.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   [INFO FLW-0080] 09_eco_repair SS: WNS 5.4 ps, TNS 0.0 ps, worst hold 16.1 ps
   [INFO FLW-0080] 09_eco_repair TT: WNS 91.8 ps, TNS 0.0 ps, worst hold 13.0 ps
   [INFO FLW-0080] 09_eco_repair FF: WNS 130.1 ps, TNS 0.0 ps, worst hold 5.1 ps
   [INFO FLW-0096] ECO: 68 cells new, moved or resized, 20 swapped to a Vt twin in place, 128 nets to route again

Its detailed route, on 14 threads with only a two-core trial and the tile's
rebuild beside it:

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it
     - wall time
     - CPU time
   * - 0
     - 4,777
     - 59 min
     - 11.3 h
   * - 1
     - 3,183
     - 59 min
     - 10.3 h
   * - 2
     - stopped after 7 min
     -
     -

.. code-block:: text

   [ERROR DRT-1231] Pin res_data\[173\]_reg/D does not have access point
   [WARNING FLW-0133] detailed route stopped with DRT-1231: 0 more nets lose their wires, attempt 2
   Error: eco.tcl, 226 DRT-1231

The stage ended after 2 h 17 min (34.0 GB peak) without a database. The pin
belongs to net ``_00342_``, which the ECO had not touched, and no cell within
3 um of ``res_data[173]_reg`` had moved or changed (read from 08_final and
09_eco_global). The router's pin access had found an access point for every
standard-cell pin at its start (``#stdCellPinNoAp = 0``). The stage is meant to
clear such a net's wires and route again, but it searched the Tcl error, which
carries only the code, and so found no pin. From b4a9120 it searches the
router's log. Another attempt costs a whole detailed route from its first pass,
which did not fit in this session.

A pass of the ECO costs what a pass of the first route costs (runs 013), and it
left more markers after its second pass (3,183) than the first route did
(1,906). scripts/drc_map.py on that pass's report (09_eco_drc.rpt-1.rpt, on
09_eco_global.odb) places them unlike the first route's:

.. code-block:: text

   standard-cell area              3177
     M2   Metal Spacing               1943
     M1   Metal Spacing               1137
   densest 20 um squares of the standard-cell area (markers, cells):
     x    220 y    180     434   1865
     x    240 y    180     370   1463
     x    200 y    180     317   1682
     x    280 y    180     222   1006
     x    500 y    120     151   1535

Nearly all are M1 and M2 spacing, in two packed areas (x 200 to 300 um at
y 180 um, and x 480 to 540 um at y 120 to 160 um), where the first route had
47 M1 markers in all after its first pass. The ECO changed 68 cells; whether
these markers lie at its cells or on the wires it kept was not read further.

The tile with the present scripts
---------------------------------

Every stage of the tile reads a changed script, so the tile was rebuilt from
RTL to its views in a clean clone of f5f65ee (``make kpc_tile-final
kpc_tile-abstract``, 93 min on three cores) and judged by a whole sign-off
run (44 min on three cores):

.. code-block:: text

   [INFO FLW-0080] 08_final SS: WNS 11.1 ps, TNS 0.0 ps, worst hold 20.0 ps
   [INFO FLW-0080] 08_final FF: WNS 205.0 ps, TNS 0.0 ps, worst hold 5.9 ps
   [INFO FLW-0081] 08_final: 28645 standard cells (RVT 96.2%, LVT 1.4%, SLVT 2.4%), 3800.1 um2 with taps, 58.5% of the core
   SIGNOFF PASS kpc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Against the tile signed off before (runs 012): setup +11.1 ps (was +10.5),
hold +5.9 ps at FF (was +6.8), 28,645 cells (28,649), leakage 16.90 uW before
recovery and 14.08 uW after it (16.96 and 14.16), IR drop 0.26%. Placement
and the LEF are identical; the tree stage's repair changed a few cells, and
the three Liberty views differ by fractions of a picosecond. This tile
replaces the earlier one in build/ (lock is not applicable in the clone,
which has no locked limits beside it; the checkout's lock check passes in CI).

Fifth tree, detailed route
--------------------------

The fifth tree's global route above went on into detailed routing
(``ROUTE_FROM=07_global``, snapshot of b4a9120, 14 threads, chained with its
final stage and ECO). Its first pass left 11,346 markers in 52 min (8.9 CPU h),
as many as the fourth tree's (11,460): the 364 slew buffers did not add to
them. Its second pass left 1,582 (fourth tree 1,906) in 75 min (14.2 CPU h,
29.0 GB peak). The route was stopped in its third pass at landing, since its
last passes would not have ended within the session, and it left no routed
database; its global route (07_global.odb) is kept.

Not run
-------

- A whole sign-off run of the top. The latest one is still that of the third
  route (runs 011), whose figures stand in signoff/pending.
- The ECO of the fourth tree again, after the fix of its DRT-1231 search: it
  would take another whole detailed route.
- ``make signoff`` from a clean clone.

Next
----

- Judge the fifth tree's final stage with sign-off's timing and electrical
  groups. With the wires read first, the flow's own report now gives
  sign-off's setup and slew, so the final stage shows what the ECO has left.
- Every buffer the ECO adds costs a whole detailed route of three to four
  hours and the risk of a DRT-1231 stop on an untouched net. Where only setup
  is short, a repair that swaps cells in place (Vt twins and sizes of the same
  footprint) keeps every wire and needs no router; leave the router to hold
  and slew only.
