==========================
Kernel-point engine ports
==========================

The engine (``kpc_engine``) has four interfaces on the core clock ``clk`` and
one register port on its own clock ``cfg_clk``. Everything on ``clk`` is a
valid/ready stream: a beat is transferred at a rising edge of ``clk`` at which
both valid and ready are 1. A source holds its valid and data stable from the
cycle valid rises until the transfer. The engine never withdraws a valid beat.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 937.5 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``nbr_valid``, ``nbr_ready``, ``nbr_data``
     - in, out, in
     - 1, 1, 128
     - clk
     - neighbor stream
   * - ``wgt_valid``, ``wgt_ready``, ``wgt_data``
     - in, out, in
     - 1, 1, 128
     - clk
     - weight load
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 256
     - clk
     - results
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 10 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 16, 32
     - cfg_clk
     - register request
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - cfg_clk
     - register acknowledge and read data
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 9, 9
     - clk, cfg_clk
     - scan; held at 0 in functional use

Function
========

A center point has 32 neighbor slots. Neighbor ``n`` has relative coordinates
``(dx, dy, dz)`` (INT16) and 64 INT8 features ``f[n][i]``. Unused slots carry
zero features. The engine holds 15 kernel points ``(kx, ky, kz)`` (INT16), a
64-entry table ``T`` of UQ0.8 weights, a correlation shift ``s_c`` and a
requantize shift ``s_q``, and per tile ``t`` (0 to 7) a weight set ``W``.

For kernel point ``k`` and neighbor ``n``::

    d2     = (dx - kx)^2 + (dy - ky)^2 + (dz - kz)^2       exact, 34 bits unsigned
    index  = min(d2 >> s_c, 63)
    w[n][k] = T[index]                                      UQ0.8, 0 to 255

Tile ``t`` handles input channels ``8t`` to ``8t + 7``. For its local channel
``c`` (0 to 7, input channel ``i = 8t + c``)::

    acc[k][c] = sum over n of w[n][k] * f[n][i]             21-bit signed, exact
    q[k][c]   = sat8((acc[k][c] + r) >>> s_q)               r = 2^(s_q - 1) if s_q > 0, else 0
    p_t[o]    = sum over k < 15, c < 8 of q[k][c] * W_t[k][c][o]   22-bit signed, exact

``>>>`` is an arithmetic shift and ``sat8`` saturates to -128 .. 127, so the
rounding is half up. The result of output channel ``o`` (0 to 31) is the sum of
the eight tiles' ``p_t[o]``, sign-extended to INT32. No intermediate value can
overflow its width.

Neighbor stream
===============

A point is 160 beats: for each neighbor ``n`` = 0 to 31 in order, one
coordinate beat and then four feature beats. There is no framing signal. The
engine counts beats from reset.

