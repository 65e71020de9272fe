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
