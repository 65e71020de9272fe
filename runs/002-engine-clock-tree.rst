Top: placement on the routed tile and first clock trees
=======================================================

The top was placed through make (``make kpc_engine-place``) on the tile's views
from its final layout (``make kpc_tile-abstract``, views written one corner a
session from ``build/kpc_tile/08_final.odb``). The tile's clock insertion delay
was read from the same database with extracted wires, in one session a corner.

.. list-table::
   :header-rows: 1

   * - corner
     - tile registers
     - first (ps)
     - mean (ps)
     - last (ps)
   * - SS
     - 3301
     - 230.7
     - 247.6
     - 260.0
   * - FF
     - 3301
     - 122.8
     - 134.5
     - 144.0

Placement
---------

Placement met setup at SS, and the floorplan check passed with nine complete
scan chains. The core is 131210.8 um2, and the project's utilization check
counts cells, taps, SRAM macros and tiles at 52.6%.

.. code-block:: text

   05_place: 41868 cells, 4539.8 um2 of cells in 131210.8 um2 of core
   05_place: WNS 1.0 ps, TNS 0.0 ps, worst hold 17.1 ps
   CHECK utilization kpc_engine 52.6% 52.0+-3.0% PASS
   CHECK vt_mix kpc_engine SLVT=3.6%,RVT=82.1%,cell_leakage_TT=20.40uW SLVT<=25%,RVT>=35% PASS

The scan check on the placed netlist failed. The tile's scan output stayed on
the net that had driven ``scan_out[N]`` in the synthesized netlist, which keeps
the port's name, so the written netlist gives each core chain's port two
drivers. The database itself was right. The stitch now moves the tile's output
to a new net, and the placement run again with that change gave the same slack
and passed both checks.

.. code-block:: text

   scan: chain from scan_in[0] forks after u_tile0/matrix.requantized[132]_reg: kernel_points[332]_reg, scan_out[0]
   CHECK scan kpc_engine error all_chains FAIL

   CHECK scan kpc_engine chains=9/9,flops=31868 all_chains PASS

Clock tree trials
-----------------

Each trial starts from the same placement, with the 26 clock pins of the 17
SRAMs taken off ``clk`` before the tree is built. Slack is from the flow's
report with SS and FF loaded together.

.. list-table::
   :header-rows: 1

   * - trial
     - spine registers, mean (ps)
     - tile registers (ps)
     - before repair, SS WNS / hold (ps)
     - after repair, SS WNS / SS hold / FF hold (ps)
   * - tiles on the builder's macro tree, each SRAM on its nearest register leaf
     - 731.7
     - 643 to 698
     - -157.0 / -271.5
     - -47.6 / -150.5 / -64.1, 4889 hold buffers
   * - every macro on the tree node nearest its due time, no buffer
     - 611.0
     - 657 to 907
     - -179.5 / -544.0
     - not run
   * - a BUFx12 beside each macro's pin, fed from that node
     - 713.8
     - 601 to 774
     - -184.3 / -207.9
     - stopped at RSZ-0060 after 8649 hold buffers
   * - the same with ``-balance_levels``
     - 713.8
     - 601 to 774
     - -184.3 / -207.9
     - stopped at RSZ-0060
   * - the same with ``-no_insertion_delay``
     - 723.8
     - 628 to 759
     - -249.6 / -385.5
     - stopped at RSZ-0060

An SRAM clock pin loads 25 fF, so an SRAM hung on a register leaf arrived
233 ps after the spine's registers (964 ps), and a buffer of its own beside the
pin is needed. The larger fault is the tree itself. The spine's clock gates
drive branches whose registers arrive up to 318 ps apart (result FIFO entry 5
at 572 ps, entry 4 at 890 ps), and the scan paths between such branches fail
hold by 150 to 200 ps at SS. Hold repair cannot make up that skew. Detailed
routing was therefore not started.

The tree has to be built with the gated branches balanced before the macros are
joined to it, for example by placing each clock gate beside its registers and
building the tree from the gates' outputs upward, or by a trunk of the top's
own to the gates. The tiles then need their clock about 250 ps (SS) ahead of the
spine's registers, from a node near the middle of the spine edge of each tile.
