Top: first route to GDS and first whole sign-off run
====================================================

The top was routed from the clock tree of runs 007 (commit 26f26da for the
tree, abb2d89 for Vt recovery). Detailed routing converged to 0 markers in
2 h 14 min on 12 threads (23.7 GB peak): 8,799 markers after the first pass,
1,193, 715, 13, 6, 2 and 0 after the later ones.

.. code-block:: text

   [INFO FLW-0080] 07_route SS: WNS 0.8 ps, TNS 0.0 ps, worst hold -8.3 ps
   [INFO FLW-0080] 07_route FF: WNS 100.8 ps, TNS 0.0 ps, worst hold -14.1 ps

The first final stage swapped the LVT clock tree to RVT in Vt recovery, which
cost 39 ps of hold at SS. Recovery now leaves cells that drive clock nets
alone; the rerun gave setup +0.8 ps at SS, hold -14.0 ps at FF, 90.7% RVT and
3.5% SLVT.

Whole sign-off run (``signoff run signoff/kpc_engine.toml -j 14``, 75
minutes) ended in SIGNOFF FAIL. Passed: size, design, bench, coverage,
mutants, placement, lvs, parasitics, corners, power, drc, constrained,
exceptions, sdc, grid, macros, routing, goals, lock.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 63 s
   PASS  design       14 of 14 items passed, 68 s
   FAIL  structure    4 of 6 items passed, 80 s
   N/A   antenna      the kit has no antenna rules
   FAIL  equiv        5 of 6 items passed, 184 s
   PASS  bench        16 of 16 items passed, 302 s
   PASS  coverage     3 of 3 items passed, 338 s
   FAIL  gatesim      0 of 24 items passed, 379 s
   FAIL  crossings    2 of 5 items passed, 411 s
   PASS  mutants      2 of 2 items passed, 661 s
   FAIL  rtl          4 of 6 items passed, 705 s
   PASS  placement    4 of 4 items passed, 1251 s
   PASS  lvs          7 of 7 items passed, 1687 s
   FAIL  electrical   11 of 13 items passed, 2477 s
   PASS  parasitics   3 of 3 items passed, 2479 s
   PASS  corners      11 of 11 items passed, 2480 s
   OPEN  slack        30 of 36 items passed, 2480 s
   PASS  power        4 of 4 items passed, 2868 s
   PASS  drc          3 of 3 items passed, 2965 s
   OPEN  clocks       14 of 16 items passed, 3463 s
   PASS  constrained  19 of 19 items passed, 3463 s
   PASS  exceptions   3 of 3 items passed, 3463 s
   PASS  sdc          21 of 21 items passed, 3464 s
   PASS  grid         7 of 7 items passed, 3644 s
   FAIL  ir           0 of 2 items passed, 4415 s
   PASS  macros       15 of 15 items passed, 4632 s
   PASS  routing      6 of 6 items passed, 4927 s
   FAIL  levels       1 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF FAIL kpc_engine (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings, ir, electrical, levels, record; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults

Misses, each in signoff/pending with its figure:

- slack: hold -16.6 ps at FF on 37 endpoints, -6.6 ps at SS on 4.
- clocks: clock slew 82 ps at TT on two reset synchronizer pins.
- equiv, structure, crossings: chain 8's port kept the name of a net that
  also holds the coordinate memory's unused write data low, so the netlist
  joins the port, its tie cell and the memory; five dead buffers left by one
  removal pass. Both fixed in the scripts (13b70f4), not yet rebuilt. The
  project's scan check passed chain 8 on this netlist because it does not
  look for a second driver, a weakness of that check.
- gatesim: the tile's accumulate_latency assertion fires at the first clock
  from random power-up states, before reset reaches the tile.
- rtl: synthesis merged column registers, which leaves 135 RTL registers
  without a partner and 25 differing next states.
- ir: 3.29% VDD and 2.51% VSS against 2.2%, at feature memories.
- electrical: 14 pins over the 320 ps slew limit at SS.
- levels: the tile's PASS counts; only the stale pending row failed.
- record: no top row in runs/signoff.csv.

Not run in this session: flat timing of the top with the tiles.
Own checks on the final top: utilization 53.2% (PASS), Vt mix 90.7% RVT,
3.5% SLVT (PASS), scan 9 of 9 chains, 31,868 flip-flops (PASS).
