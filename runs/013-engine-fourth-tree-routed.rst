Top: the fourth tree routed, where detailed routing spends its time, and far clock sinks
========================================================================================

The fourth tree of the top (the tree stage of 8e16bde: an enable gate per clock
gate copy except for port enables, slew repair after copying, early gated
branches and port registers padded, hold repaired to 12 ps, a second hold
round on global-route wires) was carried from its repaired global route
(the second trial of runs 012, 07_global.odb) through detailed routing with
``ROUTE_FROM=07_global`` (3e9ccb8), which opens that database and runs only
the detailed route, its checks and extraction. The synthesis is the one in
build/ (the same netlist, by checksum, as the trial's).

Detailed route
--------------

The route ran on 14 threads from 11:05. Beside it ran, on four threads each,
the tile trial below (first pass), a tree-stage trial (third pass) and a global
route trial (third pass on), so its passes are not comparable to the minute
with runs 011.

.. list-table::
   :header-rows: 1

   * - pass
     - this run: markers after it, wall time, CPU time
     - runs 011 (third route)
     - runs 012 (fourth route)
   * - 0
     - 11,460, 69 min, 11.0 h
     - 9,696, 41 min
     - 11,219, 62 min
   * - 1
     - 1,906, 85 min, 15.9 h
     - 1,343, 67 min
     - stopped at 80%
   * - 2
     - 1,387, 56 min, 8.6 h
     - 738, 41 min
     -
   * - 3
     - 54, 42 min, 6.1 h
     - 5, 24 min
     -
   * - 4
     - 0, 61 min, 1.2 h
     - 0
     -

Detailed routing took 5 h 13 min (42.7 CPU hours, 28.9 GB peak), the route
stage 5 h 18 min. In the fifth pass the router worked on one thread for most
of its hour, on a region whose last markers it took long to clear. Wire:
533,298 um, 381,115 vias.

The stage ended with a Tcl error after its last command (``invalid command name
"hreads]}"``): route.tcl was edited while the run went on, and OpenROAD reads
its script in blocks, so after the last command of the original it read a
fragment of the new file. Every command of the stage had run, and its database,
netlist and SPEF were written before. Trials now run from a snapshot of the
repository.

The markers of the first pass were as many as in runs 012 (11,219), although
the tree stage now leaves 4,945 hold buffers instead of 9,909 and the stage
holds 37,299 cells instead of 40,247: the buffers packed beside the scan
flip-flops are not where the router loses its passes.

The first pass's markers by layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    129      0    139      0     27      0      7      0
   EOL                  0    483      0    121      0     65      0     17      0      2      0      0
   Metal Spacing       47    345      0   1053      0    338      0     92      0     22      0      0
   Recheck              6   1581      0   1202      0    319      0    106      0     57      0      4
   Short                0   1027     27    283      5    198     14     67     22     75      8      9
   eolKeepOut           0   2697      0    472      0    324      0     63      0      6      0      0

Where the time goes
-------------------

The router cuts the die into regions of 7 by 7 global-route cells of 0.57 um
and works each in every pass. The top's grid is 933 by 470 cells (438,510),
the tile's 203 by 103 (20,909): 21 times as many regions. The first pass took
11.0 CPU hours on the top and 0.97 on the tile, 11 times as much, and the top
has 5.4 times the tile's wire (533 mm against 99 mm). The top's
standard cells fill 4.3% of its core; the rest is tiles, SRAMs and the empty
channels between them, which the router visits in every pass. The cost of a
pass therefore follows the die's area and its wire rather than its markers,
and later passes, which rework every region that still holds a marker, take
as long as the first while markers lie all over the spine and channels.

The tile was routed again from its tree stage with the global-route capacity
of the lower layers reserved more heavily (M2 0.6, M3 0.45, M4 0.25, M5 0.2,
M6 and M7 0.15, against 0.25 on every layer), to see whether fewer wires on
M2 and M3 shorten detailed routing, on four threads:

.. list-table::
   :header-rows: 1

   * - tile route
     - markers by pass
     - router CPU time
     - 07_route setup SS / hold FF
     - wire
   * - 0.25 on every layer (runs 005, six threads)
     - 6,326, 1,089, 921, 50, 0
     - 3 h 20 min
     - +33.5 / +6.8 ps
     - 99,421 um
   * - lower layers reserved (four threads)
     - 4,758, 719, 579, 42, 0
     - 3 h 09 min
     - +38.6 / +7.2 ps
     - 98,690 um

Global routing moved demand from M2 (57,302 to 39,370) to M4 and M5 (16,143
to 33,179 and 5,994 to 18,889) without overflow, and the router's first pass
left a quarter fewer markers, but the passes were as many and the CPU time
fell by 6%. The setting (route_layer_adjustment) is available to a level and
left unset in both.

From this run on, the route writes each pass's markers beside
reports/07_route_drc.rpt (07_route_drc.rpt-N.rpt), and scripts/drc_map.py places them against the
floorplan (macro edges, standard-cell area, densest 20 um squares). This run
was started before that change, so its passes are counted by layer only.

The tile was rebuilt from RTL to its views by ``make kpc_tile-abstract`` in a
clean clone of 4e3871e (58 min), with the per-pass reports: placement and tree
databases, final DEF, netlist, LEF and the three Liberty views are identical
to the signed-off ones; the routed and final databases differ only by the
router's marker reports of each pass, which the database now keeps (1,089, 921,
50 and 0 markers after passes 1 to 4). scripts/drc_map.py read the first of
them: all 1,089 markers in the standard-cell area, 534 of them M2 end-of-line
keep-out, densest along the tile's south edge (x 0 to 60 um, y 0 to 40 um,
103 to 189 markers in each of the five densest 20 um squares).

