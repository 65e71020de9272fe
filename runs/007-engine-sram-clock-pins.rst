Top: SRAM clock pins on the register tree
=========================================

Cause
-----

The second route of runs 006 repaired hold to 35 ps in the clock tree stage,
because the routed clock wire to one feature memory made it 159 ps late at FF.
That margin cost 15,645 hold buffers, and detailed routing of the 44,053 cells
was slow: a rerun on 12 threads took 39 minutes for its first pass and left
the same 9,659 markers, and it was stopped in its second pass for the run
below.

A census of the hold slack at FF on the clock tree database before repair
(placement parasitics) showed where the buffers went:

.. list-table::
   :header-rows: 1

   * - endpoints
     - under 35 ps, runs 006 tree
     - under 10 ps, runs 006 tree
     - under 35 ps, this run
     - under 10 ps, this run
   * - flip-flop scan inputs (SI)
     - 5,012
     - 1,478
     - 5,045
     - 1,497
   * - flip-flop data inputs (D)
     - 1,574
     - 431
     - 1,408
     - 323
   * - SRAM inputs
     - 1,526
     - 967
     - 1,108
     - 513
   * - all, with clock gate scan enables
     - 8,120
     - 2,881
     - 7,566
     - 2,334

The scan inputs dominate at any margin, since the chains are stitched by
location before the tree exists. The 35 ps margin tripled the buffers without
helping the SRAMs' real problem, which was their clock.

Fix
---

The clock tree stage now takes the 26 SRAM clock pins off the clock net
together with the tile pins before the tree is built
(flow/kpc_engine/sram_clocks.tcl). Once the tiles have joined, each pin gets a
BUFx12f (LVT) beside it, fed from the nearest point of an ungated tree net
whose arrival lets the pin lead the registers by 30 ps at SS. A BUFx4 took
67 ps at SS into the SRAM's 25 fF clock pin (report_dcalc), so the first
trial with BUFx4 buffers on leaf nets clocked the SRAMs at the registers'
time. Hold is repaired to the level's 10 ps again.

Without the SRAMs the builder made one register tree, whose 5% to 95% spread
fell from 547-625 ps to 554-594 ps at SS with the tiles joined. The SRAM pins
arrive between 530 and 568 ps, against a register mean of 579 ps.

.. code-block:: text

   [INFO FLW-0119] u_feat6.memory/wclk: fed from clknet_leaf_35_clk, 501.2 ps at 18 um, with 0 pads, clock at 544.4 ps, due at 547.9 ps
   [INFO FLW-0111] registers with the macros joined: 5371 registers at SS, first 532.2, 5% 554.2, mean 579.4, 95% 601.6, last 633.3 ps
   [INFO RSZ-0032] Inserted 3914 hold buffers.
   [INFO FLW-0080] 07_repair SS: WNS 1.1 ps, TNS 0.0 ps, worst hold 15.2 ps
   [INFO FLW-0080] 07_repair FF: WNS 103.8 ps, TNS 0.0 ps, worst hold -1.7 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - runs 006 (35 ps)
     - this run
   * - hold buffers in the clock tree stage
     - 15,645
     - 3,914
   * - standard cells after global-route repair
     - 44,238
     - 32,620
   * - setup at SS after global-route repair
     - -29.5 ps
     - +1.1 ps
   * - hold at FF after global-route repair
     - +2.4 ps
     - -1.7 ps
   * - hold endpoints repaired at global route
     - 117
     - 373 (390 buffers)
   * - global-route usage, M2 to M7
     - 7.6%
     - 7.5%, no overflow

Global routing and its repair took 17 minutes on three cores. The worst setup paths of
runs 006 (coordinate memory read into the correlation unit, and the enables of
the neighbor pin registers' clock gates) now meet at global route.

Not yet judged: the SRAMs' clock with routed wires, and hold at FF after
detailed routing, which the next record gives. The scan inputs still take most
of the hold buffers; reordering each chain by clock arrival after the tree was
not tried.