.. list-table::
   :header-rows: 1

   * - beat
     - ``nbr_data`` bits
     - content
   * - coordinate
     - 15:0, 31:16, 47:32
     - ``dx``, ``dy``, ``dz`` (two's complement); bits 127:48 are ignored
   * - feature ``b`` (0 to 3)
     - ``8j + 7 : 8j`` for ``j`` = 0 to 15
     - INT8 feature of input channel ``16b + j``

The engine holds up to four points. ``nbr_ready`` is 1 while a point slot is
free or a point is partly received. It can be 0 for single cycles before the
last beat of a point while no other slot is free. A slot is taken by the first beat of a point and freed when the point's
processing has read it for the last time, 256 cycles after the point starts.
Points are accepted whether or not a run is active. They are processed, and
their results returned, in arrival order.

Weight load
===========

Weight beats fill the eight kernel weight memories. The engine counts accepted
beats in ``WEIGHT_ROW``. Beat ``m`` (0 to 1919) is row ``r = m mod 240`` of tile
``t = m div 240``. Row ``r = 2(8k + c) + h`` holds
``W_t[k][c][16h + j]`` in ``wgt_data[8j + 7 : 8j]`` for ``j`` = 0 to 15, with
``k`` the kernel point (0 to 14), ``c`` the tile's local channel and ``h`` the
half of the output channels. After beat 1919 the count returns to 0, so loads
of whole sets follow each other without a register access. ``WEIGHT_RESTART``
and beats in flight meet in no defined order: a beat transferred within two
cycles of the restart may take its row from either count, so a restart is
written only while the weight source is paused, and it may abandon a partly
loaded set.

``wgt_ready`` is 1 only while the engine is idle (``STATUS.BUSY`` is 0) and out
of reset. It falls in the cycle after the ``START`` access is performed and
rises in the cycle after ``BUSY`` clears. A load is exactly 1,920 beats, and
a run can start only between loads (see Runs). A beat accepted before
that is written before the run reads its first weight row. Weight memories are
not cleared by reset.

Results
=======

Each point gives four beats. Beat ``b`` carries output channels ``8b`` to
``8b + 7``, channel ``8b + j`` in ``res_data[32j + 31 : 32j]``. ``res_ready``
may change in any cycle, including single-cycle pulses, and each beat is
transferred exactly once. ``res_valid`` and ``res_data`` come from flip-flops.

The result buffer holds eight beats. A point starts only when four beats of
the buffer are free of earlier points' claims, so a slow result consumer
slows the stream and never loses or repeats a beat. With ``res_ready`` held at
1 and the stream at full rate, the engine completes one point every 256
cycles.

Register port
=============

An access is a four-signal handshake on ``cfg_clk``. The master raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds all four
stable until the cycle in which ``cfg_ack`` is 1. ``cfg_ack`` is 1 for exactly
one cycle for each access. ``cfg_rdata`` is valid in that cycle and holds
until the next acknowledge or ``cfg_rst_n``. For a write it returns the
register as it stood before the write. It is 0 after ``cfg_rst_n``. If
``cfg_req`` is still 1 in the cycle after the acknowledge, a new access
begins with the values present then. The latency is not fixed. Counted from
the cycle in which the access begins, or from the end of the 31-cycle pause
after ``rst_n`` if that is later, it is at most 7 cycles of ``cfg_clk`` plus
10 cycles of ``clk`` while neither domain is in reset. This bound includes the
one-cycle uncertainty of both synchronizers.

Each access is performed in the ``clk`` domain in a single ``clk`` cycle. A
read returns the register as it stood in that cycle, and a write takes effect
at its end, so an access is ordered exactly against the engine's own updates.

Registers
---------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.
Unused bits read 0. Every register resets to the value shown on ``rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4B504301
     - constant
   * - 0x0001
     - ``CONTROL``
     - WO
     - 0
     - bit 0 ``START``: write 1 to start a run; bit 1 ``WEIGHT_RESTART``:
       write 1 to set ``WEIGHT_ROW`` to 0; reads 0
   * - 0x0002
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``BUSY`` (RO); bit 1 ``WRITE_DROPPED`` (sticky, write 1 to clear)
   * - 0x0003
     - ``POINT_COUNT``
     - RW
     - 0
     - bits 15:0, points in a run
   * - 0x0004
     - ``CORR_SHIFT``
     - RW
     - 0
     - bits 5:0, ``s_c``
   * - 0x0005
     - ``REQ_SHIFT``
     - RW
     - 0
     - bits 4:0, ``s_q``
   * - 0x0006
     - ``POINTS_DONE``
     - RO
     - 0
     - bits 15:0, points of the current or last run whose last result beat
       has entered the result buffer
   * - 0x0007
     - ``WEIGHT_ROW``
     - RO
     - 0
     - bits 10:0, weight beats accepted, modulo 1920
   * - 0x0100 + 2k
     - ``KPOINT_XY[k]``, k = 0 to 14
     - RW
     - 0
     - bits 15:0 ``kx``, bits 31:16 ``ky``
   * - 0x0101 + 2k
     - ``KPOINT_Z[k]``
     - RW
     - 0
     - bits 15:0 ``kz``
   * - 0x0200 + m
     - ``TABLE[m]``, m = 0 to 15
     - RW
     - 0
     - entry ``4m + j`` in bits ``8j + 7 : 8j``

Runs
----

Writing ``START`` while idle sets ``BUSY``, clears ``POINTS_DONE`` and
starts a run of ``POINT_COUNT`` points, taken from the neighbor stream in
arrival order. ``BUSY`` clears in the cycle after the last point's last result
beat has entered the result buffer, or three cycles after the ``START``
access if ``POINT_COUNT`` is 0. ``BUSY`` reads 1 from the first access that
follows the ``START`` access and 0 from the cycle in which it clears. A
``START`` performed in that cycle starts the next run, and ``wgt_ready`` then
stays 0. The results of the run may still be waiting on ``res_data`` then.

While ``BUSY`` is 1, writes to ``CONTROL``, ``POINT_COUNT``, ``CORR_SHIFT``,
``REQ_SHIFT``, ``KPOINT_*`` and ``TABLE`` are dropped and set
``WRITE_DROPPED``. A second ``START`` and a new point count therefore never
reach a run in progress, and the run ends after the count latched at its
start. Reads are always allowed. A write of 1 to
``STATUS.WRITE_DROPPED`` clears it at any time.

A ``CONTROL`` write with ``START`` set is also dropped, and sets
``WRITE_DROPPED``, while a weight load is in progress. That is the case when
``WEIGHT_ROW`` is not 0 in the cycle in which the access is performed, or a
beat is transferred in that cycle or the one before it. ``WEIGHT_RESTART`` in
the same write is dropped with it. ``wgt_ready`` is 0 in the cycle after such
an access, whether it was dropped or not, and after a dropped ``START`` only
in that cycle. No beat can therefore slip in between the check and the run.

Resets
======

``rst_n`` and ``cfg_rst_n`` may change at any time. Each is sampled by a
two-flip-flop synchronizer in its own domain, and every register resets
synchronously, so a reset takes effect only while its clock runs. The
stages of these reset synchronizers have no reset. The tiles receive ``rst_n``
through registers in the spine.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_n``
     - 4 cycles of ``clk``
     - every control register, valid bit, pointer and counter of the
       ``clk`` domain: registers, point slots, pipelines, result buffer,
       weight row count, the ``clk`` side of the register handshake. Data
       registers and memory contents are kept.
   * - ``cfg_rst_n``
     - 3 cycles of ``cfg_clk`` and 4 cycles of a running ``clk``
     - the ``cfg_clk`` side of the register port only
   * - both
     - each its own minimum, in any order and overlap after power-up
     - as both rows

At power-up, ``rst_n`` is released only after ``cfg_rst_n`` has been low for
its minimum with ``cfg_clk`` running. After that, either reset may be asserted
alone.

Port behaviour around ``rst_n``: ``nbr_ready``, ``wgt_ready`` and ``res_valid``
are 0 from the third rising edge of ``clk`` after ``rst_n`` falls. ``nbr_ready``
and ``wgt_ready`` rise right after the fifth rising edge after ``rst_n`` rises,
where their own rules allow it, and ``res_valid`` stays 0 until at least that
edge. An edge that meets the first synchronizer stage inside its setup and
hold window can add one edge to either count. They enter reset one cycle before
the logic behind them and leave it one cycle after, so no beat is accepted or
offered at an edge where that logic is in reset. Beats transferred before
the ports entered reset are lost, as are results not yet transferred and a
partly received point.

Register port around resets:

* ``cfg_ack`` is 0 from the third rising edge of ``cfg_clk`` after
  ``cfg_rst_n`` falls until at least the fifth rising edge after it rises,
  with the same one-edge uncertainty as the core ports. A request held across the
  release is served normally. ``cfg_rdata`` may change from the fall of
  ``cfg_rst_n`` and reads 0 from the fourth rising edge of ``cfg_clk`` after
  it, or the fifth with the same uncertainty.
* ``cfg_rst_n`` during an access ends it without an acknowledge. The access
  is either performed completely or not at all.
* ``rst_n`` during an access (one whose acknowledge comes after ``rst_n``
  falls) delays it, unless the ``clk`` side had already performed it and its
  completion has already reached the ``cfg_clk`` side. Such an access is
  acknowledged with the result of that performance, which can happen up to
  the end of the 31-cycle pause below. Otherwise the access is performed
  after the ``clk`` domain leaves reset, on the reset register values, and a
  read returns that second value. An access that the ``clk`` side had already
  performed can so be performed twice.
* When both resets meet an access, the access may or may not take effect.
* No access is performed while the ``clk`` domain is in reset, nor in the
  first 31 cycles of ``clk`` after it leaves reset. The pause lets the
  ``cfg_clk`` side finish sampling the read data of an access performed
  before the reset, so a repeated read returns the second value. It holds for
  any ``cfg_clk`` period up to 13 ns.

Tile ports
==========

``kpc_tile`` is hardened once and placed eight times. Its ports are synchronous
to ``clk``. Every input is captured by a flip-flop at its pin and every output
leaves from a flip-flop. Cycle numbers below count the cycle in which a value
is present at the tile's input port, so a value present in cycle ``u`` is in
the pin register from the end of cycle ``u``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock; synchronous reset from the spine, active low
   * - ``agg_valid``, ``agg_first``, ``agg_last``, ``agg_bank``
     - in
     - 1 each
     - aggregation word control
   * - ``agg_weight``
     - in
     - 16
     - two UQ0.8 weights: bits 7:0 for the pair's first kernel point, 15:8 for the second
   * - ``agg_feature``
     - in
     - 64
     - eight INT8 features of one neighbor, local channel ``c`` in bits ``8c + 7 : 8c``
   * - ``mat_valid``, ``mat_first``, ``mat_last``, ``mat_bank``, ``mat_half``
     - in
     - 1 each
     - matrix word control
   * - ``mat_select``
     - in
     - 4
     - requantized value ``8k' + c`` of the bank (``k'`` = 0 or 1 within the pair)
   * - ``mat_weight``
     - in
     - 128
     - one weight row, byte ``j`` for output channel ``16 * mat_half + j``
   * - ``drain_start``
     - in
     - 1
     - starts the drain of the output buffer
   * - ``req_shift``
     - in
     - 5
     - requantize shift ``s_q``, static during a run
   * - ``part_valid``, ``part_data``
     - out
     - 1, 22
     - drained partial sums, two's complement
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1 each
     - scan