Clock pins before detailed routing
----------------------------------

``make clock-pin-slew`` (scripts/clock_pin_slew.tcl) reads a stage at TT, with
global-route wires before detailed routing. On the fourth tree's 07_global,
three of 6,408 register, clock gate and macro clock pins were over 60 ps:

.. code-block:: text

     130.7 ps  wgt_ready_reg/CLK
      94.0 ps  u_reset_sync.s1_reg/CLK
      76.6 ps  u_regfile.held_gate.gate_cell_copy6/CLK
      52.4 ps  u_feed0.tile_rst_n_reg/CLK
   [INFO FLW-0141] 07_global at TT on global-route wires: 6408 clock pins, worst 130.7 ps, 3 over 60 ps

Each of the three hangs on a leaf net whose driver is far away: wgt_ready_reg,
moved beside its pin on the south edge at (263.0, 4.1), on a BUFx12 at
(274.4, 123.9), 131 um away; u_regfile.held_gate.gate_cell_copy6 110 um and
u_reset_sync.s1_reg 96 um from theirs. They were the only sinks more than 90
um from their driver; the next ones, 44 to 58 um away, had 43 to 49 ps. The
tree builder's clusters took each into a group far from it.

The tree stage now gives a sink more than 70 um from its leaf net's driver a
BUFx4 leaf buffer of its own beside it (FLW-0143). A trial of the tree stage
from the same placement (fifth tree) gave exactly these three sinks a buffer:

.. list-table::
   :header-rows: 1

   * - stage
     - fourth tree (runs 012, second trial)
     - fifth tree (trial, four threads)
   * - leaf buffers for far sinks
     - none
     - 3 (FLW-0143)
   * - ``wgt_*`` port registers at SS
     - 556.0 to 592.5 ps, mean 585.4
     - 562.3 to 623.2 ps, mean 585.5 (``wgt_ready_reg`` 37.7 ps late, inside the sign-off window of 46.9)
   * - 06_cts setup SS / hold FF
     - -3.4 / -4.3 ps
     - -6.5 / -8.0 ps
   * - hold buffers after the tree
     - 4,945
     - 4,947
   * - 07_hold setup SS / hold FF
     - +0.7 / -1.5 ps
     - -3.8 ps (TNS -8.0) / -3.7 ps
   * - cells into detailed routing
     - 37,299
     - 37,375
   * - clock pins over 60 ps at TT, 07_global
     - 3 of 6,408, worst 130.7 ps
     - 0 of 6,408, worst 52.5 ps

The global-route stage of the trial (``ROUTE_TO=07_global``) took 61 min on
four threads. With it, every register, clock gate and macro clock pin is under
60 ps at TT before detailed routing; the tree
stage of the fourth tree, routed here, does not have it, so this run's final
database keeps those three pins for the ECO.

Final stage
-----------

The final stage ran from a snapshot of 4e3871e (460 s):

.. code-block:: text

   [INFO FLW-0080] 07_route_extracted SS: WNS -3.3 ps, TNS -4.1 ps, worst hold 7.9 ps
   [INFO FLW-0080] 07_route_extracted TT: WNS 84.9 ps, TNS 0.0 ps, worst hold 10.1 ps
   [INFO FLW-0080] 07_route_extracted FF: WNS 125.8 ps, TNS 0.0 ps, worst hold 1.5 ps
   [INFO FLW-0083] Vt recovery: 3706 of 5196 LVT and SLVT cells with slack swapped to RVT, setup slack -3.3 ps
   [INFO FLW-0080] 08_final SS: WNS -3.3 ps, TNS -13.8 ps, worst hold 7.9 ps
   [INFO FLW-0080] 08_final TT: WNS 84.9 ps, TNS 0.0 ps, worst hold 10.2 ps
   [INFO FLW-0080] 08_final FF: WNS 125.8 ps, TNS 0.0 ps, worst hold 2.2 ps
   [INFO FLW-0081] 08_final: 37299 standard cells (RVT 88.9%, LVT 8.2%, SLVT 2.9%), 5976.2 um2 with taps, 4.3% of the core

