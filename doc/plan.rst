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
     - size (estimate)
   * - tile
     - ``kpc_tile``
     - 8 of one master
     - aggregation, requantize, matrix stage and drain for 8 input channels
     - about 27,000 cells
   * - top
     - ``kpc_engine``
     - 1
     - stream input, correlation, sequencer, reduction, result FIFO,
       register port, weight load, 17 SRAM macros
     - about 17,000 cells of its own

The placed engine holds about 8 x 27,000 + 17,000 = 233,000 cells and the 17
macros.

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
     - skid buffer, slot pointers, beat count
   * - correlation
     - top, spine center
     - two exact squared distances, shift, clamp, two table reads
     - 15 kernel points, 64-entry table
   * - sequencer
     - top, spine center
     - one control word to all tiles, memory addresses
     - point and pair counters, result credits
   * - aggregation
     - tile
     - 16 products UQ0.8 x INT8 into 16 accumulators
     - 16 x 21 bits
   * - requantize
     - tile
     - shift, round half up, saturate
     - two banks of 16 INT8
   * - matrix
     - tile
     - 16 products INT8 x INT8 into partials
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
     - result FIFO of 8 beats
   * - weight load
     - top, south
     - one row into one weight memory
     - row count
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

The lane count ``LANES`` is planned at 16 and may fall to 12 if the first
synthesis demands it. A row of 16 bytes fixed to 16 lanes would then take two
cycles and a point 512 cycles. Below 16 lanes the 4,096 products of a tile and
point therefore run as one sequence, ordered by value and then by output
channel. Lane ``i`` takes element ``base + i`` through a two-row buffer and a
rotator, and the sequence continues across pairs and points, so a point takes
4,096 / ``LANES`` cycles on average (about 341 at 12 lanes). The tile port
schedule in :doc:`interface` is the one for 16 lanes.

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
     - 17 bits
   * - squared distance
     - 0 to 3 x 65,535\ :sup:`2` = 12,884,508,675, below 2\ :sup:`34`
     - 34 bits unsigned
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
   * - engine sum, 8 tiles
     - -15,605,760 to 15,728,640, within 2\ :sup:`24`
     - 25 bits, sign-extended to 32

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
     - coordinate memory read, then the three differences to both kernel points
     - spine center
   * - C + 1
     - three squares and their sum, compressed in carry-save form
     - spine center
   * - C + 2
     - final add, shift by ``s_c`` and clamp to 63
     - spine center
   * - C + 3
     - table read, two UQ0.8 weights
     - spine center
   * - C + 4
     - column feeder register for weights, feature memory read
     - spine, in the column
   * - C + 5
     - tile pin register
     - tile
   * - C + 6
     - 16 products
     - tile
   * - C + 7
     - accumulator add, written at the eighth edge
     - tile

The feature memory is read in C + 4 and its data are registered in the column
feeder beside the weights, so features and weights reach the tile pins in the
same cycle. Each accumulator closes its 21-bit add in one cycle. The macro
read takes 218 ps in the typical view and 240 ps with the 10% derate, so the
subtract in cycle C has about 937.5 - 240 - 28 - 20 = 650 ps after the
uncertainty and a setup of about 20 ps. The wire from the table register to
the farthest column feeder, about 190 um, has cycle C + 4 to itself.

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
   * - S + 256
     - first coordinate read of the next point
   * - S + 280 to S + 295
     - pad rows, lanes gated
   * - S + 295
     - last matrix word (``mat_last``)
   * - S + 298
     - partials copied to the output buffer
   * - S + 299
     - ``drain_start`` to column 0, at the earliest
   * - S + 301 + i
     - partial ``i`` leaves the tiles of column 0
   * - S + 301 + c + i
     - partial ``i`` leaves the tiles of column ``c``
   * - S + 305 + i
     - sum of output channel ``i`` at the east end
   * - about S + 337
     - last result beat written into the result FIFO

A bank is read by the matrix stage from S + 40 + 32j to S + 71 + 32j and
rewritten at S + 103 + 32j, so the two banks never collide, also across points.

Reduction and results
=====================