Reset. ``rst_n`` is captured by a pin register like every other input, so a
word in cycle ``u`` is dropped if ``rst_n`` is low in cycle ``u - 1`` or ``u``.
The bank write of an ``agg_last`` word and the output buffer copy of a
``mat_last`` word are also dropped if ``rst_n`` is low in cycle ``u + 1``.
``rst_n`` low in cycle ``u`` ends any drain, and ``part_valid`` is 0 from cycle
``u + 2``.

Aggregation. A word with ``agg_valid`` in cycle ``u`` updates the 16
accumulators ``acc[k'][c]`` at the end of cycle ``u + 2``: each is loaded with
(``agg_first``) or increased by ``weight[k'] * feature[c]``. A valid word with
``agg_last`` also writes ``q[k'][c]`` of the final sums into bank ``agg_bank``
at the end of cycle ``u + 3``, using ``req_shift`` as present in cycle ``u``.

Matrix. A word with ``mat_valid`` in cycle ``u`` reads value ``mat_select``
of bank ``mat_bank`` and updates partials ``16 * mat_half + j`` (``j`` = 0 to
15) at the end of cycle ``u + 2``: each is loaded with (``mat_first``) or
increased by ``q * mat_weight[8j + 7 : 8j]`` (both signed). A matrix word may
read a bank from 4 cycles after the ``agg_last`` word that filled it, until
the cycle of the next ``agg_last`` word for the same bank. A word without
``mat_valid`` changes no partial. A word with ``mat_last`` (valid or not) copies
all 32 partials, including any update by that word, into the output buffer at
the end of cycle ``u + 3``.

Drain. ``drain_start`` in cycle ``u`` makes ``part_valid`` 1 in cycles
``u + 2`` to ``u + 33`` with ``part_data`` equal to partial ``i`` of the output
buffer in cycle ``u + 2 + i``. A ``drain_start`` during a drain restarts it
at partial 0. A drain must start at least 4 cycles after the
``mat_last`` word whose copy it drains and end before the next copy.

The engine's schedule, for 16 lanes (per point starting at ``S``, the cycle of the first
coordinate read): aggregation words of pair ``j`` (kernel points ``2j`` and
``2j + 1``; pair 7 holds 14 and a pad of weight 0) reach the tile in cycles
``S + 5 + 32j + n`` for neighbor ``n``, with ``agg_bank = j mod 2``. Matrix row
``i`` (0 to 31) of pair ``j`` reaches the tile in cycle ``S + 40 + 32j + i``,
with ``mat_select = i div 2``, ``mat_half = i mod 2``, ``mat_bank = j mod 2``,
weight memory row ``32j + i``, ``mat_first`` on rows 0 and 1 of pair 0,
``mat_valid`` 0 on rows 240 to 255 and ``mat_last`` on row 255.
