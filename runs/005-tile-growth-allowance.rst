Tile: core sized with a growth allowance, fed at the top's vias
===============================================================

The tile's routed utilization was 63.9% against the specification's 58%
(runs 003), because the core was sized at 58% of the synthesized cell area and
the clock tree, repair and hold buffers added 10.2%. The floorplan now sizes
the core for the synthesized area times 1.085 (``core_growth`` in the tile's
settings). The placed-level check holds the placed design to 58% / 1.085
= 53.5%, and the routed-level check to 58%, each within 3 points.

The same run is the first in which the tile's IR drop is fed only at the 110
VDD and 121 VSS vias by which the top's M7 straps land on the tile's M6 supply
pins (written by ``make tile-feeds`` from the top's grid over ``u_tile0``),
instead of over whole M6 straps. A first list also held top vias that land
beside the tile's straps, which sign-off refused:

.. code-block:: text

   error drop/VDD: power.sources: ['M6', 115.952, 1.437] lies on no wire of VDD

The generator now keeps only vias inside the tile's own M6 pin shapes.

Figures
-------

From ``make kpc_tile-final`` and the whole sign-off run of the tile
(``signoff run signoff/kpc_tile.toml``), whose only failed check was record,
because the figures of runs/signoff.csv came from the smaller core.

.. list-table::
   :header-rows: 1

   * - figure
     - runs 003
     - this run
   * - core (um)
     - 109.188 x 54.810
     - 113.994 x 56.970
   * - utilization, routed
     - 63.9%
     - 58.5%
   * - setup at SS, hold at FF (ps, sign-off)
     - +10.9, +3.8
     - +10.5, +6.8
   * - router markers, DRC beyond stock
     - 0, 0
     - 0, 0
   * - wire length (um)
     - 107,358
     - 99,421
   * - IR drop
     - 0.23% (fed over the M6 straps)
     - 0.26% (fed at 110 and 121 vias)
   * - RVT / SLVT after recovery
     - 95.6% / 2.4%
     - 96.2% / 2.4%
   * - TT leakage before and after recovery (uW)
     - 16.25, 13.15
     - 16.90, 14.10
   * - power (mW, workload)
     - 10.27
     - 10.30

.. code-block:: text

   [INFO FLW-0030] cell area with allowance 3765.8 um2, core 113.994 x 56.970 um
   [INFO FLW-0091] 07_route: 0 router markers
   [INFO FLW-0083] Vt recovery: 844 of 1928 LVT and SLVT cells with slack swapped to RVT, setup slack 10.5 ps
   CHECK utilization kpc_tile 58.5% 58.0+-3.0% PASS
   CHECK vt_mix kpc_tile SLVT=2.4%,RVT=96.2%,cell_leakage_TT=14.11uW SLVT<=25%,RVT>=35% PASS

The placed tile came out at 54.8%, inside the band around 53.5% but outside
the one around 58% that the placed-level check first applied.
