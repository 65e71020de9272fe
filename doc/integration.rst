=================
Integration notes
=================

``kpc_engine`` is a hard block of 526.50 x 265.41 um in its placement with
stand-in tile views, which have the planned tile outline of 115.0 x 58.1 um.
The hardened tile measures 111.35 x 56.97 um (``make kpc_tile-floorplan``),
so the final outline is expected to shrink (see :doc:`plan`). The NPU places
two instances beside its dense tensor array, and they share no signal. Each
block routes signals on M1 to M7 and carries its power grid on M8 and M9, so
no NPU signal is routed over it. Its ports and registers are specified in
:doc:`interface`.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - neighbor stream (``nbr_*``) from the gather unit
   * - south, central channel
     - weight load (``wgt_*``) from the memory fabric
   * - east
     - results (``res_*``) to post-processing
   * - north, central channel
     - ``clk``, ``rst_n``, register port (``cfg_*``)
   * - north
     - scan (``scan_en``, ``scan_in``, ``scan_out``)

Hand-off views
==============

The block is handed off as the views below. Timing that rests on the
typical-only SRAM view carries the 10% derate and is an estimate.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - full layout of the block with the eight tiles merged
   * - LEF
     - outline, signal pins with their layers, M9 supply pins, obstructions on
       every layer
   * - Liberty
     - timing model of the ports at the slow corner (SS, 0.63 V, 100 C) and
       at the fast corner for hold, with the clock insertion delay included
   * - netlist
     - hierarchical Verilog of ``kpc_engine`` and ``kpc_tile``
   * - SPEF
     - extracted parasitics of the top and of the tile
   * - SDC
     - block constraints for the ``func`` and ``shift`` modes

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - func
     - shift
   * - ``clk``
     - north, central channel
     - 937.5 ps (1066.7 MHz), the command clock of the memory fabric
     - 10 ns
   * - ``cfg_clk``
     - north, central channel
     - 10 ns (100 MHz)
     - 10 ns

The two clocks are asynchronous, and the block needs no phase or frequency
relation between them. If the NPU derives ``cfg_clk`` by division, it still
delivers ``cfg_clk`` itself at the pin, and the block times the register port
from that pin. The constraints allow 28 ps of setup and 8 ps of hold
uncertainty for jitter and for skew on the NPU side of the pin. The weight
load shares ``clk`` with the memory fabric, so it needs no crossing.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - assertion and release
     - minimum low time
   * - ``rst_n``
     - ``clk``
     - asynchronous, synchronized inside
     - as in :doc:`interface`, with ``clk`` running
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - asynchronous, synchronized inside
     - as in :doc:`interface`, with ``cfg_clk`` running

Every register resets synchronously, so a reset takes effect only while its
clock runs. Either reset may be asserted alone at any time, also during
traffic. After ``rst_n`` the gather unit must restart the neighbor stream at a
point boundary and the weight source at the first beat of a set (or after a
``WEIGHT_RESTART`` write), because the engine counts beats from reset. Points,
results and weight beats in flight are lost, and the configuration registers
return to their reset values and must be written again. The weight memories
keep their contents, so a complete weight set stays usable. A register access
that spans ``rst_n`` completes as described in :doc:`interface`.

Power
=====

The block has one core supply (``VDD``) and ground (``VSS``). Its grid runs
horizontally on M8 and vertically on M9, and the M9 straps are the supply pins
of the LEF.

The integration assumption is that the NPU places supply bumps over the block
at a pitch of 45 um per rail in both directions, with the ``VSS`` array
shifted by half a pitch in x, and that each bump lands on a pad at least
15 um across that contacts every M9 strap of its rail passing under it. With
the lower left corner of the block at the origin and the outline above, the
bump centres are the following:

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

The IR-drop analysis feeds each rail at the points of its M9 straps that lie
under a bump's pad, one every 1.5 um along the strap (``make bump-feeds``
writes them from the power grid). The straps of each rail repeat every
10.8 um, so every pad covers one or two of them. A different bump pitch,
offset, pad size or block outline changes the feed points, and the IR-drop
analysis must then be run again. With a single point on the nearest strap
under each bump instead, the drop on ``VDD`` was 3.11%, so the contact
length under the pad matters.

The static IR drop from the feed points to any cell is at most 3% per rail,
shared as 2.2% in the top grid and 0.8% inside the tile. The drop in the
package and in the bumps is outside this budget. The macros take 15 mW at
full rate, and the logic power is reported from the activity of the bench run
workload.

Port timing
===========

Budgets are given in the ``func`` mode and refer to ``clk`` or ``cfg_clk`` at
the block pin. The time left inside the block is the period less the budget
and the 28 ps setup uncertainty, before setup.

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
     - gather unit, across the die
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
   * - scan
     - 50% of the period
     - 50% of the period
     -
     - test controller

In the ``shift`` mode every port has 50% of the 10 ns period. Every input is
timed with a BUFx4_ASAP7_75t_R driver and every output with a 4 fF load.

Neighbours
==========

.. list-table::
   :header-rows: 1

   * - neighbour
     - expected behaviour
   * - gather unit
     - drives ``nbr_valid`` and ``nbr_data`` from flip-flops within 610 ps,
       holds them until the transfer and never makes ``nbr_valid`` depend on
       ``nbr_ready``. It sends whole points of 160 beats and restarts at a
       point boundary after ``rst_n``.
   * - memory fabric
     - sends weight sets of 1,920 beats in order, within 420 ps, and waits
       while ``wgt_ready`` is low.
   * - post-processing
     - drives ``res_ready`` within 375 ps of the clock edge and captures
       ``res_valid`` and ``res_data`` with 375 ps of its own. It may change
       ``res_ready`` in any cycle.
   * - register master
     - holds ``cfg_req``, ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` until
       ``cfg_ack``, and keeps ``cfg_clk`` running while an access is open.
   * - test controller
     - holds ``scan_en`` at 0 in functional use and shifts at 10 ns.
   * - NPU power grid
     - places the supply bumps as stated above and routes no signal over the
       block.
