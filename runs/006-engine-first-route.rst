Top: first route
================

The top was taken from placement on the tile's final views (``make
kpc_engine-place``) through the clock tree stage of runs 004 to routing.

First attempt: hold repair at global route
------------------------------------------

The clock tree stage kept the level's 10 ps of hold margin and met hold at
both corners with placement estimates (SS +22.4 ps, FF +0.8 ps, 5,409 hold
buffers). Global routing had no overflow, but its parasitics showed 614 hold
misses at FF:

.. code-block:: text

   [INFO FLW-0080] 07_global SS: WNS -32.5 ps, TNS -583.8 ps, worst hold 6.2 ps
   [INFO FLW-0080] 07_global FF: WNS 116.6 ps, TNS 0.0 ps, worst hold -42.6 ps
   [INFO RSZ-0046] Found 614 endpoints with hold violations.

Most of them are the address, write enable and data pins of one feature
memory (``u_feat6``), whose clock arrives 159 ps after the launching register
at FF but only 18 ps after it at SS: its routed clock wire costs more than the
estimate, and a wire's delay does not shrink with the cells' at FF. The rest
are scan and enable inputs of the register file. With global-route parasitics
the resizer legalized and rerouted after every few buffers (34,128 to 34,165
cells in 25 minutes), so the run was stopped.

Second attempt: 35 ps of hold margin in the clock tree stage
------------------------------------------------------------

The clock tree stage now repairs hold to 35 ps. It added 15,645 hold buffers
and ended at SS -15.5 ps and FF -25.3 ps of hold with placement estimates,
since some paths cannot take more delay without failing setup. At global route
the misses were few enough for the resizer:

.. code-block:: text

   [INFO FLW-0080] 07_global SS: WNS -139.5 ps, TNS -808.4 ps, worst hold -18.9 ps
   [INFO FLW-0080] 07_global FF: WNS -56.9 ps, TNS -56.9 ps, worst hold -27.5 ps
   [INFO RSZ-0046] Found 117 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 99 hold buffers.
   [INFO FLW-0080] 07_repair SS: WNS -29.5 ps, TNS -564.3 ps, worst hold 35.8 ps
   [INFO FLW-0080] 07_repair FF: WNS 108.5 ps, TNS 0.0 ps, worst hold 2.4 ps

Global routing used 7.6% of the resources on M2 to M7 with no overflow. The
first pass of detailed routing took 50 minutes on eight threads and 21 GB.

Detailed routing had not converged when this record was written. After its
first pass (52 minutes) it left 9,659 markers, most of them end-of-line
keep-out, shorts and spacing on M2 and M3. The second pass (about 70 minutes)
brought them to 1,432, and the third had started.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0    422      0    111      0     58      0      7      0      1      0      0
   Metal Spacing       44    289      0    831      0    158      0    102      0      9      0      3
   Short                0    892     24    271      6    129     11     51     17     98      8     13
   eolKeepOut           0   2481      0    385      0    265      0     30      0      9      0      0

Global routing used under 8% of every layer, so the markers point to local
crowding on the lower layers. The likely cause, not yet confirmed on a
congestion map, is the 15,645 hold buffers of the 35 ps margin, packed into
the standard-cell lanes in front of the SRAM pin edges and around the register
file. The next run should instead give each SRAM clock pin a buffer beside it,
so that the routed wire no longer makes the SRAM late at FF, and keep the
level's 10 ps margin. Routing, the final stage, GDS and the top's sign-off run
are therefore still open.

Scan outputs
------------

The clock tree stage also left ``scan_out[1]`` 60.8 ps short of its
half-period output budget at SS. Chain 1 ends on a register near the middle of
the spine, about 250 um from its pin on the north edge, and the last wire
runs unbuffered to the pin's buffer. At global route the worst setup paths
were others (below), so repair had improved it, but its slack there was not
read. The stitch should end each chain on a register of its share nearest the
north edge.

Setup at global route
---------------------

After repair at global route the worst setup paths, -21.8 ps in the resizer's
own count and -29.5 ps in the flow's report, run from the coordinate memory's
read data through a 16-bit ripple carry to the correlation unit's coordinate
registers, as in trial 3 of runs 004. At the clock tree stage the other misses
were the enables of the neighbor pin registers' clock gate copies, straight
from ``nbr_valid`` and its 610 ps input budget (-15.4 ps); at global route the
rest of the list was not read.

.. code-block:: text

       0* |  ... |  -33.463 |     -489.9 |     -662.5 |    131 | u_correlate.kernel_point\[1\].coordinate_axis\[2\].value\[
    final |  ... |  -21.822 |      -19.3 |     -327.2 |     51 | u_correlate.kernel_point\[0\].coordinate_axis\[2\].value\[
