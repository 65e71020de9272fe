=============
Design review
=============

Each row is a fault of the architecture plan shown by a concrete case worked
through it before design work. The cases were worked by reading the plan
against the requirements and the LEF and Liberty files of the PDK, without a
flow run or a simulation. Every fix is part of :doc:`plan`. The last column
names the test or run that covers the finding, and the status stays open until
that run has been made on the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 18 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-01
     - Every tile drains output channel ``o`` in the same cycle, but the
       registered sum of column 0 reaches column 1 one cycle later, when
       columns 1 to 3 present ``o + 1`` to ``o + 3``. Every result beat mixes
       channels.
     - serious
     - Column ``c`` starts its drain ``c`` cycles after column 0, and
       ``drain_start`` passes east through the reduction registers.
     - bench case one_channel
     - open
   * - DR-02
     - Counted from the coordinate read, the first correlation pipeline
       reached the accumulator in 11 cycles, over the bound of 8 for the path
       that carries the weight fanout.
     - serious
     - Eight stages from the coordinate read, with the feature read moved to
       C + 4.
     - bench assertion on the read-to-accumulate latency, placed timing at the
       slow corner
     - open
   * - DR-03
     - The last result beat of a point enters the FIFO about 337 cycles after
       the point starts. With 4 beats of space the next point waits, and the
       rate falls to about one point per 340 cycles.
     - serious
     - Result FIFO of 8 beats. A point takes 4 credits at its start, and each
       returns when a beat leaves.
     - bench run workload (256 cycles per point), bench run long stalls
     - open
   * - DR-04
     - The single-port model of the PDK ORs each write into the old word and
       starts unknown. A read of the unloaded pad rows 240 to 255 makes every
       partial unknown.
     - serious
     - Own models of both macro types with plain overwrite. Pad rows are never
       read, and the lanes are gated for their cycles.
     - bench run two weight sets, gate-level bench from random memory
       contents
     - open
   * - DR-05
     - With 12 to 15 lanes and byte ``l`` of a row fixed to lane ``l``, a row
       takes two cycles and a point 512 cycles instead of 4,096 / ``LANES``.
     - serious below 16 lanes
     - ``LANES`` stays 16 unless the first synthesis demands less. Below 16
       the products run as one sequence through a two-row buffer and a
       rotator.
     - bench run workload (``FIGURE lanes`` and cycles per point)
     - open
   * - DR-06
     - With ``res_ready`` registered at the pin, the output register learns of
       a transfer one cycle late and offers the same beat twice.
     - serious
     - ``res_ready`` drives the output register enable and the FIFO pop
       directly, within 534 ps less setup, and the output stage sits at the
       east edge.
     - bench run stalls (single-cycle ``res_ready`` pulses), port timing of
       ``res_ready`` at the slow corner
     - open
   * - DR-07
     - ``rst_n`` falls before edge 1, the synchronizer output falls after edge
       2 and every register resets at edge 3, ``nbr_ready`` included, so a
       beat is accepted at edge 3 while its stage resets.
     - serious
     - Port ready and valid flip-flops enter reset one cycle before the logic
       behind them and leave it one cycle after.
     - bench run resets
     - open
   * - DR-08
     - If ``BUSY`` clears when the sequencer issues its last control word, a
       shift write or a weight beat arrives while the last point still reads
       weight rows.
     - minor
     - ``BUSY`` clears only after the last beat of the last point has entered
       the result FIFO.
     - bench run registers (shift write and weight load on the first idle
       cycle)
     - open
   * - DR-09
     - Turned a quarter, the M4 pin squares of a macro lie on a horizontal
       edge of a horizontal right-way-only layer, inside the M4 obstruction
       and 0.013 um from the supply stripes, so no via reaches them legally.
     - serious
     - Macros stand upright in R0, MX, MY or R180, with the pin edge facing
       standard cells.
     - global and detailed route of the top without pin-access errors, CI
       floorplan check (macro orientation)
     - open
   * - DR-10
     - Turned macro rows need 4 x (84 + 33.6) = 470 um of a 480 um die and
       leave no room for halos.
     - serious
     - Upright macros in a 143 um spine (DR-09, DR-11).
     - CI floorplan check (halos and overlaps)
     - open
   * - DR-11
     - Counting the top utilization without the tiles forced a 480 x 175 um
       outline (2.7:1) against the 2:1 rule. Counted as the flow counts it,
       that outline is at 83%.
     - serious
     - The top utilization counts cells, SRAM macros and tile footprints over
       the core, and 52% gives about 517 x 259 um.
     - utilization script at both levels, die area goal at RTL freeze
     - open