Each tile drains its 32 partials at one per cycle in output-channel order.
Column ``c`` adds its two tiles' partials to the registered sum from column
``c - 1`` and passes the result east through one register. The drain start
passes east through the same registers, so column ``c`` starts its drain ``c``
cycles after column 0 and adds partials of the same output channel. No adder
has more than three inputs, and no wire crosses more than one column in a
cycle. At the east end the 25-bit sums are sign-extended and collected into
beats of eight, beat ``b`` holding output channels ``8b`` to ``8b + 7``.

Result FIFO
-----------

The last beat of a point enters the FIFO about 337 cycles after the point
starts: 295 cycles to the last matrix word, 4 to the drain start, 2 + 31 for
column 0 to drain, 3 more for column 3, and 2 for the east end. This latency
lies between one and two point periods (256 < 337 < 512), so at full rate the
results of two points are in flight at once, and the FIFO holds 8 beats.

Credits protect the FIFO. A point takes 4 credits when it starts, and a credit
returns when a beat leaves on ``res_data``. With 4 beats of space the next
point would wait for the previous point's last beat, and the rate would fall to
about one point per 340 cycles. Because a point only starts with its space
reserved, the datapath never stalls inside a point, and no stall signal fans
out across the spine.

The output register and the FIFO pop take ``res_ready`` straight from the pin.
A registered copy would let the output register learn of a transfer one cycle
late and offer the same beat twice. The path has 937.5 - 375 - 28 = 534 ps
less setup and drives the enables of 257 output flip-flops, so the output stage
sits against the east edge.

Port registers
==============

Every functional input except ``res_ready`` is captured by a flip-flop next to
its pin, and every functional output leaves from one. ``nbr_ready``,
``wgt_ready`` and ``res_valid`` come straight from flip-flops, and the stream
and weight inputs land in two-entry skid buffers. The neighbor stream budget
of 610 ps leaves 937.5 - 610 - 28 = 299.5 ps less setup for the wire from the pin
to its register, and the same for the ready flip-flop to its pin, so these
registers sit at the west edge. The budgets of every interface are listed in
:doc:`integration`.

Control and registers
=====================

The sequencer sends one control word per cycle to all tiles (``agg_*``,
``mat_*``, ``drain_start``) with the memory addresses. This word is the only
global control, and it is registered in each column beside the feeder.

The register file holds the kernel points, the table, both shifts, the point
count, start and status. It sits in the ``clk`` domain next to the correlation
unit, so the correlation and requantize logic read it without a crossing.
Writes while ``BUSY`` is 1 are dropped, and ``BUSY`` clears only after the last
point's last beat has entered the result FIFO. At that time the last matrix
row has been read, so a weight load or shift write that follows cannot reach a
point in progress. Weight beats are accepted only while the engine is idle.

Register crossing
-----------------

