=================
Integration notes
=================

``kpc_engine`` is a hard block of 532.116 x 268.380 um, with its core of
527.796 x 264.060 um set 2.160 um inside the die. It contains eight instances
of the hardened tile ``kpc_tile`` and 17 SRAM macros. The NPU places two
instances of the block, and they share no signal. The ports and registers are
specified in :doc:`interface` and the architecture in :doc:`plan`. Layout
figures are taken from the top's ECO database that the present flow built
from RTL (runs 020), and from the tile's signed-off database (runs 014, which
runs 020 rebuilt byte for byte).

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - die (um)
     - layers
   * - tile
     - ``kpc_tile``
     - 8 in the top
     - 116.154 x 59.130
     - signals and supply on M1 to M6
   * - top
     - ``kpc_engine``
     - 2 in the NPU
     - 532.116 x 268.380
     - signals on M1 to M7, supply grid on M8 and M9

The tiles stand in two rows of four with their pins facing the spine between
the rows, and the SRAM macros stand upright in the spine. The top's M7 straps
cross the tiles and reach their M6 straps. The LEF of the block obstructs
every layer it occupies, so no NPU signal is routed over it, and the block is
supplied only through its M9 pins.

Pins
====

Every signal pin lies on the die edge. The neighbor stream is placed on the
west edge and the results on the east edge, both on M4 between the tile rows.
The weight load is placed on the south edge, and ``clk``, ``rst_n``, the
register port and the scan enable on the north edge, all on M7 around the
central channel. The scan pins of chains 0 to 7 stand on the north edge above
the channel or row end beside their column. The pins have not moved since the
top's pin stage, and the table below is written from the layout database by
``make pin-table``.

.. include:: generated/pins.rst

Supplies
========

The block has one supply ``VDD``, at the kit's 0.7 V nominal, and its ground
``VSS``. The grid runs horizontally on M8 and vertically on M9, and the M9
straps are the supply pins of the LEF.

The NPU is assumed to place supply bumps over the block at a pitch of 45 um
per rail in both directions, with the ``VSS`` array shifted by half a pitch in
x. Each bump must land on a pad at least 15 um across that contacts every M9
strap of its rail passing under it. With the lower left corner of the die at
the origin, the bump centers are the following.

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
     - bumps
     - feed points
   * - ``VDD``
     - 22.5 + 45i, i = 0 to 11
     - 22.5 + 45j, j = 0 to 5
     - 72
     - 828
   * - ``VSS``
     - 45 + 45i, i = 0 to 10
     - 22.5 + 45j, j = 0 to 5
     - 66
     - 744

The IR-drop analysis of the top feeds each rail at the points of its M9 straps
that lie under a pad, one every 1.5 um along the strap (``make bump-feeds``
writes them from the power grid). The straps of a rail repeat every 10.8 um,
so each pad covers one or two of them. A different bump pitch, offset, pad
size or outline moves the feed points, and the analysis must then be run
again. The tile's analysis is fed at the vias by which the top's M7 straps
land on the tile's M6 straps (``make tile-feeds``).

The static drop from the feed points to any cell is held to 3% per rail. The
drops of the two levels add at a tile's cells, so the budget is shared as
0.6% inside the tile and 2.4% in the top grid. Drops in the package and the
bumps are outside this budget.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - measured
     - run
   * - tile
     - 0.6%
     - 0.26%
     - run 005
   * - top
     - 2.4%
     - 1.786% on the worse rail
     - runs 020

In the top's analysis each memory draws the power of its Liberty view plus the
requirements' figure at full rate, 1.2 mW for a 256x128 memory and 0.6 mW for
a 128x64 register file, so the top's drop is pessimistic. The engine draws
189.4 mW on the bench workload at TT, of which each tile counts with the
10.3 mW of its own sign-off run (runs 020).

Clocks and port timing
======================

.. list-table::
   :header-rows: 1

   * - clock
     - ``func`` mode
     - ``shift`` mode
   * - ``clk``
     - 937.5 ps (1066.7 MHz)
     - 10 ns
   * - ``cfg_clk``
     - 10 ns (100 MHz)
     - 10 ns

