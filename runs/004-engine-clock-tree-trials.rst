Top: a clock tree that converges
=================================

The clock tree stage of the top had not converged (runs 002): the clock gates'
branches spread the registers' clock arrival over 318 ps, scan paths between
them failed hold by up to 200 ps, and hold repair stopped at its buffer limit.
These trials ran ``flow/kpc_engine/cts.tcl`` by hand on one placed top, which
was placed on tile views written from the tile's clock tree database (the tile's
outline and pins are those of its final layout). The last row is the stage run
through make on the placement with the final tile views.

Changes, in the order they were tried
-------------------------------------

1. Every clock gate with more than 16 registers is copied once for each group
   of up to 16 of them (63 gates, 286 copies), and each copy is placed among
   its group. Each gated register then sits one gate below a leaf of the tree.
2. The tree is built from LVT buffers. In RVT it reached 700 ps at SS from the
   port on the north edge across the 530 um core.
3. SRAM clock pins stay on the net for the builder, which puts them on its
   macro tree with the clock gates. Trial 2 hung each SRAM on a tree node
   through a buffer of its own instead. The nodes slowed under the extra load,
   the registers' spread widened from 58 to 119 ps (5% to 95%), and four
   rounds of moving the buffers did not bring the SRAMs within 77 ps of their
   due time.
4. Each tile gets its own chain of LVT buffers from the port, about one every
   60 um, and BUFx2 pads until its pin is due one tile insertion delay (the
   middle of the tile view's min and max clock tree path) ahead of the
   registers' mean. Pads first stood at the port. Legalization spread them
   along the channel under it, and chains ended up to 65 ps late, so pads now
   stand beside the chain's last buffer in the spine.
5. Hold repair may add buffers up to 40% of the instances.

.. code-block:: text

   trial 1: register tree: 5371 registers at SS, first 599.2, 5% 649.5, mean 699.9, 95% 742.3, last 757.5 ps
   trial 2: registers with the SRAMs joined: 5371 registers at SS, first 542.3, 5% 569.1, mean 609.7, 95% 688.2, last 720.2 ps
   trial 3: registers with the tiles joined: 5371 registers at SS, first 482.3, 5% 530.7, mean 558.9, 95% 583.1, last 594.4 ps

Results
-------

Slack is the flow's own, with SS and FF loaded together and wires estimated
from placement.

.. list-table::
   :header-rows: 1

   * - trial
     - registers at SS, 5% / mean / 95% (ps)
     - before repair, SS WNS / SS hold / FF hold (ps)
     - after repair, SS WNS / SS hold / FF hold (ps)
     - hold buffers
   * - 1: gate copies, RVT tree, every macro on a branch of its own
     - 649 / 700 / 742
     - -159.9 / -137.9 / -131.1
     - stopped at RSZ-0060
     - 8851
   * - 2: LVT tree, SRAMs on tree nodes
     - 569 / 610 / 688
     - -186.1 / -133.3 / -103.0
     - not run
     -
   * - 3: SRAMs on the builder's macro tree
     - 531 / 559 / 583
     - -117.0 / -72.6 / -67.0
     - -28.7 / 17.1 / 3.7
     - 5694

In trial 2 the worst hold paths were scan inputs between an ungated register
at 715 ps and a gated one at 511 ps. In trial 3 the worst setup paths after
repair run from the coordinate memory's read data through a 16-bit ripple
carry (MAJx2 cells, 27 ps a bit at SS, already in SLVT) to the correlation
unit's coordinate registers. Their capture clock arrives 75 ps before the
memory's.

Tile clock pins in trial 3, against the registers' mean of 558.5 ps:

.. code-block:: text

   u_tile0: clock at 368.1 ps, its registers at 569.6 ps, top registers at 558.5 ps
   u_tile4: clock at 422.6 ps, its registers at 624.1 ps, top registers at 558.5 ps
   u_tile6: clock at 417.9 ps, its registers at 619.4 ps, top registers at 558.5 ps

With the pads beside the last buffer, the same steps on the final tile views
gave every tile's registers within 12 ps of the top's. That run also showed
that one BUFx2 ahead of the whole tree added 123 ps, so the root pad is now
the chains' strong LVT buffer.