Against the third route (runs 011: -34.2 ps at SS, -17.7 ps hold at FF) the
flow's own figures moved to -3.3 ps and +2.2 ps. The two setup misses are the
enables of ``u_regfile.table_row[0]`` and ``[1]`` word gates' seventh copy
(-3.3 and -0.8 ps). On extracted wires 133 pins are over the slew limit at
some corner, the worst 430.6 ps at SS on the A1 inputs of the enable gates of
``u_regfile.table_row[14].word_gate``, which one net feeds for all eight
copies; the tree stage repaired slew on estimated wires only. Those, the three
far clock pins and hold are left to the ECO stage, whose repair runs on this
database.

Sign-off's timing groups on the final database
-----------------------------------------------

The final database is not the top's signed-off stage (09_eco is), so it was
judged only by ``signoff run --only slack,clocks,electrical`` (33 min on six
cores), from a scratch checkout of 4e3871e whose ``files`` entries pointed at
it:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1435 s
           fail slew/func/SS: 185 pins over; worst u_regfile.table_row[14].word_gate.gate_cell_enable6/A1 0.4309 ns (at most 0.32)
           fail slew/func/TT: 33 pins over; worst _36401_/C 0.3373 ns (at most 0.32)
           fail slew/func/FF: 49 pins over; worst u_regfile.kernel_point[12].xy_gate.gate_cell_enable1/B 0.3477 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 1436 s
           fail setup/func/SS: -0.010863 ns (at least 0), wgt_valid to u_regfile.write_dropped_reg/D; 10 of 15606 endpoints miss, by 0.029 ns in all
   OPEN  clocks       14 of 16 items passed, 1994 s
           fail slew/func/TT: 83.721 ps (at most 60), u_reset_sync.s1_reg/CLK; 2 of 5597 pins over
   figures: period_ns=0.9375 setup_slack_ns=-0.010863 hold_slack_ns=0.002221

Against the third route's whole run: hold at FF passes (+2.2 ps, was -17.7),
port-register skew passes at every corner (was 52.7 ps against 46.9), clock
slew at TT fails on 2 pins (was 15), the two far sinks that the ECO splits;
setup at SS misses by 10.9 ps on 10 endpoints (was -34.2 ps on 54), on the
``wgt_valid`` input into the register file; and signal slew is worse (185
pins at SS, was 55), mostly on the shared inputs of the copied enable gates.
The shift mode gives the same slew figures.

ECO repair
----------

The ECO stage's repair on this final database, on its extracted wires (from
the same snapshot), before its detailed route:

.. code-block:: text

   [INFO FLW-0130] u_reset_sync.s1_reg/CLK: 83.7 ps at TT on clknet_4_7__leaf_clk_regs, driven by clkbuf_4_7__f_clk_regs (BUFx12_ASAP7_75t_L)
   [INFO FLW-0130] wgt_ready_reg/CLK: 67.3 ps at TT on clknet_4_14__leaf_clk_regs, driven by clkbuf_4_14__f_clk_regs (BUFx12_ASAP7_75t_L)
   [INFO FLW-0132] 1 clock pins of clknet_4_7__leaf_clk_regs moved to eco_clock_buffer_0 (BUFx12f_ASAP7_75t_L)
   [INFO FLW-0132] 1 clock pins of clknet_4_14__leaf_clk_regs moved to eco_clock_buffer_1 (BUFx12f_ASAP7_75t_L)
   [INFO RSZ-0038] Inserted 36 buffers in 36 nets.
   [INFO RSZ-0032] Inserted 23 hold buffers.
   [INFO FLW-0080] 09_eco_repair SS: WNS 5.4 ps, TNS 0.0 ps, worst hold 7.9 ps
   [INFO FLW-0080] 09_eco_repair TT: WNS 98.7 ps, TNS 0.0 ps, worst hold 10.2 ps
   [INFO FLW-0080] 09_eco_repair FF: WNS 134.7 ps, TNS 0.0 ps, worst hold 5.1 ps
   [INFO FLW-0096] ECO: 71 cells new, moved or resized, 36 swapped to a Vt twin in place, 133 nets to route again

The new nets are timed on estimated wires here. The repaired database
(09_eco_global.odb) is kept. The ECO's detailed route reworked the whole die
as before: it was stopped in its first pass, at 40% with 2,093 markers after
21 minutes, so that this session lands between runs.

Not run
-------

The ECO's detailed route and a whole sign-off run of this tree. The ECO starts
again from its repaired database with ``ECO_FROM=09_eco_global`` and routes the
nets it left without wires. The
misses of runs 011 stand in signoff/pending until a whole run of this tree
replaces them.

Next
----

- Finish the ECO of this tree and run the top's whole sign-off on it.
- Route the fifth tree (far sinks buffered; every clock pin under 60 ps at TT
  before detailed routing), with slew repaired on global-route wires as well,
  so that the ECO has only hold left, and
  read each pass's markers with scripts/drc_map.py to find the regions that
  hold the router's late passes.
- Since a detailed route costs three to four hours whatever its markers, the
  six-hour ``make signoff`` needs either a shorter route (fewer regions: the
  die is fixed, so fewer passes) or an ECO that the route stage makes
  unnecessary by leaving enough hold and slew margin on global-route wires.