The two clocks are asynchronous. The only relation that the block needs
between them is the minimum low time of ``cfg_rst_n``, which is counted in
cycles of both clocks (see `Resets`_). ``clk`` may stop and restart between
edges at any time. Register accesses then wait for it, and the minimum of
``cfg_rst_n`` still applies. The register port crosses between them through
two-flop synchronizers, and the constraints bound every path between the
domains to one ``clk`` period. If the NPU derives ``cfg_clk`` from ``clk``, it
still delivers ``cfg_clk`` at its own pin. The constraints allow 28 ps of
setup and 8 ps of hold uncertainty on both clocks.

Insertion delay
---------------

The insertion delay below runs from the clock pin to the clock pins of the
registers, the SRAM macros and the tiles, on the rising edge. It was measured
on the top's ECO database (``09_eco``, runs 020) with its parasitics, and on
the tile's signed-off database (runs 014, rebuilt in runs 020) for the
tile's own tree, with one corner loaded in each session and without the
on-chip variation derate of the constraints (``make clock-latency``). Each
entry gives the minimum, mean and maximum in ps.

.. list-table::
   :header-rows: 1

   * - clock pins
     - count
     - SS
     - TT
     - FF
   * - top registers on ``clk``
     - 5,508
     - 471.6, 546.6, 592.2
     - 350.2, 403.1, 443.1
     - 282.5, 323.7, 360.0
   * - ``fakeram_256x128`` (``clk``)
     - 8
     - 465.6, 509.5, 531.1
     - 350.3, 377.3, 390.5
     - 283.7, 303.9, 312.2
   * - ``fakeregfile_128x64`` (``rclk``, ``wclk``)
     - 18
     - 466.4, 518.9, 536.4
     - 348.4, 383.3, 394.4
     - 283.0, 308.1, 318.4
   * - tile ``clk`` pins
     - 8
     - 315.4, 347.9, 359.6
     - 231.6, 255.6, 265.0
     - 182.9, 204.8, 215.4
   * - inside the tile, from its ``clk`` pin to its registers
     - 3,301
     - 226.8, 258.3, 274.4
     - 158.7, 180.9, 191.3
     - 120.1, 137.0, 144.7
   * - top registers on ``cfg_clk``
     - 89
     - 131.0, 197.4, 205.7
     - 95.7, 139.3, 145.0
     - 76.4, 107.3, 111.5

The delay to a tile pin and the tile's own tree add, so at SS the tiles'
registers receive ``clk`` about 542 to 634 ps after the pin, and the top's
registers 472 to 592 ps after it.

Port budgets
------------

Each port budget is counted from the mean arrival of its clock at the top's
registers, not from the clock pin. The budgets therefore assume that the NPU's
flip-flops on each interface receive the clock at that mean, which is about
547 ps after the ``clk`` pin at SS in runs 020. The time left inside the block
is the period less the budget and the 28 ps of setup uncertainty, before the
setup time.

.. list-table::
   :header-rows: 1

   * - interface
     - input delay
     - output delay
     - left inside
     - source or sink
   * - neighbor stream
     - 610 ps
     - 610 ps
     - 299.5 ps
     - gather unit
   * - weight load
     - 420 ps
     - 420 ps
     - 489.5 ps
     - memory fabric
   * - results
     - 375 ps
     - 375 ps
     - 534.5 ps
     - post-processing, next to the east edge
   * - register port
     - 5 ns
     - 5 ns
     - 4,972 ps
     - register master on ``cfg_clk``
   * - scan chains 0 to 7
     - 468.75 ps
     - 468.75 ps
     - 440.75 ps
     - test controller on ``clk``
   * - scan chain 8
     - 5 ns
     - 5 ns
     - 4,972 ps
     - test controller on ``cfg_clk``

The minimum input and output delay is 0 on every port. Every input is timed
with a BUFx4_ASAP7_75t_R driver and every output with a 4 fF load. In the
``shift`` mode every port has half of the 10 ns period. ``rst_n`` and
``cfg_rst_n`` are given no budget. Each reaches only the first stage of its
synchronizer, the constraints bound that path to one period of its clock, and
hold is not checked on it.

