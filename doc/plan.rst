===============================
Kernel-point convolution engine
===============================

``kpc_engine`` computes one kernel-point convolution pass over a stream of
lidar center points. Each point brings 32 neighbor slots with INT16 relative
coordinates and 64 INT8 input channels. The engine weights every neighbor
against 15 kernel points, multiplies the weighted features by a weight set and
returns 32 INT32 output channels. It completes one point every 256 cycles of
the core clock ``clk`` (937.5 ps) and is bit-exact against the NumPy model in
``model/``. The arithmetic, ports and registers are specified in
:doc:`interface`.

The engine is hardened on ASAP7 in two levels. The NPU carries two engines,
and each is one instance of this block.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - tile
     - ``kpc_tile``
     - 8 of one master
     - aggregation, requantize, matrix stage and drain for 8 input channels
   * - top
     - ``kpc_engine``
     - 1
     - stream input, correlation, sequencer, column feeders, reduction,
       result buffer, register port, weight load, 17 SRAM macros

Each tile is planned at about 27,000 cells at synthesis and the top's own
logic at about 23,000, both with ``LANES`` at its maximum of 16. The
requirements estimated 17,000 cells for the top, and `Cell accounting`_ shows
where the rest sit. At first synthesis the engine held 8 x 26,093 + 22,996 =
231,740 cells and the 17 macros. The measured figures and their runs are
listed under `Floorplan`_.

Data flow
=========

A point arrives as 160 beats of ``nbr_data``, five for each neighbor, and is
stored in one of four point slots. The coordinate beat is written to the
coordinate memory, and feature beat ``b`` to the two feature memories of column
``b``, which serve tiles ``2b`` and ``2b + 1``. At one point per 256 cycles the
stream carries 160 beats in 256 cycles, which is 62.5% of the cycles, so the
slots let the source run ahead or pause. A point starts when all of its beats
are stored, the run has points left and four result credits are free.

A point is processed as eight kernel-point pairs of 32 cycles each. Pair ``j``
holds kernel points ``2j`` and ``2j + 1``, and pair 7 holds kernel point 14 and
a pad whose weight is always zero. In cycle ``n`` of a pair the correlation
unit produces the weights of neighbor ``n`` for both kernel points, and every
tile reads the eight features of neighbor ``n`` from its own feature memory in
lockstep. The tile multiplies the two weights by its eight features and adds
the 16 products into 16 accumulators. After neighbor 31 the accumulators are
requantized to INT8 into one of two banks.

While pair ``j + 1`` aggregates, the matrix stage works on the 16 requantized
values of pair ``j``. Each cycle one value ``q[k][c]`` is broadcast to the 16
lanes together with one 128-bit weight row holding ``W[k][c][16h]`` to
``W[k][c][16h + 15]``. The 16 values and two halves take 32 cycles, which is
the length of a pair, and eight pairs give the 256 cycles of a point.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - work per cycle
     - state
   * - stream input
     - top, west end
     - one beat into the coordinate memory or two feature memories
     - pin register, one tap register per column, slot count, beat position
   * - correlation
     - top, spine center
     - two exact squared distances, shift, clamp, two table reads
     - kernel points of the pair, decoded shift
   * - sequencer
     - top, spine center
     - one control word to all columns, memory addresses
     - point cycle, matrix row, point and credit counts
   * - column feeder
     - top, each column
     - control word, weights and memory addresses registered for two tiles
     - one register stage
   * - aggregation
     - tile
     - 32 nibble products, 16 accumulators updated
     - 16 x 21 bits
   * - requantize
     - tile
     - shift, round half up, saturate
     - two banks of 16 INT8
   * - matrix
     - tile
     - 16 lanes of four Booth rows, one partial update each
     - 32 x 22 bits
   * - drain
     - tile
     - one partial to the spine
     - output buffer of 32 x 22 bits
   * - reduction
     - top, spine
     - two tiles' partials added to the sum from the west
     - one adder and register per column
   * - results
     - top, east end
     - one 256-bit beat
     - result buffer of 8 beats
   * - weight load
     - top, south
     - one row into one weight memory
     - pin register, row count
   * - register port
     - top, north center
     - one access per handshake
     - register file in the ``clk`` domain

Weight rows
-----------

A tile uses 15 kernel points x 8 channels x 32 output channels = 3,840 INT8
weights, which fill 240 rows of 16 bytes. Row ``r = 2(8k + c) + h`` holds
output channels ``16h`` to ``16h + 15`` of kernel point ``k`` and local channel
``c``. Rows 240 to 255 would belong to the pad kernel point. They are never
loaded or read, and ``mat_valid`` is low for their 16 cycles so that the lanes
are gated. All eight weight memories share one address sequence, and a full
weight set is 8 x 240 = 1,920 beats.

Lane count
----------

The tile is built with ``LANES`` = 16. The plan allowed a fall to 12 lanes if
the first synthesis demanded it, but that synthesis gave 26,093 cells a tile
against the estimate of 27,000, so 16 lanes were kept. With fewer lanes a row
of 16 bytes fixed to the lanes would take two cycles and a point 512 cycles.
A narrower tile must therefore run the 4,096 products of a point as one
sequence through a two-row buffer and a rotator, at 4,096 / ``LANES`` cycles a
point. That path is not written, and any other value of ``LANES`` stops
elaboration.

Number ranges
=============

Every width is the smallest two's complement width that holds the exact range.

.. list-table::
   :header-rows: 1

   * - value
     - range
     - width
   * - coordinate difference
     - -65,535 to 65,535
     - 17 bits, kept as a 16-bit magnitude
   * - squared distance
     - 0 to 3 x 65,535\ :sup:`2` = 12,884,508,675, below 2\ :sup:`34`
     - 34 bits unsigned
   * - aggregation nibble product (4-bit weight nibble times INT8)
     - -1,920 to 1,905
     - 12 bits
   * - aggregation product (0 to 255 times -128 to 127)
     - -32,640 to 32,385
     - 16 bits
   * - accumulator, 32 neighbors
     - -1,044,480 to 1,036,320, within 2\ :sup:`20` = 1,048,576
     - 21 bits
   * - matrix product
     - -16,256 to 16,384
     - 16 bits
   * - partial, 15 x 8 = 120 products
     - -1,950,720 to 1,966,080, within 2\ :sup:`21` = 2,097,152
     - 22 bits
   * - column sum, column ``c`` (2c + 2 partials)
     - up to 8 x 1,966,080 = 15,728,640 after column 3
     - 23, 24, 25 and 25 bits
   * - engine sum, 8 tiles
     - -15,605,760 to 15,728,640, within 2\ :sup:`24`
     - 25 bits, sign-extended to 32 at the pins

