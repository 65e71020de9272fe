Top: second route with registers kept apart, feed points under the bump pads
============================================================================

The top was rebuilt from its placement of runs 009 (5,597 flip-flops, each
chain entering its tile first) through the tree, route and final stages, and
judged by a whole sign-off run. The routed ECO stage of runs 009 is no longer
on the signed-off path: its detailed route works on the whole die and took
longer a pass than the route itself, so ``make signoff`` and
signoff/kpc_engine.toml follow ``08_final`` again.

Hold margin
-----------

In runs 008 hold at FF fell by about 20 ps between the repair after global
routing and the extracted route (``wgt_data[97]``: +6.2 ps in the repair's
report, -14.1 ps routed). A first attempt repaired hold to 30 ps on the
global-route wires. 6,400 endpoints fell short, and the repair placed about
20 buffers a minute, because every changed net is routed again globally, so
it was stopped. A second attempt at 20 ps found 3,213 endpoints and was as
slow. The margin is now taken in the tree stage, where repair times on
placement wires (25 ps, 5,088 hold buffers in the tree stage's 13 minutes),
and the repair after global routing keeps 15 ps:

.. code-block:: text

   [INFO FLW-0080] 06_cts SS: WNS -6.2 ps, TNS -17.5 ps, worst hold 32.3 ps
   [INFO FLW-0080] 06_cts FF: WNS 82.6 ps, TNS 0.0 ps, worst hold -0.4 ps
   [INFO FLW-0080] 07_global SS: WNS -91.6 ps, TNS -1853.7 ps, worst hold 30.8 ps
   [INFO FLW-0080] 07_global FF: WNS 113.2 ps, TNS 0.0 ps, worst hold -5.4 ps
   [INFO RSZ-0032] Inserted 75 hold buffers.
   [INFO FLW-0080] 07_repair SS: WNS -26.3 ps, TNS -344.1 ps, worst hold 36.5 ps
   [INFO FLW-0080] 07_repair FF: WNS 100.5 ps, TNS 0.0 ps, worst hold -15.7 ps

The three inputs ``nbr_data`` into ``feature_write_data[5, 34, 119]`` keep
-0.4 ps in the tree stage: the 610 ps input budget leaves no setup for a hold
buffer there. After the repair on global-route wires, which reported +10.9 ps,
the worst hold is -15.7 ps on a scan input between two branches of the
register file's gated clocks (``kernel_points[4]`` into
``kernel_points[52]/SI``). Timed on placement wires, the same path has
+30.0 ps, so the estimate of the gated branches' clock wires moved by 45 ps
between the two.

Setup
-----

Setup repair after global routing stopped at -26.3 ps (54 endpoints), where
runs 008 reached +1.1 ps. The worst paths start at the coordinate memory and
end in ``u_correlate.kernel_point[1].coordinate_axis[1]``, the subtract after
the read. On placement wires the memory's read clock arrives at 590.9 ps and
the capturing register's at 512.4 ps: the memory is clocked 79 ps after the
registers it feeds. Its pin buffer ``sram_clock_1`` was fed from
``clknet_leaf_6_clk``, which the SRAM clock script expected to give 553.9 ps,
but its 50 um wire made the buffer 78.7 ps slow at SS. The script counts
40 ps a buffer and 0.2 ps/um, and it pads a pin that is early but does not
move one that is late.

Route and final stage
---------------------

Detailed routing converged to 0 markers in 2 h 53 min on 14 threads
(25.8 GB peak): 9,704 markers after the first pass (45 min), then 1,408
(64 min), 752 (37 min), 7 (26 min) and 0. Setup came out 17 ps better than
at global route, hold 2 ps worse:

.. code-block:: text

   [INFO FLW-0080] 07_route SS: WNS -8.7 ps, TNS -28.3 ps, worst hold 21.5 ps
   [INFO FLW-0080] 07_route FF: WNS 99.3 ps, TNS 0.0 ps, worst hold -18.0 ps
   [INFO FLW-0083] Vt recovery: 3744 of 5368 LVT and SLVT cells with slack swapped to RVT, setup slack -8.8 ps
   [INFO FLW-0080] 08_final SS: WNS -8.8 ps, TNS -66.8 ps, worst hold 21.5 ps
   [INFO FLW-0080] 08_final FF: WNS 99.3 ps, TNS 0.0 ps, worst hold -18.1 ps
   [INFO FLW-0081] 08_final: 39138 standard cells (RVT 91.6%, LVT 5.0%, SLVT 3.4%), 5843.8 um2 with taps, 4.2% of the core

The hold misses are all scan inputs between the register file's gated
branches (``kernel_points[52]``, ``table_entries[216, 465, 313]``), which
the flow times with ``scan_en`` free. The setup misses are the coordinate
subtract above and ``u_sequencer.points_issued[15:14]`` (-4.8 ps).

