Runs
====

Each row is one run of the flow, with the stage it reached. Setup and hold are
the worst slack over every corner (setup at SS, hold at FF), from the flow's
own report at that stage or from the sign-off run where one is named. Area is
the standard-cell area with taps, in um2 (the tile's core was 5984.6 um2 up to
run 005 and is 6494.2 um2 from it). A record of each run that decided something
is linked from the first column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - tile placement
     - kpc_tile
     - 05_place
     - -35.3
     - -1178.2
     - 16.2
     -
     -
     - 3601.4
   * - :doc:`001-tile-first-route`, first route
     - kpc_tile
     - 07_route, Vt recovery failed
     - 14.9
     - 0
     - 5.9
     - 0
     - 0
     - 3823.8
   * - :doc:`001-tile-first-route`, trial sign-off
     - kpc_tile
     - 08_final, sign-off FAIL
     - 10.0
     - 0
     - 4.2
     - 0
     - 0
     - 3823.8
   * - :doc:`001-tile-first-route`, whole sign-off
     - kpc_tile
     - 08_final, sign-off OPEN
     - 10.9
     - 0
     - 3.8
     - 0
     - 0
     - 3823.6
   * - :doc:`003-tile-signoff-pass`, whole sign-off
     - kpc_tile
     - 08_final, sign-off PASS
     - 10.9
     - 0
     - 3.8
     - 0
     - 0
     - 3823.6
   * - :doc:`002-engine-clock-tree`, placement
     - kpc_engine
     - 05_place
     - 1.0
     - 0.0
     - 17.1 (SS)
     -
     -
     - 4539.8
   * - :doc:`002-engine-clock-tree`, tiles on the macro tree
     - kpc_engine
     - 06_cts, hold not met
     - -47.6
     - -280.6
     - -64.1
     -
     -
     -
   * - :doc:`002-engine-clock-tree`, macro clock buffers
     - kpc_engine
     - 06_cts, repair stopped (RSZ-0060)
     - -184.3
     - -10822.7
     - -164.3
     -
     -
     -
   * - :doc:`004-engine-clock-tree-trials`, trial 1
     - kpc_engine
     - 06_cts, repair stopped (RSZ-0060)
     - -159.9 (before repair)
     - -10230.3
     - -131.1
     -
     -
     -
   * - :doc:`004-engine-clock-tree-trials`, trial 3
     - kpc_engine
     - 06_cts
     - -28.7
     - -317.9
     - 3.7
     -
     -
     -
   * - :doc:`005-tile-growth-allowance`, whole sign-off
     - kpc_tile
     - 08_final, sign-off PASS (with --record)
     - 10.5
     - 0
     - 6.8
     - 0
     - 0
     - 3775.7
   * - :doc:`006-engine-first-route`, first route
     - kpc_engine
     - 07_route, stopped in hold repair at global route
     - -24.9
     -
     - -42.6
     - 0
     -
     -
   * - :doc:`006-engine-first-route`, second route, global route
     - kpc_engine
     - 07_route, after repair at global route
     - -29.5
     - -564.3
     - 2.4
     - 0
     -
     -
   * - :doc:`007-engine-sram-clock-pins`, second route rerun on 12 threads
     - kpc_engine
     - 07_route, stopped in the second detailed-route pass (5,348 markers at 60%)
     - -29.5
     - -564.3
     - 2.4
     - 0
     -
     - 6206.6
   * - :doc:`007-engine-sram-clock-pins`, SRAM clock pins on the register tree
     - kpc_engine
     - 07_route, after repair at global route
     - 1.1
     - 0
     - -1.7
     - 0
     -
     - 5320.6
   * - :doc:`008-engine-first-signoff`, first whole sign-off run
     - kpc_engine
     - 08_final, SIGNOFF FAIL
     - 0.8
     - 0
     - -16.6
     - 0
     - 0
     - 5320.6
   * - :doc:`009-engine-eco-and-fixes`, routed ECO
     - kpc_engine
     - 09_eco, stopped in the second detailed-route pass (3,435 markers after the first)
     - 0.8
     - 0
     - -14.0
     - 0
     - 3435
     -
   * - :doc:`010-engine-second-route`, second route with registers kept apart
     - kpc_engine
     - 08_final (u_weight6 clocked from a gated net)
     - -8.8
     - -66.8
     - -18.1
     - 0
     - 0
     - 5843.8
   * - :doc:`011-engine-third-route`, tree stage with gates split by spread (trial, not routed)
     - kpc_engine
     - 06_cts
     - 15.7
     - 0
     - -8.7
     -
     -
     - 6128.3
   * - :doc:`011-engine-third-route`, third route
     - kpc_engine
     - 08_final, SIGNOFF FAIL (open: slack, clocks, electrical)
     - -34.2
     - -795.1
     - -17.7
     - 0
     - 0
     - 5873.9
   * - :doc:`012-engine-fourth-route-stopped`, tile whole sign-off on the limits of RTL freeze
     - kpc_tile
     - 08_final, SIGNOFF PASS (27 passed)
     - 10.5
     - 0
     - 6.8
     - 0
     - 0
     - 3800.4
   * - :doc:`012-engine-fourth-route-stopped`, fourth route (stopped by the out-of-memory killer)
     - kpc_engine
     - 07_route, second detailed-route pass (11,219 markers after the first)
     - -41.3
     - -219.6
     - -1.9
     - 0
     - 11219
     - 6159.0
   * - :doc:`012-engine-fourth-route-stopped`, next tree stage, first trial
     - kpc_engine
     - 07_global, after both hold rounds
     - -59.4
     - -501.3
     - 5.4
     - 0
     - -
     - 5975.7
   * - :doc:`012-engine-fourth-route-stopped`, next tree stage, second trial
     - kpc_engine
     - 07_global, after both hold rounds
     - 0.7
     - 0
     - -1.5
     - 0
     - -
     - 5976.2
   * - :doc:`013-engine-fourth-tree-routed`, tile route with the lower layers reserved (trial)
     - kpc_tile
     - 07_route
     - 38.6
     - 0
     - 7.2
     - 0
     - 0
     - 3798.6
   * - :doc:`013-engine-fourth-tree-routed`, fourth tree detailed-routed from its global route
     - kpc_engine
     - 08_final (flow's report), ECO not yet run
     - -3.3
     - -13.8
     - 2.2
     - 0
     - 0
     - 5976.2
   * - :doc:`013-engine-fourth-tree-routed`, fifth tree (leaf buffers for far sinks, trial)
     - kpc_engine
     - 07_global, after both hold rounds
     - -3.8
     - -8.0
     - -3.7
     - 0
     - -
     - 5981.7
   * - :doc:`014-engine-eco-routed`, ECO on the fourth tree (detailed route stopped by DRT-1231 in its third pass)
     - kpc_engine
     - 09_eco repair, before its detailed route
     - 5.4
     - 0
     - 5.1
     - -
     - 3,183 after the second pass
     - 5981.5
   * - :doc:`014-engine-eco-routed`, fifth tree with slew repaired to 35% under the limit (trial)
     - kpc_engine
     - 07_global, after the hold and slew rounds
     - -5.9
     - -14.2
     - 0.2
     - 0
     - -
     - 6045.1
   * - :doc:`014-engine-eco-routed`, tile rebuilt with the present scripts, whole sign-off run (SIGNOFF PASS)
     - kpc_tile
     - 08_final, sign-off
     - 11.1
     - 0
     - 5.9
     - 0
     - 0
     - 3775.4
   * - :doc:`015-engine-fifth-tree-routed`, fifth tree detailed-routed from its global route, sign-off timing and electrical groups
     - kpc_engine
     - 08_final, sign-off slack, clocks, electrical
     - 2.9
     - 0
     - -7.9
     - 0
     - 0
     - 6045.1
   * - :doc:`015-engine-fifth-tree-routed`, ECO on the fifth tree (stopped at its detailed route)
     - kpc_engine
     - 09_eco repair, before its detailed route
     - 5.5
     - 0
     - 1.7
     - -
     - -
     - 6045.4
   * - :doc:`015-engine-fifth-tree-routed`, placement density 0.45 (trial)
     - kpc_engine
     - 07_global, after the hold and slew rounds
     - -8.1
     - -29.6
     - 7.5
     - 0
     - -
     - 6105.9
   * - :doc:`015-engine-fifth-tree-routed`, clock gate copies without trees (trial)
     - kpc_engine
     - 06_cts
     - 2.1
     - 0
     - -22.1
     - -
     - -
     - 5245.8
   * - :doc:`016-engine-hold-in-place-signoff`, density 0.45 detailed route, stopped at 60% of the second pass
     - kpc_engine
     - 07_route stopped in its second pass (figures of 07_global)
     - -8.1
     - -29.6
     - 7.5
     - 0
     - 5,879 markers at 60% of the second pass
     - 6105.9
   * - :doc:`016-engine-hold-in-place-signoff`, fifth tree's ECO with the resizer's Vt move (b8c3d14), layout with 6 open nets
     - kpc_engine
     - 09_eco, sign-off stopped before its layout checks
     - 5.5
     - 0
     - 1.4
     - 0
     - 6 nets without wires
     - 6045.1
   * - :doc:`016-engine-hold-in-place-signoff`, fifth tree's ECO, hold and setup in place (21408aa)
     - kpc_engine
     - 09_eco
     - 5.1
     - 0
     - 1.4
     - 0
     - 0
     - 6045.1
   * - :doc:`016-engine-hold-in-place-signoff`, the present flow (f95c83c) from RTL through global route
     - kpc_engine
     - 07_global, after the hold and slew rounds
     - -22.7
     - -22.7
     - 5.7
     - 0
     - -
     - 6069.6
   * - :doc:`016-engine-hold-in-place-signoff`, fifth tree's ECO, whole sign-off run (SIGNOFF FAIL on levels only: the tile's own run was a partial one)
     - kpc_engine
     - 09_eco, sign-off
     - 4.8
     - 0
     - 1.4
     - 0
     - 0
     - 5582.8
   * - :doc:`017-engine-signoff-pass`, fifth tree's ECO, whole sign-off run with the tile's whole run in place: SIGNOFF PASS
     - kpc_engine
     - 09_eco, sign-off
     - 4.8
     - 0
     - 1.4
     - 0
     - 0
     - 5582.8
   * - :doc:`017-engine-signoff-pass`, fifth tree's ECO, ``signoff run --release``: SIGNOFF PASS with the release bars (the tile's as well)
     - kpc_engine
     - 09_eco, release bars
     - 4.8
     - 0
     - 1.4
     - 0
     - 0
     - 5582.8
   * - :doc:`017-engine-signoff-pass`, first detailed-route pass with M1 to M2 vias at 0.54 um, stopped at 30% (no gain)
     - kpc_engine
     - 07_route, first pass
     - -
     - -
     - -
     - 0
     - -
     - -
   * - :doc:`017-engine-signoff-pass`, first detailed-route pass with 1.14 um router cells, stopped at 80% (no gain)
     - kpc_engine
     - 07_route, first pass
     - -
     - -
     - -
     - 0
     - 9,215 markers at 80%
     - -
   * - :doc:`017-engine-signoff-pass`, present flow's global-route stage with its first repair round in the router's incremental mode (same result, 118 min)
     - kpc_engine
     - 07_global, after the hold and slew rounds
     - -22.7
     - -22.7
     - 5.7
     - 0
     - -
     - 6069.6
   * - :doc:`017-engine-signoff-pass`, present flow's global-route stage with 3 congestion iterations in the first round, stopped in its hold repair (no gain)
     - kpc_engine
     - 07_global, first hold repair
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`018-engine-route-passes`, present flow's global-route stage with the first hold round on placement estimates (60 min, 1,895 hold buffers; not taken)
     - kpc_engine
     - 07_global, after the hold and slew rounds
     - -19.6
     - -21.2
     - 1.0
     - 0
     - -
     - 6103.0
   * - :doc:`018-engine-route-passes`, present flow's global-route stage with setup and hold repaired in two calls, stopped in the hold repair after 41 min
     - kpc_engine
     - 07_global, first hold repair
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`018-engine-route-passes`, present flow's global-route stage with all of hold in the second round, stopped in its hold repair
     - kpc_engine
     - 07_global, second hold repair
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`018-engine-route-passes`, present flow's tree routed in single steps (3 h 49 min), then final and ECO (nothing to repair)
     - kpc_engine
     - 09_eco
     - 10.1
     - 0
     - 1.2
     - 0
     - 0
     - 6069.6
   * - :doc:`019-engine-present-flow-signoff`, whole sign-off of the present flow's database (SIGNOFF PASS, 125 min); flat timing check misses at func SS (hold -2.4 ps)
     - kpc_engine
     - 09_eco, sign-off PASS
     - 8.8
     - 0
     - 1.2
     - 0
     - 0
     - 6069.6
   * - :doc:`019-engine-present-flow-signoff`, detailed route with a one-site pad beside every cell, stopped at 80% of the first pass (4% fewer markers; not taken)
     - kpc_engine
     - 07_route, first pass
     - 0.2 (global route)
     - -
     - 6.5 (global route)
     - -
     - 6,889 markers at 80%
     - 6069.6
   * - :doc:`019-engine-present-flow-signoff`, make signoff from a clean clone of 714916a, first sitting: the tile
     - kpc_tile
     - 08_final and views, same bytes as the signed-off tile
     - 11.1
     - 0
     - 5.9
     - 0
     - 0
     - 3775.4
   * - :doc:`019-engine-present-flow-signoff`, make signoff's first sitting: the top of 0f11286 (hold into the tiles against 10 ps more uncertainty) to its repaired global route, 96 min for the global-route stage
     - kpc_engine
     - 07_global, after the hold and slew rounds
     - -25.8
     - -324.4
     - 6.1
     - 0
     - -
     - 6049.8
   * - :doc:`019-engine-present-flow-signoff`, scan chains stitched by clock net within each band, stopped at the global-route stage's first report (not taken)
     - kpc_engine
     - 07_global, first report
     - -261.6
     - -24434.8
     - -10.4
     - -
     - -
     - -
   * - :doc:`020-scan-enable-timed`, the tile from an empty build folder (same bytes as the signed-off one), sign-off with scan_en timed in shift mode, --record
     - kpc_tile
     - 08_final, sign-off
     - 11.1
     - 0
     - 5.9
     - 0
     - 0
     - 3775.4
   * - :doc:`020-scan-enable-timed`, the top of a234e86 from an empty build folder to its repaired global route, 82 min for the global-route stage
     - kpc_engine
     - 07_global, after the hold and slew rounds
     - 1.9
     - 0
     - 4.4
     - 0
     - -
     - 6049.3
   * - :doc:`020-scan-enable-timed`, the same top's detailed route (82 min for the stage, 0 markers after 9 passes), final stage and ECO (24 Vt twins for hold, 35 for setup)
     - kpc_engine
     - 09_eco
     - 5.1
     - 0
     - 1.4
     - 0
     - 0
     - 6049.3
   * - :doc:`020-scan-enable-timed`, the same top's sign-off with scan_en timed in shift mode, --record; own checks and flat timing pass
     - kpc_engine
     - 09_eco, sign-off
     - 3.4
     - 0
     - 2.1
     - 0
     - 0
     - 5587.0
   * - :doc:`021-release-candidate`, make signoff from a clean clone of 1d09562 (3 h 24 min, exit 0), the tile's sign-off and signoff run --release (same bytes as runs 020)
     - kpc_tile
     - 08_final, release sign-off
     - 11.1
     - 0
     - 5.9
     - 0
     - 0
     - 3775.4
   * - :doc:`021-release-candidate`, the same make signoff's top from RTL through its ECO (2 h 15 min), sign-off, own checks, flat timing and views, and signoff run --release
     - kpc_engine
     - 09_eco, release sign-off
     - 3.4
     - 0
     - 2.1
     - 0
     - 0
     - 5587.0

The sign-off figures that the record check compares are in ``signoff.csv``.
