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

The tables below were written by ``make vt-leakage`` in runs 020 from the
tile's databases (``07_route`` before recovery, ``08_final``, its signed-off
stage, after it), which are those of its rebuild in runs 014 byte for byte,
and from the top that the present flow built from RTL in runs 020
(``07_route`` before, ``09_eco``, its signed-off stage, after). The top's
after state therefore includes the ECO stage's 59 Vt twins (24 clock buffers
for hold and 35 data cells for setup), which the final stage's log does not
see.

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
     - 26,717 (93.3%)
     - 1,034 (3.6%)
     - 894 (3.1%)
     - 28,645
   * - kpc_tile
     - after
     - 27,552 (96.2%)
     - 404 (1.4%)
     - 689 (2.4%)
     - 28,645
   * - kpc_engine
     - before
     - 29,568 (78.2%)
     - 6,870 (18.2%)
     - 1,393 (3.7%)
     - 37,831
   * - kpc_engine
     - after
     - 33,659 (89.0%)
     - 3,138 (8.3%)
     - 1,034 (2.7%)
     - 37,831
   * - whole engine
     - before
     - 243,304 (91.1%)
     - 15,142 (5.7%)
     - 8,545 (3.2%)
     - 266,991
   * - whole engine
     - after
     - 254,075 (95.2%)
     - 6,370 (2.4%)
     - 6,546 (2.5%)
     - 266,991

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
     - 29.9
     - 0.0
     - 5.9
   * - kpc_tile
     - after
     - 3.05
     - 0.46
     - 10.63
     - 14.14
     - none
     - 11.2
     - 0.0
     - 5.9
   * - kpc_engine
     - before
     - 3.89
     - 16.97
     - 18.91
     - 39.76
     - 2191.30 (17)
     - 0.1
     - 0.0
     - -6.5
   * - kpc_engine
     - after
     - 4.35
     - 12.78
     - 15.05
     - 32.19
     - 2191.30 (17)
     - 3.4
     - 0.0
     - 2.1
   * - whole engine
     - before
     - 27.62
     - 25.56
     - 122.29
     - 175.47
     - 2191.30 (17)
     - 0.1
     - 0.0
     - -6.5
   * - whole engine
     - after
     - 28.78
     - 16.43
     - 100.07
     - 145.27
     - 2191.30 (17)
     - 3.4
     - 0.0
     - 2.1

.. list-table:: Vt recovery in the final stage's log
   :header-rows: 1

   * - level
     - cells swapped to RVT
     - setup slack at the end (ps)
     - leakage at TT with SRAM macros (uW)
   * - kpc_tile
     - 835 of 1,928
     - 11.1
     - 16.90 to 14.08
   * - kpc_engine
     - 4,116 of 5,589
     - 0.1
     - 2230.46 to 2222.55

.. list-table:: LVT / SLVT cells left after recovery, by reason (SS)
   :header-rows: 1

   * - reason
     - kpc_tile
     - kpc_engine
   * - drives a clock net
     - 0 / 0
     - 2,654 / 10
   * - no RVT twin
     - 0 / 0
     - 0 / 0
   * - slack at or below the margin
     - 0 / 0
     - 0 / 0
   * - its RVT twin breaks the margin
     - 31 / 126
     - 83 / 687
   * - given back with a path below the limit
     - 179 / 283
     - 169 / 149
   * - stays on RVT in a further pass
     - 194 / 280
     - 232 / 188
   * - left in total
     - 404 / 689
     - 3,138 / 1,034
   * - setup at SS after a further pass (ps)
     - 10.2
     - 3.4

After recovery 27 endpoints of kpc_tile end below 25.0 ps at SS, and 19 of them have LVT or SLVT data cells on their worst path. After recovery 240 endpoints of kpc_engine end below 25.0 ps at SS, and 126 of them have LVT or SLVT data cells on their worst path.

