==================
Vt mix and leakage
==================

The standard cells of both levels come in the three threshold flavors of the
ASAP7 library (RVT, LVT and SLVT), which share footprints and pins. Synthesis
maps to RVT, and repair picks LVT and SLVT where paths need them. After
routing, the Vt recovery of the final stage swaps LVT and SLVT cells back to
their RVT twins by slack, on the routed database with its extracted
parasitics, while the setup slack at SS stays above 10 ps at either level.
Cells that drive a clock net keep their flavor, because the top's clock tree
is built in LVT. The limits on the mix are given in :doc:`plan`.

Method
======

``make vt-leakage`` takes each level's routed database (``07_route``) as the
state before recovery and its signed-off database (the level's final stage)
as the state after, each with the SPEF extracted from it. One OpenROAD
session is run for each level, database and corner. It reads that corner's
Liberty files, the database, the level's constraints in the ``func`` mode with
propagated clocks, and the SPEF. At the top the tiles are timed through their
abstract Liberty and the SRAM macros through the kit's view.

.. list-table::
   :header-rows: 1

   * - corner
     - figures
   * - TT
     - standard cells and leakage by flavor, SRAM macro leakage
   * - SS
     - worst setup slack, the cells left on LVT and SLVT by reason, the worst
       endpoints with LVT or SLVT cells on their paths
   * - FF
     - worst hold slack

Standard cells are counted by the flavor suffix of their names, as the Vt mix
check counts them. Taps, fill and decap are left out, and so are the tiles and
the SRAM macros.

Leakage is the sum of each instance's leakage in the power analysis at TT.
The sums for the standard cells and for the macros must agree with the groups
of ``report_power`` within 0.01%, and the session fails otherwise. The
report's own total is summed in single precision and reads 0.03% low at the
top, so it is not used. The leakage in the Liberty files depends on the state
of each cell's inputs, which the analysis derives from the activity under the
constraints. The figures here are taken in the ``func`` mode, so they differ
from those in the final stage's log, which is timed under the flow's
constraints, by 0.4% at the tile and up to 3.4% at the top, and from the Vt
mix check, which reads no constraints, by up to 4.7%.

The kit's typical view, which serves every corner, gives each SRAM macro
128.9 uW of leakage whatever its size, so the 17 macros leak 2,191.3 uW. That
is more than 50 times the top's standard cells. The figure is kept in a column
of its own and is added to no standard cell total. The tile's abstract Liberty
carries no leakage, so the tile instances add nothing at the top.

The whole engine counts eight tiles and the top. Its cell counts and standard
cell leakage are eight times the tile's plus the top's, and its slack is the
worse of the two levels' own figures. Flat timing of both levels together is
a separate check (``make check-flat``).

Cells left after recovery
-------------------------

Every LVT and SLVT cell of the signed-off database is given one reason from
the table below. The cells with slack above the margin go through the
recovery's own steps once more, in memory: one at a time in order of slack,
each kept on its twin while its own paths and its drivers' paths hold the
margin, after which every swapped cell on or beside a path below the limit is
given back. The limit is the margin, or the worst slack where that is lower.
The trial shows what a further pass of the recovery would gain. Every trial
swap is undone before the endpoints are listed, and nothing is written.

.. list-table::
   :header-rows: 1

   * - reason
     - meaning
   * - drives a clock net
     - kept by the recovery's rule for clock cells
   * - no RVT twin
     - the library has no RVT cell of the same footprint
   * - slack at or below the margin
     - the worst slack through the cell or its drivers is 10 ps or less
   * - its RVT twin breaks the margin
     - the swap takes the cell's own paths or its drivers' below the margin
   * - given back with a path below the limit
     - the swap passes alone, but the swaps taken together leave a path below
       the limit that runs through or beside the cell
   * - stays on RVT in a further pass
     - swapped and kept by the trial

A swap costs a gate about 15 ps at SS, so the recovery stops on the paths
that end less than 15 ps above the margin. These endpoints are counted, and
the ten worst with LVT or SLVT cells on their worst path are listed. Clock
cells on the path are not counted, since the recovery keeps them.

The target fails and writes no table when a database, SPEF, constraint file
or the recovery's summary line (FLW-0083) in the final stage's log is missing,
when a session fails or reports a warning on its constraints or parasitics,
when a line of its output cannot be read, or when the leakage sums disagree
with ``report_power``. ``make vt-leakage-faults`` shows the failure on a
missing database and on a log without the summary line.

Results
=======

The tables below were written by ``make vt-leakage`` from the tile's
signed-off databases (run 005) and from the routed and final databases of the
top's third route (run 011). The top's figures, and with them the whole
engine's, will be replaced by those of the next whole run.

.. list-table:: Standard cells by threshold flavor
   :header-rows: 1

   * - level
     - recovery
     - RVT
     - LVT
     - SLVT
     - cells
   * - kpc_tile
     - before
     - 26,721 (93.3%)
     - 1,034 (3.6%)
     - 894 (3.1%)
     - 28,649
   * - kpc_tile
     - after
     - 27,565 (96.2%)
     - 397 (1.4%)
     - 687 (2.4%)
     - 28,649
   * - kpc_engine
     - before
     - 32,498 (82.2%)
     - 5,504 (13.9%)
     - 1,515 (3.8%)
     - 39,517
   * - kpc_engine
     - after
     - 36,470 (92.3%)
     - 1,869 (4.7%)
     - 1,178 (3.0%)
     - 39,517
   * - whole engine
     - before
     - 246,266 (91.6%)
     - 13,776 (5.1%)
     - 8,667 (3.2%)
     - 268,709
   * - whole engine
     - after
     - 256,990 (95.6%)
     - 5,045 (1.9%)
     - 6,674 (2.5%)
     - 268,709

.. list-table:: Leakage at TT (uW) and worst slack (ps)
   :header-rows: 1

   * - level
     - recovery
     - RVT
     - LVT
     - SLVT
     - standard cells
     - SRAM macros
     - setup at SS
     - TNS at SS
     - hold at FF
   * - kpc_tile
     - before
     - 2.97
     - 1.07
     - 12.92
     - 16.96
     - none
     - 33.5
     - 0.0
     - 6.8
   * - kpc_tile
     - after
     - 3.05
     - 0.45
     - 10.66
     - 14.16
     - none
     - 10.5
     - 0.0
     - 6.8
   * - kpc_engine
     - before
     - 3.91
     - 12.06
     - 22.54
     - 38.51
     - 2191.30 (17)
     - -34.2
     - -142.6
     - -17.8
   * - kpc_engine
     - after
     - 4.37
     - 8.02
     - 17.54
     - 29.94
     - 2191.30 (17)
     - -34.2
     - -794.1
     - -17.7
   * - whole engine
     - before
     - 27.65
     - 20.65
     - 125.92
     - 174.22
     - 2191.30 (17)
     - -34.2
     - -142.6
     - -17.8
   * - whole engine
     - after
     - 28.80
     - 11.59
     - 102.86
     - 143.25
     - 2191.30 (17)
     - -34.2
     - -794.1
     - -17.7

.. list-table:: Vt recovery in the final stage's log
   :header-rows: 1

   * - level
     - cells swapped to RVT
     - setup slack at the end (ps)
     - leakage at TT with SRAM macros (uW)
   * - kpc_tile
     - 844 of 1,928
     - 10.5
     - 16.90 to 14.10
   * - kpc_engine
     - 3,972 of 5,486
     - -34.2
     - 2228.94 to 2220.25

.. list-table:: LVT / SLVT cells left after recovery, by reason (SS)
   :header-rows: 1

   * - reason
     - kpc_tile
     - kpc_engine
   * - drives a clock net
     - 0 / 0
     - 1,497 / 2
   * - no RVT twin
     - 0 / 0
     - 0 / 0
   * - slack at or below the margin
     - 0 / 0
     - 122 / 368
   * - its RVT twin breaks the margin
     - 28 / 126
     - 40 / 492
   * - given back with a path below the limit
     - 192 / 281
     - 0 / 0
   * - stays on RVT in a further pass
     - 177 / 280
     - 210 / 316
   * - left in total
     - 397 / 687
     - 1,869 / 1,178
   * - setup at SS after a further pass (ps)
     - 10.2
     - -34.2

After recovery 31 endpoints of kpc_tile end below 25.0 ps at SS, and 24 of them have LVT or SLVT data cells on their worst path. After recovery 148 endpoints of kpc_engine end below 25.0 ps at SS, and 115 of them have LVT or SLVT data cells on their worst path.

.. list-table:: Worst endpoints with LVT or SLVT cells after recovery (SS)
   :header-rows: 1

   * - level
     - endpoint
     - slack (ps)
     - LVT and SLVT data cells on the path
   * - kpc_tile
     - ``drain.partial[504]_reg/D``
     - 10.5
     - 1
   * - kpc_tile
     - ``matrix.requantized[175]_reg/D``
     - 11.0
     - 1
   * - kpc_tile
     - ``drain.partial[152]_reg/D``
     - 11.3
     - 1
   * - kpc_tile
     - ``drain.partial[524]_reg/D``
     - 12.7
     - 2
   * - kpc_tile
     - ``matrix.requantized[47]_reg/D``
     - 13.4
     - 1
   * - kpc_tile
     - ``drain.partial[172]_reg/D``
     - 13.9
     - 2
   * - kpc_tile
     - ``drain.partial[483]_reg/D``
     - 14.0
     - 2
   * - kpc_tile
     - ``drain.partial[131]_reg/D``
     - 17.8
     - 2
   * - kpc_tile
     - ``drain.partial[461]_reg/D``
     - 17.8
     - 4
   * - kpc_tile
     - ``drain.partial[372]_reg/D``
     - 18.9
     - 1
   * - kpc_engine
     - ``u_regfile.kernel_point[4].xy_gate.gate_cell_copy1/ENA``
     - -34.2
     - 3
   * - kpc_engine
     - ``u_correlate.kernel_point[1].index[5]_reg/D``
     - -32.2
     - 7
   * - kpc_engine
     - ``u_correlate.kernel_point[0].index[3]_reg/D``
     - -32.2
     - 3
   * - kpc_engine
     - ``u_correlate.kernel_point[0].index[4]_reg/D``
     - -31.1
     - 11
   * - kpc_engine
     - ``u_regfile.table_row[14].word_gate.gate_cell_copy1/ENA``
     - -30.5
     - 3
   * - kpc_engine
     - ``u_correlate.kernel_point[0].index[2]_reg/D``
     - -30.1
     - 7
   * - kpc_engine
     - ``u_regfile.kernel_point[7].xy_gate.gate_cell_copy1/ENA``
     - -27.1
     - 3
   * - kpc_engine
     - ``u_reduce.column_adder[1].sum[22]_reg/D``
     - -25.0
     - 13
   * - kpc_engine
     - ``u_reduce.column_adder[1].sum[17]_reg/D``
     - -24.8
     - 12
   * - kpc_engine
     - ``u_correlate.kernel_point[1].coordinate_axis[0].value[13]_reg/D``
     - -23.3
     - 3

Tile
----

The recovery lowers the tile's standard cell leakage at TT from 16.96 to
14.16 uW and its setup slack at SS from 33.5 to 10.5 ps, and leaves hold at FF
unchanged. The SLVT cells, 2.4% of the cells after recovery, still carry
10.66 uW, three quarters of the leakage.

None of the 1,084 cells left on LVT and SLVT lies on a path at or below the
margin. Of these, 154 are refused by their own or their drivers' paths, and
473 pass alone but are given back with paths that the swaps break together.
The other 457 (177 LVT and 280 SLVT) stay on RVT in a further pass, which
ends at 10.2 ps. The recovery tries cells one at a time only among those with
150 ps of slack or less. The cells that it swaps in one step and then gives
back are not tried again, so a second pass over the cells left would lower
the leakage further.

Top
---

At the top the recovery lowers the standard cell leakage at TT from 38.51 to
29.94 uW, next to 2,191.3 uW in the SRAM macros. The routed database already
misses setup by 34.2 ps at SS, and the recovery takes that slack as its limit
in place of the 10 ps margin. The worst slack stays at -34.2 ps, but other
paths may fall to it, and the total negative slack at SS grows from -142.6 to
-794.1 ps. The endpoints below 25 ps of slack number 36 before recovery and
148 after.

Of the 3,047 cells left on LVT and SLVT, 1,499 drive clock nets (1,497 of
them LVT cells of the clock tree), and 490 lie on paths at or below the margin.
Another 532 are refused by their own or their drivers' paths, and a further
pass would keep the remaining 526 on RVT with the worst slack still at
-34.2 ps.