.. list-table::
   :header-rows: 1

   * - NPU unit
     - expected behaviour
   * - gather unit
     - drives ``nbr_valid`` and ``nbr_data`` from flip-flops within 610 ps,
       holds them until the transfer and does not make ``nbr_valid`` depend
       on ``nbr_ready``. It sends whole points of 160 beats and restarts at a
       point boundary after ``rst_n``.
   * - memory fabric
     - sends weight sets of 1,920 beats in order within 420 ps and waits while
       ``wgt_ready`` is low.
   * - post-processing
     - drives ``res_ready`` within 375 ps and captures ``res_valid`` and
       ``res_data`` with 375 ps of its own. It may change ``res_ready`` in any
       cycle.
   * - register master
     - holds ``cfg_req``, ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` until
       ``cfg_ack`` and keeps ``cfg_clk`` running while an access is open.
   * - test controller
     - holds ``scan_en`` at 0 in functional use, shifts at 10 ns, and
       drives ``scan_en`` within half of the shift period.
   * - NPU power grid
     - places the supply bumps as stated under `Supplies`_ and routes no
       signal over the block.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
   * - ``rst_n``
     - ``clk``
     - 4 cycles of ``clk``
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 3 cycles of ``cfg_clk`` and 4 cycles of a running ``clk``

Both resets are active low and may change at any time. Each is synchronized by
two flip-flops in its own domain, and every register resets synchronously, so
a reset takes effect only while its clock runs. At power-up, ``rst_n`` is
released only after ``cfg_rst_n`` has been low for its minimum with
``cfg_clk`` running. After that, when both are asserted, each must meet its
own minimum, in any order and overlap. The ports' behaviour around a reset
and the fate of a register access that meets one are given in the Resets
section of :doc:`interface`.

After ``rst_n`` the gather unit restarts the neighbor stream at a point
boundary, and the weight source restarts at the first beat of a set, because
the engine counts beats from reset. Points, results and weight beats in
flight are lost, and the configuration registers must be written again. The
weight memories keep their contents.

Scan
====

The flow swaps every flip-flop for its scan twin and stitches nine chains by
clock domain and location after global placement. Chains 0 to 7 are clocked
by ``clk`` and chain 8 by ``cfg_clk``. In the ``shift`` mode both clocks run
at 10 ns (100 MHz), and ``scan_en`` is timed like the other inputs, with half
of the period as its budget, to every scan flip-flop, clock gate test enable
and tile. In functional use ``scan_en`` is held at 0.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - use
   * - ``scan_en``
     - in
     - 1
     - shift enable of every chain
   * - ``scan_in``
     - in
     - 9
     - bit ``n`` enters chain ``n``
   * - ``scan_out``
     - out
     - 9
     - bit ``n`` leaves chain ``n`` through a buffer at its pin

Chain ``t`` (0 to 7) enters tile ``t``'s single chain from ``scan_in[t]``,
as the RTL connects it, and then runs through a share of the top's ``clk``
flip-flops near that tile, from the tile towards the north edge, to
``scan_out[t]``. Chain 8 snakes through the ``cfg_clk`` flip-flops. No chain
ends on the first stage of a synchronizer.

The scan flip-flop of the kit (SDFH) has only an inverted output, so every
stage inverts. A chain of odd length delivers its data at ``scan_out``
inverted, and a chain of even length delivers them as shifted in.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - tile flip-flops
     - top flip-flops
     - length
     - polarity at ``scan_out``
   * - 0, 2, 4, 6
     - ``clk``
     - 3,301
     - 688
     - 3,989
     - inverted
   * - 1, 3, 5, 7
     - ``clk``
     - 3,301
     - 689
     - 3,990
     - not inverted
   * - 8
     - ``cfg_clk``
     -
     - 89
     - 89
     - inverted

The lengths are those reported by the scan stitch of both levels and traced
through the signed-off netlists of the top (runs 020) and the tile (runs 014).
The scan shift check passes through all nine chains and 32,005 flip-flops of
the top's ECO database (runs 020).

Registers
=========

The register map, the access handshake and the run control are specified in
the Register port section of :doc:`interface`.

Hand-off views
==============

``make views`` writes the views of each level from its signed-off database
into ``build/views/kpc_tile/`` and ``build/views/kpc_engine/``, and reads each
one back in a session of its own. The top's views refer to the tile's. Each
level's files are named after its module, as listed below for the top.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``kpc_engine.gds``
     - the final layout with the eight tiles merged
   * - LEF
     - ``kpc_engine.lef``
     - abstract with the outline, signal pins, M9 supply pins and
       obstructions on every occupied layer
   * - Liberty
     - ``kpc_engine_SS.lib``, ``kpc_engine_TT.lib``, ``kpc_engine_FF.lib``
     - timing model of the ports at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C), each written in a session with only its own corner
       loaded, with the clock tree propagated
   * - netlist
     - ``kpc_engine.v``
     - final Verilog without fill and tap cells
   * - physical netlist
     - ``kpc_engine_physical.v``
     - final Verilog with every physical cell and the supply pins
   * - SPEF
     - ``kpc_engine.spef``
     - parasitics of the routed top, extracted once and used at every corner
   * - SDC
     - ``kpc_engine.func.sdc``, ``kpc_engine.shift.sdc``
     - constraints of each mode as read on the final database, with the port
       budgets resolved

The timing models are written from a copy of the constraints without
``set_driving_cell``, because the model would otherwise add the clock driver's
delay to every arc. The kit ships only a typical Liberty view of both SRAM
macros and no layout for them. Timing through the SRAMs therefore carries a
10% derate and is an estimate, and their cells are empty in the GDS.

The timing models carry no on-chip variation derate. ``write_timing_model``
leaves it out: the tile's SS view written with the tile's 5% derates and again
with every derate set back to 1 is the same byte for byte (runs 019). A hold
or setup constraint at an input pin of a model folds in the block's own clock
latency and input path without their 5%, so a path from outside that ends
inside the block times optimistic by up to about 5% of that latency in the
model: for the top, whose registers see ``clk`` 547 ps after the pin on
average at SS (runs 020), that is up to about 27 ps. Inside the engine the
flow therefore repairs hold into the tiles against 10 ps more uncertainty
than sign-off, and the flat timing check reads +20.3 ps of hold at SS on the
handed-over databases. Chip integration should time the engine's input ports
with the same allowance, or flat.

Vt mix and leakage
==================

The threshold mix and the leakage of both levels are given in :doc:`leakage`.

Known misses
============

The databases handed over are those of release 1.0 (commit 1d09562, runs
021). ``make signoff`` on a clean clone of that commit rebuilt both levels
from RTL, the top through its ECO, into the same bytes as runs 020, and passed
every part: both sign-off runs, every own check, the flat timing check in both
modes at SS and FF, and the views. ``signoff run --release`` gave SIGNOFF
PASS at both levels, the top with setup +3.4 ps at SS and hold +2.1 ps at FF,
``scan_en`` timed in the shift mode at both levels.

The following weaknesses also stand.

* The path for fewer than 16 lanes is not written. ``LANES`` sizes the lanes,
  and any value other than 16 stops elaboration.
* Two mutants survive that no legal input can reach. One inverts a feature
  memory's write clock, whose data then land half a cycle later and still
  hundreds of cycles before any read. The other concerns a column capture
  flag that only a reset shorter than the specified minimum would expose.
* The eight tile and column instantiations are written out longhand in
  ``rtl/top/kpc_engine.sv``.
* Two control mutants of the tile (``matrix.valid`` and
  ``aggregate.accumulate_last`` stuck at 1) survive the engine's testbench,
  whose schedule never reaches them. A release counts that bench alone, so the
  tile's control mutants stand at 18 of 20 in release 1.0. The tile-level
  testbench added after it, which drives the tile's ports with words that the
  engine never makes, catches both (runs 021).
