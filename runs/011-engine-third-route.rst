Top: third route, with every SRAM clock pin on the ungated tree
===============================================================

The top's tree stage was rerun with the fixed SRAM clock script (d23c86c), so
that ``u_weight6.memory/clk`` hangs on ``clknet_leaf_79_clk`` of the register
tree. The route and final stages followed from that tree with the flow of
acd5297, and a whole sign-off run judged the result. The tree stage of this
run is the one recorded at the end of runs 010:

.. code-block:: text

   [INFO FLW-0080] 06_cts SS: WNS -6.2 ps, TNS -17.5 ps, worst hold 32.3 ps
   [INFO FLW-0080] 06_cts FF: WNS 82.6 ps, TNS 0.0 ps, worst hold -0.4 ps

Route
-----

.. code-block:: text

   [INFO FLW-0080] 07_global SS: WNS -156.7 ps, TNS -4465.2 ps, worst hold 26.9 ps
   [INFO FLW-0080] 07_global FF: WNS 113.2 ps, TNS 0.0 ps, worst hold -10.9 ps
   [INFO RSZ-0032] Inserted 129 hold buffers.
   [INFO FLW-0080] 07_repair SS: WNS -33.7 ps, TNS -264.4 ps, worst hold 25.8 ps
   [INFO FLW-0080] 07_repair FF: WNS 100.4 ps, TNS 0.0 ps, worst hold -25.4 ps

Setup repair after global routing stopped at -18.6 ps in its own report, and
hold repair at +10.9 ps; after legalization and the incremental global route
the stage read -33.7 ps and -25.4 ps. The repair places its buffers on
estimated wires, and their routes came out longer. A second hold round after
the incremental route would take that back, but flow/common/route.tcl also
routes the tile, whose sign-off it would open again, so it is not made.

Detailed routing converged to 0 markers in 2 h 55 min on 14 threads
(25.4 GB peak): 9,696 markers after the first pass (41 min), then 1,343
(67 min), 738 (41 min), 5 (24 min) and 0. Setup did not improve from global
to detailed route this time:

.. code-block:: text

   [INFO FLW-0080] 07_route SS: WNS -34.2 ps, TNS -142.6 ps, worst hold 11.3 ps
   [INFO FLW-0080] 07_route FF: WNS 106.6 ps, TNS 0.0 ps, worst hold -17.7 ps
   [INFO FLW-0083] Vt recovery: 3972 of 5486 LVT and SLVT cells with slack swapped to RVT, setup slack -34.2 ps
   [INFO FLW-0080] 08_final SS: WNS -34.2 ps, TNS -795.1 ps, worst hold 11.4 ps
   [INFO FLW-0080] 08_final TT: WNS 47.6 ps, TNS 0.0 ps, worst hold -2.0 ps
   [INFO FLW-0080] 08_final FF: WNS 90.3 ps, TNS 0.0 ps, worst hold -17.7 ps
   [INFO FLW-0081] 08_final: 39517 standard cells (RVT 92.3%, LVT 4.7%, SLVT 3.0%), 5873.9 um2 with taps, 4.2% of the core

The worst setup paths at SS (from reports/08_final_timing.txt):

- ``logic_rst_n_reg`` into the enable of the register file's clock gate
  copies (``u_regfile.kernel_point[4].xy_gate.gate_cell_copy1/ENA``,
  -34.2 ps). The reset term of the gate enables fans out through three
  buffers to an AO21x1 that drives the gate and its copies with 339 ps of
  slew, and the gate is clocked at its leaf, 158 ps before the registers.
- ``u_correlate.kernel_point[0..1].first_row`` into ``index`` (-32.2 ps):
  the capturing register's clock arrives 70 ps before the launching one's.
- ``nbr_ready`` (output, -29.1 ps) and ``u_reduce.column_adder[1].sum``
  (-25.0 ps).

Hold at FF misses on four endpoints: ``table_entries[249]_reg/SI``
(-17.7 ps), ``point_written_reg/D`` (-10.7 ps), ``kernel_points[438]_reg/SI``
(-3.4 ps) and ``u_feed0.weight_write_data[98]_reg/D`` (-1.7 ps).

Own checks on ``08_final``: utilization 53.5% (PASS), Vt mix 92.3% RVT and
3.0% SLVT with 28.6 uW of cell leakage at TT (PASS), scan shift through 9 of
9 chains and 32,005 flip-flops (PASS).

