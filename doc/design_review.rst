=============
Design review
=============

Each row is a fault of the architecture plan, shown by a concrete case worked
through the plan against the requirements and the LEF and Liberty files of the
PDK before the RTL was written. Every fix is part of the design described in
:doc:`plan`. The last two columns name the run that covers the finding and its
result on the design as built.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 24 17 17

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
     - bench run cases (one_channel)
     - passes
   * - DR-02
     - Counted from the coordinate read, the first correlation pipeline
       reached the accumulator in 11 cycles, over the bound of 8 for the path
       that carries the weight fanout.
     - serious
     - Eight stages from the coordinate read. The feature read address is
       registered in the column feeder in C + 4 and the memory read in C + 5.
     - SVA assertions in the tile (two cycles) and the top (five cycles),
       timing at SS of both levels
     - assertions hold in every bench run, tile met (+11.1 ps routed, run
       014). Top: routed in the third route they missed by 32.2 ps because
       the capturing clock arrived 70 ps before the launching one (run 011);
       the fifth tree meets setup at SS on every path, +2.9 ps on its final
       database (run 015) and +4.8 ps on its ECO database in its whole
       sign-off run, which passes (run 017); the present flow's own tree,
       routed in single steps, meets it at +8.8 ps in its whole sign-off run,
       which passes (run 019)
   * - DR-03
     - The last result beat of a point enters the FIFO about 337 cycles after
       the point starts. With 4 beats of space the next point waits, and the
       rate falls to about one point per 340 cycles.
     - serious
     - Result buffer of 8 beats (7 entries and the output register) with 8
       credits. A point takes 4 at its start, and each returns when a beat
       leaves.
     - bench run workload, bench run long_stalls
     - 256 cycles per point, long_stalls passes
   * - DR-04
     - The single-port model of the PDK ORs each write into the old word and
       starts unknown. A read of the unloaded pad rows 240 to 255 makes every
       partial unknown.
     - serious
     - Own models of both macro types with plain overwrite. Pad rows are never
       read, and the lanes are gated for their cycles.
     - bench run layers
     - passes
   * - DR-05
     - With 12 to 15 lanes and byte ``l`` of a row fixed to lane ``l``, a row
       takes two cycles and a point 512 cycles instead of 4,096 / ``LANES``.
     - serious below 16 lanes
     - ``LANES`` stays 16 unless the first synthesis demands less. Below 16
       the products run as one sequence through a two-row buffer and a
       rotator.
     - first synthesis, bench run workload (``FIGURE lanes``)
     - 16 kept at 26,093 cells a tile, nearest the 27,000 estimate. The path
       for fewer lanes is not written (open).
   * - DR-06
     - With ``res_ready`` registered at the pin, the output register learns of
       a transfer one cycle late and offers the same beat twice.
     - serious
     - ``res_ready`` drives the output register enable and the FIFO pop
       directly, within 534.5 ps less setup, and the output stage sits at the
       east edge.
     - bench run stalls (single-cycle ``res_ready`` pulses), port timing of
       ``res_ready`` at SS
     - stalls passes. ``res_ready`` meets at SS with +11.0 ps into the result
       buffer's clock gate enables in the sign-off run of the top's third
       route (run 011), whose setup misses are elsewhere, and every setup
       path meets on the fifth tree's final database (run 015) and in the
       whole sign-off run of its ECO database, which passes (run 017), and in
       that of the present flow's own database, which passes (run 019)
   * - DR-07
     - ``rst_n`` falls before edge 1, the synchronizer output falls after edge
       2 and every register resets at edge 3, ``nbr_ready`` included, so a
       beat is accepted at edge 3 while its stage resets.
     - serious
     - Port ready and valid flip-flops reset on the AND of synchronizer stages
       two to four, one edge before the logic behind them (stage three) and
       one edge after.
     - bench run resets
     - passes
   * - DR-08
     - If ``BUSY`` clears when the sequencer issues its last control word, a
       shift write or a weight beat arrives while the last point still reads
       weight rows.
     - minor
     - ``BUSY`` clears only after the last beat of the last point has entered
       the result FIFO.
     - bench run layers (shift write and weight load at the first idle cycle)
     - passes
   * - DR-09
     - Turned a quarter, the M4 pin squares of a macro lie on a horizontal
       edge of a horizontal right-way-only layer, inside the M4 obstruction
       and 0.013 um from the supply stripes, so no via reaches them legally.
     - serious
     - Macros stand upright in R0, MX, MY or R180, with the pin edge facing
       standard cells.
     - floorplan check on the placed top (orientation), route of the top
     - check passes (all macros R0 or MX). The top's third route (run 011)
       routes every net to 0 router markers, and routing and DRC, on the
       windows its deck ran, pass in its sign-off run. The fifth tree routes
       to 0 markers as well (run 015), and its ECO database passes LVS and
       DRC in its whole sign-off run (runs 016 and 017). The present flow's
       own tree routes to 0 markers in single-step passes (run 018) and
       passes LVS and DRC in its whole sign-off run (run 019)
   * - DR-10
     - Turned macro rows need 4 x (84 + 33.6) = 470 um of a 480 um die and
       leave no room for halos.
     - serious
     - Upright macros in a spine of about 143 um (DR-09, DR-11).
     - floorplan check on the placed top (halos, channels)
     - passes
   * - DR-11
     - Counting the top utilization without the tiles forced a 480 x 175 um
       outline (2.7:1) against the 2:1 rule. Counted as the flow counts it,
       that outline is at 83%.
     - serious
     - The top utilization counts cells, SRAM macros and tile footprints over
       the core, and 52% gives about 517 x 259 um.
     - floorplan check on the placed top (utilization)
     - passes at 52.6%
   * - DR-12
     - A ``cfg_rst_n`` or ``rst_n`` that begins while an access crosses
       between the clocks clears write enable, address, write data or read
       data in one domain while the other can still sample them. With a slow
       enable wire the core writes a half-cleared address, and a core reset
       returns zeros as a good read.
     - serious
     - The crossing payload (address, write data, write enable, read data on
       both sides) has no reset and changes only when its own side takes a new
       access, so a reset never changes it under the other domain.
     - bench tests cfg_reset_sweep and core_reset_sweep (every cycle of an
       access, 10 and 13 ns ``cfg_clk``)
     - passes
   * - DR-13
     - ``START`` and a new ``POINT_COUNT`` written during a run, or ``START``
       after part of a weight load, leave the run's end or its weights open:
       a live count that drops below the points done never matches, and a
       run can start on a mix of two weight sets.
     - serious
     - Writes during a run are dropped and flagged, and the count is latched
       at the start. A ``START`` while a load is in progress is dropped and
       flagged, and ``wgt_ready`` falls in the cycle after any ``START``
       access (changed in the RTL).
     - bench tests busy_writes, start_during_load and last_beat_sweep
     - passes
   * - DR-14
     - The top's IR-drop analysis counts only the SRAMs' stated power and its
       own cells, though the eight tiles hold most of the cells. The tile's
       own analysis, fed over whole M6 straps, misses the drop along them
       between the top's vias.
     - serious
     - The top's analysis counts each tile at the power of its own sign-off
       run. The tile's analysis is fed only at the vias by which the top's
       M7 straps land on its M6 straps.
     - ir in the sign-off runs of both levels
     - tile passes (0.26%). The top passes in the sign-off run of its third
       route (run 011), 2.198% on ``VDD`` and 1.841% on ``VSS``
   * - DR-15
     - With a registered request and a one-cycle acknowledge, the port can
       take the finished request again and answer the next access with the
       previous one's data. Holding the acknowledge instead hangs a master
       that keeps ``cfg_req`` high between accesses.
     - moderate
     - The specification fixes the handshake: the request and its payload
       hold until the one-cycle acknowledge, the acknowledge cycle takes no
       new access, and a request still high after it begins the next access
       with the values present then.
     - bench tests handshake and back_to_back
     - passes
   * - DR-16
     - Weight beats carry no address, so the order of rows across tiles and
       the length of a load are open. A counter that wraps at 256 instead of
       1,920 misplaces every row of a second load.
     - serious
     - A load is exactly 1,920 beats, rows 0 to 239 of tile 0 and then of
       each following tile, after which the count returns to 0.
     - bench test weight_order (two loads back to back)
     - passes