The pad kernel point adds zero products, so it does not widen any range.

Pipeline
========

The path from SRAM read to aggregation accumulator is bounded at 8 cycles. It
is counted from the coordinate read, because that path carries the weight
fanout from one correlation unit to 128 multipliers in eight tiles. A memory
read in cycle ``X`` has its address registered at the edge that starts ``X``
and its data valid within ``X``.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - place
   * - C
     - coordinate memory read, differences to both kernel points in both
       orders, magnitude selected
     - spine center
   * - C + 1
     - three squares and their sum, compressed from 27 rows to 3 in carry-save
       form
     - spine center
   * - C + 2
     - final add, shift window and clamp to 63
     - spine center
   * - C + 3
     - table read, two UQ0.8 weights, pad weight forced to 0
     - spine center
   * - C + 4
     - column feeder register for weights, control and the feature read
       address
     - spine, in the column
   * - C + 5
     - feature memory read, weights and features at the tile pins, tile pin
       register
     - spine and tile
   * - C + 6
     - 32 nibble products
     - tile
   * - C + 7
     - accumulator add, written at the eighth edge
     - tile

The feature memory stands beside its two tiles, and its read data drive the
tile pins directly, so features and weights reach the tile pin registers in
the same cycle. The correlation shift is static during a run, so it is decoded
every cycle into a one-hot window select and an overflow mask ahead of use.
This keeps a barrel shifter out of the cycle C + 2, which also holds the final
34-bit add. The macro read takes 218 ps in the typical view and 240 ps with
the 10% derate, so the subtract in cycle C has about 937.5 - 240 - 28 - 20 =
650 ps after the uncertainty and a setup of about 20 ps. The wire from the
table register to the farthest column feeder, about 190 um, has cycle C + 4 to
itself.

Tile pipeline
-------------

Every tile input is registered at its pin, and every output leaves from a
flip-flop. The spine has 550 ps of each tile port's period and the tile the
rest, which leaves the tile 937.5 - 550 - 28 = 359.5 ps less setup from a pin
to its register and from its output register to the pin. These budgets are
those of the tile's sign-off configuration.

A whole 8 x 8 multiply does not fit its cycle, so aggregation splits each
UQ0.8 weight into two 4-bit nibbles. Each of the 16
weight-feature pairs gives two 12-bit nibble products, which are registered.
In the next cycle one carry-save add joins the accumulator, the low product
and the high product shifted by four, and the accumulator is loaded instead on
``agg_first``. The accumulator banks are clock gated by the stage's valid bit.

Requantize works on the accumulators in the cycle after the last add and
writes one of two banks. The sum is shifted arithmetically with one extra bit
below it, which catches the rounding bit. Saturation is decided from the
truncated value before the rounding increment, so the increment stays eight
bits wide.

The matrix stage has no room for a multiplier in the cycle of the 32-to-1
value select. Each lane therefore recodes its weight byte into four radix-4
Booth digits and registers four 10-bit rows chosen from the value, its double
and their negatives. In the next cycle the four rows are reduced to two in two
carry-save levels before the partial sum joins, because the partial arrives
late behind the half and first selects. The low and high halves of the
partials are separate gated banks. A ``mat_last`` word copies all 32 partials
into the output buffer one cycle later, and the drain reads the buffer at one
partial per cycle.

.. list-table::
   :header-rows: 1

   * - port-visible latency
     - cycles
   * - aggregation word to accumulator update
     - ``u + 2``
   * - ``agg_last`` word to requantize bank write
     - ``u + 3``
   * - matrix word to partial update
     - ``u + 2``
   * - ``mat_last`` word to output buffer copy
     - ``u + 3``
   * - ``drain_start`` to first ``part_valid``
     - ``u + 2``

A value in cycle ``u`` is present at the tile's input port in that cycle, and
each update is written at the end of the cycle shown. The SVA assertions in
the tile check the two cycles from port to accumulator, and the assertions in
the top check the five cycles from coordinate data to the tile port.

Schedule
--------

Cycles are counted from ``S``, the cycle of a point's first coordinate read.
Cycle numbers at the tile are those in which a value is present at the tile's
input or output port.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - S + 32j + n
     - coordinate read of neighbor ``n`` for pair ``j``
   * - S + 5 + 32j + n
     - aggregation word at the tile pins
   * - S + 36 + 32j
     - last aggregation word of pair ``j`` (``agg_last``)
   * - S + 39 + 32j
     - requantized values written into bank ``j mod 2``
   * - S + 40 + 32j + i
     - matrix row ``i`` of pair ``j`` at the tile pins, weight memory row ``32j + i``
   * - S + 255
     - last coordinate read of the point, the slot is released after it
   * - S + 256
     - first coordinate read of the next point
   * - S + 280 to S + 295
     - pad rows, lanes gated
   * - S + 295
     - last matrix word (``mat_last``)
   * - S + 298
     - partials copied to the output buffer
   * - S + 299
     - ``drain_start`` at column 0
   * - S + 301 + c + i
     - partial ``i`` leaves the tiles of column ``c``
   * - S + 306 + i
     - sum of output channel ``i`` in the column 3 register
   * - S + 337
     - last result beat written into the result buffer at the end of the cycle

A bank is read by the matrix stage from S + 40 + 32j to S + 71 + 32j and
rewritten at S + 103 + 32j, so the two banks never collide, also across points.

Reduction and results
=====================