Own checks on ``08_final``: utilization 53.5% (PASS), Vt mix 91.6% RVT and
3.4% SLVT with 31.2 uW of cell leakage at TT (PASS), scan shift through 9 of
9 chains and 32,005 flip-flops (PASS).

Clock of u_weight6
------------------

The whole sign-off run found ``u_weight6.memory/clk`` different from the
synthesized netlist and the RTL, and every gate-level run of the final
netlist wrong from the first result beat. The SRAM clock script had hung
that pin's buffer on ``clknet_0_u_stream_in.tap3_clk``, a net below the
stream input's clock gate:

.. code-block:: text

   [INFO FLW-0119] u_weight6.memory/clk: fed from clknet_0_u_stream_in.tap3_clk, 500.0 ps at 44 um, with 0 pads, clock at 541.4 ps, due at 553.9 ps

The script took any tree net whose name ends in the clock port's name, and
the gated net's name ends in ``tap3_clk``. It now takes only the builder's
nets of the ungated tree (``clknet_leaf_N_clk``, ``clknet_L_I_J_clk`` and
their ``_regs`` forms). The layout of this run keeps the fault, and the tree,
route and final stages must be run again.

Clock slew at the reset synchronizer
------------------------------------

The tree stage now gives a register or clock gate that the builder hangs on a
net above its leaves a leaf buffer of its own (FLW-0121). On the tree of this
run no sink sat on such a net (``FLW-0122 0 leaf buffers``), so
``u_reset_sync.s1_reg`` hangs from a leaf net.

IR drop feed points
-------------------

A supply bump contacts its rail's M9 straps over the width of its landing
pad, not at one point. The integration notes now take a pad of 15 um, and
``make bump-feeds`` puts a feed point every 1.5 um along each strap of the
rail under a pad (828 points for 72 ``VDD`` bumps, 744 for 66 ``VSS``
bumps). ``signoff run --only ir`` on the final database of runs 008:

.. list-table::
   :header-rows: 1

   * - rail
     - one point a bump (runs 009)
     - points under the 15 um pad
   * - VDD
     - 3.11% (21.8 mV)
     - 2.01% (14.1 mV)
   * - VSS
     - 2.51% (17.6 mV)
     - 1.60% (11.2 mV)

The worst place on both rails is now the input buffers of the weight port at
the south edge, in the 10 um channel between ``u_tile3`` and ``u_tile5``.
That channel is fed through one M7 strap per rail. The memories still draw
the kit's 6.5 mW and 4.3 mW each in the analysis.

Flat timing
-----------

The top's port budgets count from the mean clock arrival at the top's own
registers, since each tile is a block there. In the flat run the tiles'
registers joined that mean, which moved it from 464.6 to 580.9 ps at SS and
every input budget with it. scripts/flat_timing.tcl now reads the SDC so that
the mean counts only the top's registers. On the sign-off data of runs 008
the flat func SS run then gives setup +0.8 ps, as the top's own run did, and
hold -9.8 ps at SS.

Whole sign-off run
------------------

``signoff run signoff/kpc_engine.toml -j 14 --record`` on ``08_final`` took
96 minutes and ended in SIGNOFF FAIL, with 17 checks passed:

.. code-block:: text

   FAIL  structure    6 of 7 items passed   (only the stale pending row)
   OPEN  equiv        5 of 6 items passed   (u_weight6.memory/clk)
   OPEN  gatesim      12 of 24 items passed (every final-netlist run)
   FAIL  crossings    5 of 6 items passed   (only the stale pending row)
   OPEN  rtl          4 of 6 items passed   (u_weight6.memory/clk; 6 registers undecided)
   OPEN  electrical   9 of 13 items passed  (47 pins over 320 ps at SS)
   OPEN  slack        32 of 36 items passed (setup -8.8 ps SS, hold -18.1 ps FF)
   FAIL  drc          3 of 4 items passed   (one M3.S.6 marker)
   OPEN  clocks       13 of 16 items passed (clock slew 94.7 ps at TT, port skew 47.1 ps)
   ERROR power        0 of 1 items passed   (the workload fails on the final netlist)
   OPEN  ir           0 of 1 items passed   (no power)
   FAIL  routing      5 of 6 items passed   (one M3 corner-spacing marker)
   FAIL  record       0 of 1 items passed   (only the stale pending row)
   SIGNOFF FAIL kpc_engine (not signed off): 17 passed

The structure and crossing faults of runs 008 are gone: the stale rows for
them, and for the record, are removed from signoff/pending. The clock-slew
miss has moved from the reset synchronizer to 13 pins in the register file's
gated branches. Each remaining miss is in signoff/pending with its figure.

Not run on this route: flat timing (it needs the tile's and the top's
sign-off parasitics together, and the top's final netlist is known to be
wrong), the IR drop with the new feed points, and the routed ECO stage.
After the fix of the SRAM clock script the tree stage was rerun
(``u_weight6.memory/clk`` now fed from ``clknet_leaf_79_clk``, 593.5 ps at
SS against 553.9 due); the route and final stages were not.