The ``cfg_clk`` side captures ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` when
an access begins and raises a request level. The level crosses into ``clk``
through a two-flop synchronizer. The ``clk`` side performs the access in one
cycle, loads a read-data register and raises a done level, which crosses back
through a two-flop synchronizer. The ``cfg_clk`` side then pulses ``cfg_ack``,
loads ``cfg_rdata`` from the read-data register and lowers its request, and the
``clk`` side lowers done when it sees the request low. A new access begins only
when the synchronized done is low. The captured request fields and the
read-data register are stable for at least two cycles of the receiving clock
before they are sampled, so they cross as qualified buses.

The request and done synchronizers, the done flip-flop and the read-data
register in the ``clk`` domain take no reset from ``rst_n``. They keep
following the handshake while the ``clk`` logic is in reset, and no access is
performed then. An access in flight across ``rst_n`` is therefore performed
once, before the reset or after it, and ``cfg_rdata`` never mixes two values.
The ``cfg_clk`` side sets its done synchronizer to 1 on ``cfg_rst_n``, so after
that reset it waits for the real done level to be seen low before it begins an
access.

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
top tree is balanced to the tile clock pins with the tile insertion delay
subtracted, and flat timing across both levels checks the result. The timing
uncertainty is 28 ps for setup and 8 ps for hold.

The two clocks meet only in the register crossing. Its level and bus paths are
constrained with a datapath-only maximum delay of one ``clk`` period, which
keeps the skew between bus bits well under the two-cycle synchronizer latency.
There is no other path between the clocks.

Clock gates are instantiated through a wrapper around the ICGx cells with
``scan_en`` on the test enable. Every register bank that has an enable is gated
(accumulators, requantize banks, partials, output buffer, stream staging,
register file, result FIFO). The gate enable of a bank with reset values
includes the reset term, so the bank is clocked while its reset is asserted.

Resets
======

The scan flip-flops of ASAP7 have no asynchronous reset, so every register
resets synchronously. Each reset pin feeds only a two-flop synchronizer in its
own domain. In the ``clk`` domain the synchronizer output drives the port
flip-flops and one distribution stage. That stage consists of the ``rst_n``
pin register inside each tile and one register in each spine column and at
the center for the top logic, so all logic behind the ports enters and leaves
reset at the same edge. The port flip-flops (``nbr_ready``, ``wgt_ready``,
``res_valid``) enter reset one cycle before that logic, from the synchronizer
output, and stay in reset until one cycle after it, through one more
register. No port
accepts a beat at an edge where the logic behind it is in reset. The
``cfg_clk`` side follows the same pattern for ``cfg_ack``.

The minimum low time follows from the synchronizer alone. A low pulse longer
than one period plus the setup and hold window of the first stage is sampled
cleanly at least once, so two periods of the domain's own clock always reset
the whole domain. A shorter pulse resets the whole domain or none of it,
because one synchronizer output drives every reset. One reset edge clears each
pipeline, because every valid bit, pointer and counter has a synchronous
reset, and the register crossing needs no reset as described above. The binding minimum low times are those of :doc:`interface`,
and they include this requirement.

A reset clears the registers of its domain and keeps the memory contents, so
``rst_n`` frees the point slots and empties the result FIFO.

Scan
====

Nine chains are stitched by clock domain and placement. Chains 0 to 7 are in
the ``clk`` domain, and chain ``t`` threads tile ``t``'s single chain and a
share of the top flip-flops near that tile. Chain 8 holds the ``cfg_clk``
flip-flops. In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` held
at 1. No chain ends on the first stage of a synchronizer. The chain lengths
are set at scan insertion and stated in the README.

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
itself, with plain overwrite and a defined read during write. The models in
the PDK do not serve, because the single-port model ORs each write into the old
word and the register-file model has the wrong ports. A memory read during
write never occurs in normal operation. Slots keep the stream and the
correlation reads apart, and weight rows are written only while the engine is
idle.

The only timing view of the macros is one typical Liberty file, so the macros
carry a 10% derate, and every figure that rests on them is an estimate. The
signal pins are M4 squares on the left edge of the LEF, and M4 is horizontal
and right-way only. The macros therefore stand upright in R0, MX, MY or R180
with the pin edge facing a vertical lane of standard cells, and a quarter turn
is never used. The read data of the weight memory are in the lower 37 um of
the pin edge, and the memories of the upper tiles are placed MX so that their
read data face the upper tile. The macro supply pins are horizontal M4
stripes, joined from the grid above.

Floorplan
=========

The tile is a rectangle of about 2:1 with every signal pin on its long south
edge. The upper row holds tiles 0, 2, 4 and 6 from west to east, and the lower
row holds tiles 1, 3, 5 and 7 mirrored about the x axis, so that all pins face
the spine between the rows. Column ``c`` holds tiles ``2c`` and ``2c + 1``,
which take input channels ``16c`` to ``16c + 15``. The channels between tiles
are plain and at most 10 um wide.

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
   * - measured at first synthesis
     - see the README
     -

The tile utilization counts standard cells over the core. The top utilization
counts standard cells, SRAM macros and the eight tile footprints over the core,
as the flow does. The tiles take 8 x 6,670 = 53,400 um\ :sup:`2`, the macros
8 x 1,404 + 9 x 281 = 13,800 um\ :sup:`2` and the top cells about 2,400
um\ :sup:`2`, so 52% gives 69,600 / 0.52 = 133,800 um\ :sup:`2`. A 2:1
rectangle of that area is 517 x 259 um. These figures are estimates, and the
first synthesis replaces them. The project measures both utilizations with its
own script.