Each tile drains its 32 partials at one per cycle in output-channel order.
Column ``c`` registers its two tiles' partials, adds them to the registered
sum from column ``c - 1`` in one carry-save level and one carry-propagate add,
and passes the result east through one register. The drain start passes east
through one register per column, so column ``c`` starts its drain ``c``
cycles after column 0 and adds partials of the same output channel. No adder
has more than three inputs, and no wire crosses more than one column in a
cycle. At the east end the 25-bit sums are collected into beats of eight, beat
``b`` holding output channels ``8b`` to ``8b + 7``. The eighth sum of a beat
goes to the result buffer straight from the column 3 register.

Result buffer
-------------

The last beat of a point enters the buffer 337 cycles after the point starts:
295 cycles to the last matrix word, 4 to the drain start, 2 + 31 for column 0
to drain, 3 more for column 3, and 2 through the capture and sum registers
of column 3. This latency lies between one and two point periods (256 < 337 <
512), so at full rate the results of two points are in flight at once, and the
buffer holds 8 beats. It is built as a FIFO of 7
entries of 200 bits plus the output register, which counts as the eighth
beat.

Credits protect the buffer. The sequencer starts with 8 credits, a point takes
4 when it starts, and a credit returns one cycle after each beat leaves on
``res_data``. With 4 beats of space the next point would wait for the previous
point's last beat, and the rate would fall to about one point per 340 cycles.
Because a point only starts with its space reserved, the datapath never stalls
inside a point, and no stall signal fans out across the spine.

The output register holds eight 25-bit sums, and each is sign-extended to 32
bits by wiring at the pins. The output register load, the FIFO pop and the
``res_valid`` update take ``res_ready`` straight from the pin. A registered
copy would let the output register learn of a transfer one cycle late and
offer the same beat twice. The path has 937.5 - 375 - 28 = 534.5 ps less setup
and ends at one clock-gate enable, the FIFO pointers and count, ``res_valid``
and the credit flip-flop, so the output stage sits against the east edge.

Port registers
==============

Every functional input except ``res_ready`` is captured by a flip-flop next to
its pin, and every functional output leaves from one. ``nbr_ready``,
``wgt_ready`` and ``res_valid`` come straight from flip-flops.

Two-entry skid buffers behind the stream and weight inputs were planned at
first and not built, because no accepted beat ever has to wait.
``nbr_ready`` is computed a cycle ahead from the slot count and the beat position, and it
admits a first beat only while a slot is free for it. The feature and
coordinate memories have their own write ports, so the stream writes never
stall. ``wgt_ready`` is 1 only while the engine is idle, when no weight row is
read, so weight writes never stall either. A single pin register therefore
holds each accepted beat until it moves on at the next edge.

Behind the stream pin register the beat passes east through one tap register
per column. Column 0 writes its feature memories from the pin register,
column 1 writes its feature memories and the coordinate memory from the first
tap, and columns 2 and 3 from the next two. The last beat of a point is
written by column 3, and only then does the point count as stored.

The neighbor stream budget of 610 ps leaves 937.5 - 610 - 28 = 299.5 ps less
setup for the wire from the pin to its register, so the stream pin register
sits at the west edge. The budgets of every interface are listed in
:doc:`integration`.

``nbr_ready`` has the same 299.5 ps. Its output delay counts from the
registers' mean clock arrival, so the 299.5 ps must cover the launch clock's
arrival at the ready flip-flop beyond that mean, its clock-to-output and the
path to the west pin. The scan flip-flops of the kit have only an inverted
output, so the path runs through the flip-flop, an inverter and the port
buffer. Their delays below are read from the SS Liberty files and carry the
5% late derate of the constraints.

.. list-table::
   :header-rows: 1

   * - item
     - basis
     - ps
   * - period less output delay and setup uncertainty
     - 937.5 - 610 - 28
     - 299.5
   * - clock to ``QN``
     - SDFHx1, 20 ps clock slew, 2.88 fF, falling output
     - 103.6
   * - inverter
     - INVx1, 40 ps input slew, 1.44 fF, rising output
     - 28.2
   * - port buffer
     - BUFx2, 20 ps input slew, 5.76 fF with the 4 fF port load
     - 47.8
   * - wire
     - at most 10 um of signal wire on the platform's RC, rounded up
     - 5.0
   * - left for the launch clock beyond the mean
     -
     - 114.9

The ready flip-flop, its inverter and the port buffer are therefore placed at
the west pin, and the flip-flop is clocked from a leaf whose arrival is near
the registers' mean. The placement stage moves them there after global
placement, and ``wgt_ready``'s alike, so that the cycle's logic in front of the
flip-flop crosses the spine instead. The top's third route (run 011) missed this path by
24.4 ps in its sign-off run. Timed on that route's final database at SS, the
flip-flop stood 233 um east of its pin in the middle of the spine, its clock
arrived 29 ps after the mean, and the buffered wire to the pin took 190 ps.

Control and registers
=====================

The sequencer sends one control word per cycle to all columns (``agg_*``,
``mat_*``, drain) with the memory addresses. This word is the only global
control, and each column feeder registers it for its two tiles. The feeder
also steers its two weight memories, taking the load address and data while
idle and the read address while busy. Loads are accepted only while idle and
rows are read only while busy, so the two never meet.

The register file holds the kernel points, the table, both shifts, the point
count, start and status. It sits in the ``clk`` domain next to the correlation
unit, so the correlation and requantize logic read it without a crossing.
Writes while ``BUSY`` is 1 are dropped, and ``BUSY`` clears only after the last
point's last beat has entered the result buffer. At that time the last matrix
row has been read, so a weight load or shift write that follows cannot reach a
point in progress. Weight beats are accepted only while the engine is idle,
and ``wgt_ready`` falls in the cycle after a start.

Register crossing
-----------------

