Tile: first route and sign-off
==============================

The tile went from placement to GDS through the new stages 06_cts, 07_route
and 08_final, with six OpenROAD threads. A whole sign-off run
(``signoff run signoff/kpc_tile.toml --out build/signoff_tile_full -j 6
--record``) then passed every check but gatesim, which is open.

Clock tree and routing
----------------------

The tree is built from RVT buffers (BUFx4, BUFx8, BUFx12) with clock wires
estimated on M5. The six clock gates stay, and each gated branch gets its own
tree. Once the tree is built the constraints are read again, so that the port
delays count from the registers' mean clock arrival, and setup and hold are
repaired with the SS and FF corners loaded together.

.. code-block:: text

   06_cts_tree SS: WNS -74.7 ps, TNS -15181.0 ps, worst hold -38.5 ps
   [INFO RSZ-0032] Inserted 1267 hold buffers.
   06_cts SS: WNS 16.9 ps, TNS 0.0 ps, worst hold 25.9 ps
   06_cts FF: WNS 206.2 ps, TNS 0.0 ps, worst hold 8.5 ps

Most of the hold buffers sit on the inputs, whose minimum delay of 0 counts
from the mean arrival, and on scan paths between the gated and free branches.
Global routing on M2 to M6 had no overflow. Setup read 62 ps worse with
global-route parasitics than after the tree, so the route stage repairs again
before detailed routing. The detailed router went from 6623 markers to none
in six iterations. Extracted setup slack came out 13 ps better than at global
route.

.. code-block:: text

   Total           800588        180256           22.52%             0 /  0 /  0
   07_global SS: WNS -61.5 ps, TNS -8830.0 ps, worst hold 25.9 ps
   07_repair SS: WNS 1.1 ps, TNS 0.0 ps, worst hold 21.5 ps
   07_route_extracted SS: WNS 14.3 ps, TNS 0.0 ps, worst hold 21.7 ps
   07_route_extracted FF: WNS 212.7 ps, TNS 0.0 ps, worst hold 5.6 ps

Vt recovery
-----------

Repair left the tile at 91.5% RVT, 5.4% LVT and 3.2% SLVT, inside the Vt
targets. The final stage still swaps LVT and SLVT cells back to RVT by slack,
on the routed database with its extracted parasitics, to save leakage.

The first version checked only each swapped cell's own output slack and ended
with a setup slack of 0.3 ps against a margin of 10 ps. The slack was lost on
paths that no swapped cell was on, through the input capacitance of swapped
loads beside them, and through a flip-flop whose clock-to-output at SS grew from
84 to 152 ps going from SLVT to RVT. OpenSTA's incremental worst slack also read
-1132.6 ps at a clock gate's enable, while the path report gave 8233 ps there.
The script now checks the drivers of each swapped cell too, forces a full
timing update before it reads the worst slack, and gives back the swapped cells
on and beside every path that ends below the margin.

.. list-table::
   :header-rows: 1

   * - figure
     - after route
     - after recovery
   * - RVT / LVT / SLVT
     - 91.5 / 5.4 / 3.2%
     - 95.6 / 2.1 / 2.4%
   * - setup slack at SS
     - 14.3 ps
     - 10.9 ps
   * - leakage at TT (report_power)
     - 16.25 uW
     - 13.15 uW

Of 2476 LVT and SLVT cells with slack, 1189 went back to RVT. The cells that
leak most lie on the paths within 10 ps of the clock, so more recovery needs
more setup slack.

Sign-off
--------

A trial run on the first routing (setup 10.0 ps, hold 4.2 ps) failed gatesim
and record, the latter only because runs/signoff.csv had no row yet. Before the
whole run the tree stage was made to remove two buffers that placement had left
without loads (place5182, place5185), and the flow was run again from synthesis. The whole run
on the rebuilt flow gave:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (func, SS)
     - 10.9 ps
   * - hold slack (func, FF)
     - 3.8 ps, mat_select[2] to matrix.select[2]_reg
   * - mean clock arrival at SS, TT, FF
     - 252, 177, 134 ps
   * - port register skew at SS
     - 9.5 ps, limit 46.9 ps
   * - router markers, DRC
     - 0, 0 (11107 markers in rules that stock blocks break)
   * - IR drop
     - 0.23% (1.6 mV), limit 0.8%
   * - power, leakage at TT
     - 10.27 mW, 14.5 uW

gatesim is open. Every run from the all-ones start stops at 1000 ps on the
engine's assertion ``latency_check[0].coordinate_to_tile``
(rtl/top/kpc_engine.sv:843), on the synthesized and the final netlist alike,
before rst_n has been seen low. The 24 runs from random starts pass. The
assertion needs a guard until reset has been seen. Antenna rules were not
checked, because the kit has none.