Spine
-----

The spine is 143 um high and spans the die. Each column holds its two weight
memories upright side by side, the upper tile's near the top of the spine and
the lower tile's near the bottom, each 84 um of the 143 um. Its two feature
memories stand in a third upright stack of 2 x 33.6 um. With 2 um halos the
macros take about 2 x 20.7 + 12.4 = 54 um of the 123 um, which leaves about 60
um of standard cells after the pin-side lanes. These cells hold the column
feeder, the reduction adder, the stream write taps and the pin-side logic of
the memories. The stream input stage sits at the west end, the correlation
unit, coordinate memory, register file and sequencer at the center between
columns 1 and 2, and the last reduction stage, result FIFO and output
registers at the east end. The tile row leaves 517 - 490 = 27 um beside the
tiles, which the two end stages use. Every macro has a halo of at least 2 um,
and its pin edge faces standard cells.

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

The tile places 255 pins on 115 um, one per 0.45 um, which uses a small share
of the M3 and M5 tracks (0.036 and 0.048 um pitch). The 130 weight pins share
the 10 um central channel on M5 and M7.

Power grid and IR drop
======================

The tiles route signals and their supply on M1 to M6. The top routes signals
on M1 to M7 and carries its grid on M8 and M9, and reaches the tile M6 straps
through M7. The static IR drop limit of 3% per rail is shared between the
levels because their drops add. A cell inside a tile sees the top drop at the
tile supply pins plus the tile drop. The tile current flows only a few
micrometres on its own straps, while the top carries the current of the whole
engine from the bump feed points, so the split is 0.8% inside the tile and 2.2%
at the top. The top drop is judged from feed points on the M9 straps under the
supply bumps of the NPU (see :doc:`integration`), and never with the whole
strap set as the source.

At full rate each ``fakeram_256x128`` takes 1.2 mW and each
``fakeregfile_128x64`` 0.6 mW, which is 8 x 1.2 + 9 x 0.6 = 15 mW of macro
power. The logic power comes from the activity of the bench run workload.

Vt mix and leakage
==================

Synthesis maps to RVT, so flip-flops and clock buffers are RVT, and LVT and
SLVT are used for repair. The flow closes with setup margin at the slow corner,
because the later move to at least 35% RVT takes slack from near-critical
paths. After routing, a Vt recovery stage swaps cells by slack at each level
until SLVT is at most 25% and RVT at least 35% of the standard cells, not
counting taps, fill and decap, with timing met. The TT leakage is reported
before and after that stage, and the top is closed on the recovered tile
views.

Verification
============

The specification and the NumPy model come before the RTL. The self-checking
bench drives the four interfaces and both reset pins, compares every result
beat with vectors from the model and checks the tile where it stands in the
top. Its runs are listed below.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - workload
     - sustained points at full rate, ``FIGURE cycles_per_point`` and
       ``FIGURE lanes``, activity for power
   * - stalls
     - random stalls on every interface, single-cycle ``res_ready`` pulses
   * - long stalls
     - ``res_ready`` held low for many points, nothing lost or repeated
   * - two weight sets
     - a second weight set loaded over the first, both compared
   * - registers
     - every register, dropped writes, accesses on the first idle cycle
   * - resets
     - each reset alone and both together at the minimum length, in traffic,
       in every cycle of a register crossing, first access after each reset
   * - case one_channel
     - weights nonzero for one output channel only
   * - case extremes
     - coordinates, features and weights at the ends of their ranges
   * - case sparse
     - unused neighbor slots with zero features
   * - case shift_max
     - both shifts at their largest values

The bench also asserts the 8-cycle bound from coordinate read to accumulator.
Separate scripts shift a pattern through every scan chain, run a short
four-state simulation in which no control output is unknown after reset, and
time the flat design across both levels.