Tree stage for the next route
-----------------------------

Two faults of the tree stage show in this route and the last. A clock gate's
copies were grouped by count alone, so a group of 16 could hold a register
16 um from the rest (``table_entries[468]``, 94.7 ps of clock slew at TT in
runs 010) or a group of 4 one 100 um away (``feature_write_data[375]``,
89.9 ps). On this run's tree, timed on placement wires at TT, ten pins of
``feature_write_data`` read 112 to 120 ps. And each SRAM pin's buffer stood
beside the SRAM, so its long wire loaded the tree net that fed it: the pins
came out up to 40 ps after the time they were picked for.

dd4e696 splits a gate's registers also by spread (at most 15 um each way),
feeds each SRAM pin through a BUFx8 at its tree net and the BUFx12f beside
the SRAM, lets a tree net feed two pins at most, and picks a net again for a
pin that comes out more than 8 ps late. Trials of the tree stage from this
run's placement (logs in a scratch folder, not routed):

.. list-table::
   :header-rows: 1

   * - tree stage
     - setup SS (ps)
     - hold FF (ps)
     - SRAM pins at SS (ps)
     - register arrivals at SS (ps)
     - clock pins over 60 ps at TT
   * - this run (acd5297)
     - -6.2
     - -0.4
     - 543 to 593, due 553.9
     - 528 to 668
     - 11, up to 120.5
   * - gates split by spread, one buffer at the tree net
     - -3.7
     - -10.8
     - 531 to 560, due 546.8
     - 530 to 627
     - 6 (5 SRAM pins, up to 105.1)
   * - dd4e696
     - +15.7
     - -8.7
     - 535 to 558, due 547.8
     - 530 to 621
     - 1 (``column_agg_weight[19]``, 60.4)

The gates get 681 copies where they had 286. The one pin left over 60 ps
hangs on a leaf net that the tree builder stretched 123 um along one row;
routed, the same pin read under 60 ps in runs 010.

Whole sign-off run
------------------

``signoff run signoff/kpc_engine.toml -j 14 --record`` on ``08_final`` took
100 minutes and ended in SIGNOFF FAIL, with 19 checks passed:

.. code-block:: text

   FAIL  equiv        6 of 7 items passed   (only the stale pending row)
   FAIL  rtl          6 of 7 items passed   (only the stale pending row)
   FAIL  gatesim      24 of 25 items passed (only the stale pending row)
   PASS  lvs          7 of 7 items passed
   OPEN  electrical   7 of 13 items passed  (55 pins over 320 ps at SS, 7 at TT, 6 at FF)
   OPEN  slack        30 of 36 items passed (setup -34.2 ps SS, output setup -24.4 ps, hold -17.7 ps FF, -2.0 ps TT)
   FAIL  drc          3 of 4 items passed   (only the stale pending row)
   OPEN  clocks       13 of 16 items passed (clock slew 101.6 ps at TT, port skew 52.7 ps at SS)
   FAIL  power        4 of 5 items passed   (only the stale pending row; 186.6 mW at TT)
   FAIL  ir           2 of 3 items passed   (only the stale pending row; VDD 2.198%, VSS 1.841%)
   FAIL  routing      6 of 7 items passed   (only the stale pending row)
   SIGNOFF FAIL kpc_engine (not signed off): 19 passed; failed: gatesim, equiv, rtl, routing, power, ir, drc; open: slack, clocks, electrical

With every SRAM clock pin on the ungated tree, the proofs against synthesis
and the RTL, all 24 gate-level runs, DRC on the windows the deck ran, routing
and LVS pass. Power (186.6 mW on the workload at TT) and IR drop now run: VDD
drops 2.198% (15.4 mV at ``output11919``, south edge at x = 263.2 um) against
2.2%, VSS 1.841%, with feed points under 15 um bump pads. The VDD margin is
0.002 points. The memories still draw the kit's power in that analysis
(6.5 mW and 4.3 mW each against the requirements' 0.6 and 1.2 mW), so the
figure is an estimate. The groups that read FAIL do so only on pending rows
that no longer fail; those rows are removed from signoff/pending, and the
next whole run reads them as passed. The real misses (slack, clocks,
electrical) are in signoff/pending with their figures.

The worst clock-slew pin, ``table_entries[249]_reg/CLK`` (101.6 ps at TT),
is also the capture end of the worst hold miss: its clock comes late over a
long branch from its gate copy, which is what dd4e696 removes.