.. list-table:: Worst endpoints with LVT or SLVT cells after recovery (SS)
   :header-rows: 1

   * - level
     - endpoint
     - slack (ps)
     - LVT and SLVT data cells on the path
   * - kpc_tile
     - ``drain.partial[592]_reg/D``
     - 11.2
     - 3
   * - kpc_tile
     - ``drain.partial[524]_reg/D``
     - 12.3
     - 2
   * - kpc_tile
     - ``drain.partial[240]_reg/D``
     - 12.7
     - 3
   * - kpc_tile
     - ``drain.partial[172]_reg/D``
     - 13.0
     - 2
   * - kpc_tile
     - ``drain.partial[483]_reg/D``
     - 14.2
     - 2
   * - kpc_tile
     - ``drain.partial[461]_reg/D``
     - 14.8
     - 4
   * - kpc_tile
     - ``drain.partial[61]_reg/D``
     - 16.2
     - 1
   * - kpc_tile
     - ``drain.partial[413]_reg/D``
     - 16.3
     - 1
   * - kpc_tile
     - ``matrix.requantized[239]_reg/D``
     - 17.5
     - 3
   * - kpc_tile
     - ``drain.partial[131]_reg/D``
     - 17.6
     - 2
   * - kpc_engine
     - ``push_data[198]_reg/D``
     - 5.1
     - 5
   * - kpc_engine
     - ``u_regfile.kernel_point[0].z_gate.gate_cell_copy5/ENA``
     - 5.9
     - 6
   * - kpc_engine
     - ``u_regfile.kernel_point[4].xy_gate.gate_cell_copy12/ENA``
     - 6.2
     - 7
   * - kpc_engine
     - ``u_regfile.kernel_point[9].z_gate.gate_cell_copy7/ENA``
     - 6.5
     - 6
   * - kpc_engine
     - ``u_regfile.kernel_point[4].z_gate.gate_cell_copy5/ENA``
     - 6.6
     - 6
   * - kpc_engine
     - ``u_correlate.kernel_point[0].first_row[24]_reg/D``
     - 7.7
     - 1
   * - kpc_engine
     - ``u_reduce.column_adder[2].sum[21]_reg/D``
     - 8.0
     - 13
   * - kpc_engine
     - ``u_correlate.kernel_point[0].coordinate_axis[1].value[13]_reg/D``
     - 8.1
     - 17
   * - kpc_engine
     - ``u_regfile.table_row[0].word_gate.gate_cell_copy7/ENA``
     - 8.2
     - 7
   * - kpc_engine
     - ``u_reduce.column_adder[1].sum[20]_reg/D``
     - 8.2
     - 11

Tile
----

The recovery lowers the tile's standard cell leakage at TT from 16.96 to
14.14 uW and its setup slack at SS from 29.9 to 11.2 ps, and leaves hold at FF
unchanged (+5.9 ps). The SLVT cells, 2.4% of the cells after recovery, still
carry 10.63 uW, three quarters of the leakage.

None of the 1,093 cells left on LVT and SLVT lies on a path at or below the
margin. Of these, 157 are refused by their own or their drivers' paths, and
462 pass alone but are given back with paths that the swaps break together.
The other 474 (194 LVT and 280 SLVT) stay on RVT in a further pass, which
ends at 10.2 ps. The recovery tries cells one at a time only among those with
150 ps of slack or less. The cells that it swaps in one step and then gives
back are not tried again, so a second pass over the cells left would lower
the leakage further. The recovery stops on the drain's partial sums
(``drain.partial[592]_reg``, 11.2 ps with 3 LVT or SLVT cells on its path).

Top
---

At the top the recovery lowers the standard cell leakage at TT from 39.76 to
32.19 uW, next to 2,191.3 uW in the SRAM macros. The routed database meets
setup at SS by 0.1 ps, under the 10 ps margin, so the recovery takes that
slack as its limit. The ECO stage's twins then bring setup to +3.4 ps in this
reading (+5.1 ps in the flow's own report, which reads the flow's constraints)
and hold at FF from -6.5 ps on the routed database to +2.1 ps. After recovery
240 endpoints end below 25 ps at SS.

Of the 4,172 cells left on LVT and SLVT, 2,664 drive clock nets (2,654 of
them LVT). Another 770 are refused by their own or their drivers' paths, 318
are given back with paths that the swaps break together, and a further pass
would keep the remaining 420 on RVT with the worst slack still at 3.4 ps. The
recovery stops on the data that the reduction pushes into the result buffer
(``push_data[198]_reg``, 5.1 ps), the register file's clock gate enables
(``u_regfile.kernel_point[0].z_gate.gate_cell_copy5/ENA``, 5.9 ps), the
correlation unit's ``first_row`` registers (7.7 ps) and the reduction's column
sums (``u_reduce.column_adder[2].sum[21]_reg``, 8.0 ps).