The ``cfg_clk`` side begins an access when ``cfg_req`` is 1, no request is
open, the synchronized done level is low and ``cfg_ack`` is 0. It captures
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` into a held register and raises a
request level, which crosses into ``clk`` through a two-flop synchronizer. The
``clk`` side takes the request once, registers the decoded register select in
the next cycle and performs the access in the cycle after that. The access
itself takes one cycle and loads a read-data register. A done level then
rises and stays high while the synchronized request is high, and it crosses
back through a two-flop synchronizer. The ``cfg_clk`` side then pulses
``cfg_ack``, loads ``cfg_rdata`` from the read-data register and lowers its
request, and the ``clk`` side lowers done when it sees the request low. The
held request fields and the read-data register are stable for at least two
cycles of the receiving clock before they are sampled, so they cross as
qualified buses.

The ``cfg_ack`` cycle still shows the finished access on ``cfg_req``, so no
access begins in that cycle. In the ``clk`` domain the request synchronizer,
the take, decode and perform stages and the done level reset with ``rst_n``.
The held access fields and the read-data register have no reset. In the
``cfg_clk`` domain the request level and ``cfg_ack`` reset with the port
flip-flops, ``cfg_rdata`` resets to 0, and the done synchronizer has no reset,
so the first value it shows after ``cfg_rst_n`` is the ``clk`` side's own.

An access in flight across ``rst_n`` keeps its request level high, because
``rst_n`` does not reach the ``cfg_clk`` side. The ``clk`` side takes the
request again after it leaves reset and performs it on the reset register
values. If it had already performed the access before the reset, the access
is performed a second time, and a read returns the second value. The
``clk`` side takes no request for 31 cycles after it leaves reset. The
``cfg_clk`` side may still be sampling the read data of an access performed
before the reset, and the pause keeps a repeated access from changing that
register under it for any ``cfg_clk`` period up to 13 ns. Done is raised only
while the request is still seen, so a request that ``cfg_rst_n`` withdraws
leaves no stray done behind. This holds only while ``cfg_rst_n`` meets its
minimum low time, because the ``clk`` side must see the request fall before
the next one is raised.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - period (func)
     - period (shift)
     - loads
   * - ``clk``
     - 937.5 ps
     - 10 ns
     - spine registers, 17 macros, 8 tile clock pins
   * - ``cfg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - ``cfg_clk`` side of the register port

``clk`` enters at the north pin of the central channel. Each tile clock pin is
at the middle of the tile's spine edge, and the tile builds its own tree. The
timing uncertainty is 28 ps for setup and 8 ps for hold.

The top's tree is built in three parts. Every clock gate whose registers
number more than 16, or spread more than 15 um either way, is first copied
once for each group of up to 16 of them within 15 um, and each copy is placed
among its group, so that gated and ungated registers sit at the same depth and
no register hangs far from its gate. Each copy gets its own copy of the gate
that drives the enable, placed beside it, so that no enable net crosses the
spine, and slew is repaired after copying. An enable that comes from a port
keeps one gate, because its copies would load the port's net within the input
budget. The tree builder then builds an LVT tree to the registers and the
clock gates alone. A gate copy whose registers arrive more than 35 ps ahead of
the tree's mean gets a delay buffer in front of its clock pin. Each tile clock pin gets a chain of LVT buffers of its own
from the port, about one every 60 um, padded until the pin leads the
registers' mean by the tile's insertion delay (the middle of the min and max
clock tree path of its slow view). Where no chain can lead by that much, the
tree's root is padded instead. Each SRAM clock pin finally gets a BUFx12f
beside it, fed through a BUFx8 at the nearest point of an ungated tree net, so
that the pin leads the registers' mean by about 30 ps at SS. The lead serves
the SRAMs' 50 ps of hold and shortens their read paths; the buffer beside the
SRAM keeps the routed wire into the pin's 25 fF short, and the one at the tree
net keeps the long wire off that net. A tree net feeds at most two pins, and a
pin that comes out more than 8 ps late once all have joined is fed again from
an earlier net. The port registers of each interface are then compared with
the registers' mean as one group, and any that arrives more than 30 ps early
gets a delay buffer in front of its clock pin, since sign-off holds every port
register to 5% of the period (46.9 ps) of the mean. Flat timing across both
levels checks the result.

The two clocks meet only in the register crossing. Every path between them is
constrained with a datapath-only maximum delay of one ``clk`` period in each
direction, which keeps the skew between bus bits well under the two-cycle
synchronizer latency, and hold between them is not checked. There is no other
path between the clocks.

Clock gates are instantiated through a wrapper around the ICGx1 cell with
``scan_en`` on the test enable. Every register bank that has an enable is gated
(accumulators, requantize banks, partials, output buffer, stream taps,
column feeder weight path, register file, result buffer). The gate enable of a
bank with reset values includes the reset term, so the bank is clocked while
its reset is asserted.

Resets
======

The scan flip-flops of ASAP7 have no asynchronous reset, so every register
resets synchronously. Each reset pin feeds only the first of four
flip-flops without reset in its own domain. Stages one and two form the
synchronizer, stage three is the logic reset, and stage four follows it. The
port flip-flops (``nbr_ready``, ``wgt_ready``, ``res_valid``, and ``cfg_ack``
in the ``cfg_clk`` domain) reset on the AND of stages two, three and four.
They therefore enter reset one edge before the logic behind them and leave it
one edge after, and no port accepts or offers a beat at an edge where that
logic is in reset. Stage three is part of the AND so that a pin low at a
single edge leaves no gap between stages two and four.

The top logic takes its reset straight from stage three. Each tile receives
``rst_n`` through one register in its spine column and then its own pin
register, so the tiles enter and leave reset two edges after the top logic.
Nothing reaches a tile while it lags after a reset, because a point starts
only through a register access and no access is performed for 31 cycles. When
a reset begins, the reduction registers are already in reset while the tiles
still run for two edges, so partials drained then are dropped.

The minimum low times are 4 cycles of ``clk`` for ``rst_n``, and 3 cycles of
``cfg_clk`` and 4 cycles of a running ``clk`` for ``cfg_rst_n``, as given in
:doc:`interface`. One reset edge clears each pipeline, because every valid
bit, pointer and counter has a synchronous reset. A reset clears the
registers of its domain and keeps the memory contents, so ``rst_n`` frees
the point slots and empties the result buffer.

Scan
====

Nine chains are stitched by clock domain and placement after global
placement, where the flow swaps every flip-flop for its scan twin. Chains 0 to
7 are in the ``clk`` domain. Chain ``t`` enters tile ``t``'s single chain
from ``scan_in[t]``, as the RTL connects it, and then runs through a share of
the top flip-flops near that tile to ``scan_out[t]``. Chain 8 holds the
``cfg_clk`` flip-flops. In the ``shift`` mode both clocks run at 10 ns, and
``scan_en`` is timed as an input with half of the period, so its tree to the
SE pins, the clock gates' test enables and the tiles is checked for setup and
hold. No chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - chain
     - flip-flops
     - run
   * - tile chain
     - 3,301
     - ``make kpc_tile-place``
   * - 0 to 7, top share
     - 671 or 672, plus one tile chain
     - top placement with stand-in tile views
   * - 8
     - 89
     - top placement with stand-in tile views

Memories
========

.. list-table::
   :header-rows: 1

   * - memory
     - count
     - macro
     - size
     - use
   * - neighbor features
     - 8, one per tile
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.6 um
     - 4 slots x 32 neighbors x 8 channels
   * - coordinates
     - 1
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.6 um
     - 4 slots x 32 neighbors x 48 bits
   * - kernel weights
     - 8, one per tile
     - ``fakeram_256x128`` (single port)
     - 16.72 x 84 um
     - 240 rows used

Every memory sits behind a wrapper module. The project models both macro types
itself, with plain overwrite and a defined read during write. The register
file returns the old word when the word being read is written, and a write
cycle of the single-port memory leaves its read data unchanged. The models in
the PDK do not serve, because the single-port model ORs each write into the old
word and the register-file model has the wrong ports. A memory read during
write never occurs in normal operation. Slots keep the stream and the
correlation reads apart, and weight rows are written only while the engine is
idle.

The only timing view of the macros is one typical Liberty file, so the macros
carry a 10% derate, and every figure that rests on them is an estimate. The
signal pins are M4 squares on the left edge of the LEF, and M4 is horizontal
and right-way only. The macros therefore stand upright with the pin edge
facing a vertical lane of standard cells, and a quarter turn is never used.
Every macro of the top is placed in R0 or MX with its pin edge to the west.
The read data of the weight memory are in the lower 37 um of the pin edge, and
the memories of the upper tiles are placed MX so that their read data face the
upper tile. The macro supply pins are horizontal M4 stripes, joined by the M5
straps that cross them.

Floorplan
=========

The tile is a rectangle of about 2:1 with every signal pin on its long south
edge. The upper row holds tiles 0, 2, 4 and 6 from west to east, and the lower
row holds tiles 1, 3, 5 and 7 mirrored about the x axis, so that all pins face
the spine between the rows. Column ``c`` holds tiles ``2c`` and ``2c + 1``,
which take input channels ``16c`` to ``16c + 15``. The channels between tiles
are plain and at most 10 um wide.

Both levels were first sized from estimates.

.. list-table::
   :header-rows: 1

   * - item
     - rule
     - estimate
   * - tile cells
     - 27,000 cells of about 0.143 um\ :sup:`2` on average
     - about 3,870 um\ :sup:`2`
   * - tile outline
     - cell area after repair at 58%, 2:1
     - 6,670 um\ :sup:`2`, about 115 x 58 um
   * - top outline
     - tiles, macros and top cells at 52% of the core, 2:1
     - 133,800 um\ :sup:`2`, about 517 x 259 um
   * - tile row
     - four tiles and three channels of 10 um
     - 4 x 115 + 3 x 10 = 490 um
   * - spine height
     - top height less two tile heights
     - 259 - 2 x 58 = 143 um
   * - column width
     - tile row divided by four
     - about 123 um

The tile utilization counts standard cells over the core. The top utilization
counts standard cells, SRAM macros and the eight tile footprints over the core,
as the flow does. The tiles take 8 x 6,670 = 53,400 um\ :sup:`2`, the macros
8 x 1,404 + 9 x 281 = 13,800 um\ :sup:`2` and the top cells about 2,400
um\ :sup:`2`, so 52% gives 69,600 / 0.52 = 133,800 um\ :sup:`2`. A 2:1
rectangle of that area is 517 x 259 um. The flow first sized each core from
the synthesized cell area at the same utilization and aspect, and the project
measures both utilizations with its own script. The tile's clock tree, repair
and hold buffers added 10.2% to its cell area between the scan netlist and the
routed layout, so its core was sized for the synthesized area times 1.085.
Fixed outlines replace this sizing (see `Outlines`_).

.. list-table::
   :header-rows: 1

   * - measured
     - value
     - run
   * - tile, first synthesis
     - 26,093 cells, 3,301 flip-flops
     - ``make kpc_tile-synth``
   * - tile core
     - 113.994 x 56.970 um, sized at 58% on 3,765.8 um\ :sup:`2`, the cell
       area with scan flip-flops times 1.085
     - ``make kpc_tile-floorplan``
   * - tile, routed
     - 28,645 standard cells, 58.5% of the core
     - ``make kpc_tile-final``, ``make check-util``
   * - tile setup at SS after Vt recovery
     - WNS +11.1 ps, worst hold +5.9 ps at FF (run 014)
     - tile sign-off run
   * - top, first synthesis
     - 22,996 cells of its own logic
     - ``make kpc_engine-synth``
   * - top, netlist of the third route
     - 23,175 cells, 5,597 flip-flops, column registers kept apart
     - ``make kpc_engine-synth`` (run 011)
   * - top core
     - 522.18 x 261.09 um, 52.6% utilization
     - top placement with stand-in tile views of 115.0 x 58.1 um
   * - top spine and channels
     - spine 145.0 um high, channels 9.83 um, column pitch 124.8 um
     - top placement with stand-in tile views
   * - top setup at SS after placement (estimate)
     - WNS -0.8 ps
     - top placement with stand-in tile views

With its 1.08 um margin the hardened tile measures 116.154 x 59.130 um, and
on its views the top core is 527.796 x 264.060 um at 52.6% with a spine of
145.5 um and channels of 9.99 um (``make kpc_engine-place``).

Outlines
--------

The locked limits hold each level to a die area goal, which is the outline
that the planned utilization gives on the routed layout at 2:1, in whole rows
of 0.270 um and sites of 0.054 um.

The routed tile holds 3,800.4 um\ :sup:`2` of standard cells and taps, 58.5%
of its 6,494.2 um\ :sup:`2` core (``make kpc_tile-final``). At 58% this area
needs a core of 6,552.4 um\ :sup:`2`, which is 114.480 x 57.240 um. With the
1.08 um margin the die is 116.640 x 59.400 um, or 6,928 um\ :sup:`2`, which
the goal rounds to 6,930 um\ :sup:`2`.

The routed top holds 5,411.7 um\ :sup:`2` of standard cells, 462.2
um\ :sup:`2` of taps, 13,763.9 um\ :sup:`2` of SRAM macros and 54,945.5
um\ :sup:`2` of tile footprints. These 74,583.3 um\ :sup:`2` are 53.5% of its
core (run 011). At 52% they need a core of 143,429 um\ :sup:`2`, which is
535.518 x 267.840 um. With the 2.16 um margin the die is 539.838 x 272.160 um,
or 146,922 um\ :sup:`2`, which the goal rounds to 146,900 um\ :sup:`2`.

The floorplan scripts set both outlines as fixed numbers instead of sizing
them from the synthesized cell area, so that a change of the netlist cannot
move an outline, the pins or the feed points. The numbers are the present outlines,
which lie inside both goals and leave the layouts unchanged. The tile core is
211 rows by 2,111 sites and the top core 978 rows by 9,774 sites.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - die area (um\ :sup:`2`)
     - goal (um\ :sup:`2`)
     - routed utilization
   * - tile
     - 0, 0 to 116.154, 59.130
     - 1.080, 1.080 to 115.074, 58.050
     - 6,868.2
     - 6,930
     - 58.5%
   * - top
     - 0, 0 to 532.116, 268.380
     - 2.160, 2.160 to 529.956, 266.220
     - 142,809.3
     - 146,900
     - 53.5% (run 011)

Spine
-----

The spine spans the die between the two tile rows. Each column holds its two
weight memories upright side by side, the upper tile's near the top of the
spine and the lower tile's near the bottom, each 84 um high. Its two feature
memories stand in a third upright stack of 2 x 33.6 um. Each of the three
stacks has a lane of standard cells of equal width in front of its pin edge
(27.7 um in the stand-in placement). These cells hold the column feeder, the
reduction adder, the stream write taps and the pin-side logic of the
memories. The coordinate memory joins the feature stack of column 1 at the
middle of the spine. The stream input stage belongs at the west end, the
correlation unit, register file and sequencer at the center between columns 1
and 2, and the last reduction stage, result buffer and output registers at the
east end. These positions follow from the pins and the macros, and no
placement region is set for them. Every macro has a halo of at least 2 um, and
its pin edge faces standard cells.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - west
     - neighbor stream
     - 130
   * - east
     - results
     - 258
   * - south, central channel
     - weight load
     - 130
   * - north, central channel
     - ``clk``, ``rst_n``, register port
     - 87
   * - north
     - scan
     - 19
   * - tile, south edge
     - all tile signal pins
     - 255

The tile places its matrix pins on the west half of its south edge, ``clk``
and ``rst_n`` at the middle on M5, and the other groups on the east half. Its
255 pins on 111 um, about one per 0.44 um, use a small share of the M3 and M5
tracks (0.036 and 0.048 um pitch). The top places its west and east pins on
M4 and its north and south pins on M7. The 130 weight pins are spread over 40
um of the south edge, centered on the central channel, and the register port
takes 18 um of the north edge beside ``clk`` and ``rst_n``.

Cell accounting
===============

The top's own logic is planned at about 23,000 cells at synthesis. The
requirements estimated 17,000 with ``LANES`` at 16 and gave no split by unit.
The first synthesis gave 22,996 cells, and the netlist from which the third
route was built (run 011) has 23,175, with 5,597 flip-flops and the column
registers kept apart.

Units at synthesis
------------------

The flat netlist cannot be split by instance name. Of its 23,175 cells,
17,493 carry the names that ABC gives them (``_N_``), and a register is named
after the wire it drives, which is often a wire of the top itself. The units
are therefore counted on a second run of the flow's synthesis on the same RTL
and settings, in which every module keeps its boundary
(``SYNTH_KEEP_HIERARCHY``). Nothing is optimized
across a boundary, so this synthesis gives 25,201 cells and 5,633 flip-flops,
8.7% more cells than the flat netlist, and the unit figures overstate the flat
ones by about as much. The table below is the output of ``make cell-units``
on the netlist of run 011.

.. generated by make cell-units (scripts/cell_accounting.py units)

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - flip-flops
     - clock gates
   * - correlation
     - 1
     - 10,766
     - 514
     - 1
   * - correlation, ``square_sum_tree``
     - 2
     - 4,178
     -
     -
   * - result buffer
     - 1
     - 4,605
     - 1,611
     - 8
   * - register file
     - 1
     - 4,044
     - 1,409
     - 52
   * - reduction
     - 1
     - 1,728
     - 462
     - 9
   * - column feeders
     - 4
     - 1,619
     - 728
     - 8
   * - stream input
     - 1
     - 1,275
     - 556
     - 4
   * - sequencer
     - 1
     - 526
     - 108
     - 0
   * - weight load
     - 1
     - 394
     - 152
     - 1
   * - register port
     - 1
     - 225
     - 89
     - 2
   * - memory wrappers
     - 17
     - 9
     - 0
     - 0
   * - reset synchronizer
     - 1
     - 8
     - 4
     - 0
   * - top level
     - 1
     - 2
     - 0
     - 0
   * - all units
     -
     - 25,201
     - 5,633
     - 85
   * - flat netlist (01_synth.v)
     -
     - 23,175
     - 5,597
     - 85

The correlation unit, the result buffer and the register file hold 19,415 of
the 25,201 cells, and the cells beyond the estimate sit mainly in them. The
correlation unit takes 10,766 cells, 43% of the units' cells. Each of its two exact
squared distances needs a square-sum tree (4,178 cells for both), and the rest
is the selection of the kernel pair from the 720 bits of kernel points, the
six coordinate differences, the sum, shift and clamp of each distance and the
two reads of the 64-entry table. The result buffer and the register file are
stores built from flip-flops. The result buffer's seven entries and output
register of 200 bits take 1,600 of its 1,611 flip-flops, and its other cells
are mainly the 7-to-1 selection of 200 bits that loads the output register.
The register file's 15 kernel points of 48 bits and 64 table entries of 8
bits take 1,232 of its 1,409 flip-flops.

Growth after synthesis
----------------------

The signed-off top (the ECO database of runs 020) holds 37,831 standard
cells, not counting taps and fill. Every command of the flow that adds cells
names them, so the cells of each database are classed by instance name and,
for the cells of synthesis, by master. The table below is the output of
``make cell-growth`` on the synthesized netlist and on the placement, tree,
global-route, routed, final and ECO databases of runs 020.

.. list-table::
   :header-rows: 1

   * - class
     - names or masters
     - 01_synth.v
     - 05_place.odb
     - 06_cts.odb
     - 07_global.odb
     - 07_route.odb
     - 08_final.odb
     - 09_eco.odb
   * - logic from synthesis
     - ``_N_``, not a buffer
     - 16,129
     - 16,129
     - 16,129
     - 16,129
     - 16,129
     - 16,129
     - 16,129
   * - synthesis buffers
     - ``_N_`` buffers
     - 1,362
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - flip-flops
     - ``DFF*``, ``SDF*`` masters
     - 5,597
     - 5,597
     - 5,597
     - 5,597
     - 5,597
     - 5,597
     - 5,597
   * - clock gates from synthesis
     - ``ICG*`` masters
     - 85
     - 85
     - 85
     - 85
     - 85
     - 85
     - 85
   * - clock gate copies
     - ``ICG*`` masters, ``*_copyN``
     - 0
     - 0
     - 690
     - 690
     - 690
     - 690
     - 690
   * - tie cells
     - ``TIEHI*``, ``TIELO*`` masters
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
   * - port buffers
     - ``input*``, ``output*``
     - 0
     - 620
     - 620
     - 620
     - 620
     - 620
     - 620
   * - placement buffers
     - ``place*``
     - 0
     - 3,746
     - 3,695
     - 3,695
     - 3,695
     - 3,695
     - 3,695
   * - slew and wire repair
     - ``load_slew*``, ``wire*``, ``max_length*``
     - 0
     - 333
     - 417
     - 772
     - 772
     - 772
     - 772
   * - setup repair
     - ``rebuffer*``, ``split*``, ``clone*``
     - 0
     - 38
     - 55
     - 63
     - 63
     - 63
     - 63
   * - hold buffers
     - ``hold*``
     - 0
     - 0
     - 5,187
     - 6,370
     - 6,370
     - 6,370
     - 6,370
   * - clock tree builder
     - ``clkbuf_*``, ``clkload*``, ``delaybuf_*``
     - 0
     - 0
     - 2,886
     - 2,886
     - 2,886
     - 2,886
     - 2,886
   * - tree stage branches and pads
     - ``tile_clock_*``, ``register_clock_pad_*``, ``gate_clock_pad_*``, ``port_clock_pad_*``, ``sram_clock_*``, ``trunk_leaf_*``, ``far_leaf_*``
     - 0
     - 0
     - 267
     - 267
     - 267
     - 267
     - 267
   * - clock gate enable copies
     - ``*_enableN``
     - 0
     - 0
     - 646
     - 646
     - 646
     - 646
     - 646
   * - scan chain ends
     - ``scan_out_buffer*``
     - 0
     - 9
     - 9
     - 9
     - 9
     - 9
     - 9
   * - others
     - any other name
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - standard cells
     -
     - 23,175
     - 26,559
     - 36,285
     - 37,831
     - 37,831
     - 37,831
     - 37,831
   * - taps and end caps
     - ``TAP_*``, ``PHY_EDGE_ROW_*`` (``TAPCELL*``)
     - 0
     - 15,852
     - 15,852
     - 15,852
     - 15,852
     - 15,852
     - 15,852
   * - fill
     - ``FILLER*``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1,919,780
     - 1,919,780

.. list-table::
   :header-rows: 1

   * - class
     - added by
     - stage
   * - logic from synthesis
     - ABC, named by Yosys
     - synthesis
   * - synthesis buffers
     - ABC and ``insbuf``, all taken out by ``remove_buffers``
     - synthesis
   * - flip-flops
     - ``dfflibmap``, swapped for their scan twins in the floorplan stage
     - synthesis
   * - clock gates from synthesis
     - the clock gate wrapper
     - synthesis
   * - clock gate copies
     - the tree stage, one copy for each group of up to 16 registers
     - tree
   * - tie cells
     - ``hilomap``
     - synthesis
   * - port buffers
     - ``buffer_ports``
     - placement
   * - placement buffers
     - the electrical repair inside timing-driven global placement
     - placement
   * - slew and wire repair
     - ``repair_design``, for slew and load (``load_slew``) and for long
       wires (``wire``, ``max_length``)
     - placement, tree, route
   * - setup repair
     - ``repair_timing``, buffers (``rebuffer``, ``split``) and copies
       of gates (``clone``)
     - placement, tree, route
   * - hold buffers
     - ``repair_timing``
     - tree, route
   * - clock tree builder
     - ``clock_tree_synthesis``, with tree buffers (``clkbuf``), dummy
       loads (``clkload``) and delay buffers (``delaybuf``)
     - tree
   * - tree stage branches and pads
     - the tree stage's own chains to the tile and SRAM clock pins, pads in
       front of early clock gates and port registers, trunk and far leaves
     - tree
   * - clock gate enable copies
     - the tree stage, a twin of the enable gate beside each gate copy
     - tree
   * - scan chain ends
     - the scan stitch
     - placement
   * - taps and end caps
     - ``tapcell``
     - floorplan
   * - fill
     - ``filler_placement``
     - final

The 16,129 logic cells, 5,597 flip-flops, 85 clock gates and two tie cells of
synthesis reach the signed-off layout unchanged in number. Placement takes out
the 1,362 synthesis buffers and adds 4,746 cells of its own, for 26,559. The
tree stage adds 9,726 cells: 5,187 hold buffers, 3,153 cells of the tree and
its branches and pads, 690 gate copies with 646 enable copies, and 101 repair
buffers, less 51 placement buffers that it removes. The route stage's slew and
hold rounds add 1,546 more (1,183 hold buffers, 355 slew buffers and 8 setup
buffers), and detailed routing, the final stage and the ECO add none, since the
ECO repairs by Vt twins in place. Of the 14,656 cells gained from synthesis to
the signed-off layout, 6,370 are hold buffers, 4,489 belong to the clock tree
with its branches, pads, gate copies and enable copies, and 5,159 are port,
placement, repair and scan buffers, against the 1,362 synthesis buffers that
placement took out.


Power grid and IR drop
======================

The tiles route signals and their supply on M1 to M6. The top routes signals
on M1 to M7 and carries its grid on M8 and M9, and reaches the tile M6 straps
through M7. The static IR drop limit of 3% per rail is shared between the
levels because their drops add. A cell inside a tile sees the top drop at the
tile supply pins plus the tile drop. The tile current flows only a few
micrometres on its own straps, while the top carries the current of the whole
engine from the bump feed points, so the split is 0.6% inside the tile and 2.4%
at the top. The top drop is judged from feed points on the M9 straps under the
supply bumps of the NPU (see :doc:`integration`), and never with the whole
strap set as the source.

At full rate each ``fakeram_256x128`` takes 1.2 mW and each
``fakeregfile_128x64`` 0.6 mW, which is 8 x 1.2 + 9 x 0.6 = 15 mW of macro
power. The logic power comes from the activity of the bench run workload. In
the top's analysis each memory draws the power of its Liberty view plus these
1.2 or 0.6 mW, so the top's figure is pessimistic.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - measured
     - run
   * - tile
     - 0.6%
     - 0.26%, fed at the top's vias onto the tile straps
     - tile sign-off run
   * - top
     - 2.4%
     - 2.198% on ``VDD``, 1.841% on ``VSS``
     - whole sign-off run of the third route (run 011)

Vt mix and leakage
==================

Synthesis maps to RVT, so flip-flops and clock buffers are RVT, and LVT and
SLVT are used for repair. The flow closes with setup margin at the slow corner
(20 ps after the clock tree), because the later move back to RVT takes slack
from near-critical paths. After routing, a Vt recovery stage swaps LVT and
SLVT cells back to RVT while the extracted setup slack at SS stays above 10
ps. The mix must end with SLVT at most 25% and RVT at least 35% of the
standard cells, not counting taps, fill and decap, with timing met. The TT
leakage is reported before and after that stage, and the top is closed on the
recovered tile views.

.. list-table::
   :header-rows: 1

   * - tile (``make kpc_tile-final``)
     - before recovery
     - after recovery
   * - RVT, LVT, SLVT
     - 93.3%, 3.6%, 3.1%
     - 96.2%, 1.4%, 2.4%
   * - leakage at TT
     - 16.90 uW
     - 14.08 uW
   * - setup WNS at SS
     - +29.9 ps
     - +11.1 ps

The recovery swapped 835 of the 1,928 LVT and SLVT cells (the tile of run
014).

Verification
============

The specification and the NumPy model come before the RTL. The self-checking
testbench drives the four interfaces and both reset pins, compares every
result beat with vectors from the model and checks the tile where it stands in
the top. The test inputs are generated from the model into ``tests/cases/``.
A run may chain several tests in one simulation (``+test=layers,weight_order``),
because the sign-off tool takes at most 12 runs. The tests are listed below.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - workload
     - sustained points at full rate, ``FIGURE cycles_per_point`` and
       ``FIGURE lanes``, activity for power
   * - stalls (two seeds)
     - random gaps on both inputs and single-cycle ``res_ready`` pulses
   * - long_stalls
     - ``res_ready`` held low for many points, nothing lost or repeated
   * - layers
     - a second weight set and a shift write waiting at the ports while the
       first layer runs, both taken at the first idle cycle and compared
   * - registers
     - every register, dropped writes, unlisted addresses, weight row count
       and restart, accesses during and after a run
   * - resets (three seeds)
     - each reset alone and both together at the minimum length in traffic,
       an access raised during ``rst_n``, ``rst_n`` while a point's result
       beats drain, first access after each reset
   * - handshake
     - a reset at each step of one register write
   * - start_during_load
     - ``START``, alone and with ``WEIGHT_RESTART``, after 1,000 of 1,920
       beats: dropped and flagged, no run, the finished load then runs
   * - last_beat_sweep
     - the last weight beat at seven offsets around the ``START`` access:
       either the start is dropped or the run uses the complete set
   * - weight_order
     - one load, then two loads back to back with no register access,
       ``WEIGHT_ROW`` read throughout, each run matched to the last set
   * - busy_writes
     - ``POINT_COUNT`` and ``START`` written during a run are dropped and
       flagged, and the run ends after its own count
   * - back_to_back
     - accesses with ``cfg_req`` held through the acknowledge, and with it
       low for 1 to 4 cycles, each performed exactly once
   * - cfg_reset_sweep
     - ``cfg_rst_n`` at its minimum length from each ``cfg_clk`` cycle of a
       write, at 10 and 13 ns, every register read back after each step
   * - core_reset_sweep
     - ``rst_n`` at its minimum length from each ``clk`` cycle of a read of
       ``ID``, a read and a write of ``KPOINT_XY[5]``, at 10 and 13 ns
   * - cases
     - one_channel, extremes, sparse, shift_max, requant_edges, wide_range
   * - long_run
     - the workload repeated past 128 points, then points held for the next
       run

SVA assertions check the two cycles from a tile port to its accumulator, the
five cycles from coordinate data to every tile port, and a stable output
buffer during a drain. They hold in every bench run.

.. list-table::
   :header-rows: 1

   * - result
     - value
     - run
   * - cycles per point, lanes
     - 256, 16
     - bench run workload in ``signoff run`` with ``--only mutants``
   * - mutants caught
     - 28 of 30 over the design, 20 of 20 on control logic
     - ``signoff run`` with ``--only mutants``
   * - code coverage
     - 533 of 533 lines, 186 of 186 branches
     - ``signoff run`` with ``--only coverage``

Separate scripts shift a pattern through every scan chain, run a short
four-state simulation in which no control output is unknown after reset, time
the flat design across both levels and measure utilization and the Vt mix of
each level. The floorplan check holds a placed database to the orientation,
halo, channel, utilization and pin-side rules.
