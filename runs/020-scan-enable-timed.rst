Both levels: scan_en timed in shift mode, and the flat check's annotation count
===============================================================================

Sign-off's shift mode held ``scan_en`` at 1 by case analysis at both levels,
and its func mode holds it at 0. A port under case analysis launches no path,
so no sign-off mode timed ``scan_en`` to the SE pins of the 32,005 scan
flip-flops, to the clock gates' test enables or to the tiles' ``scan_en``
pins, and the top's flow-mode false path on its setup cited a shift-mode check
that did not exist. Since c934042 both shift modes time ``scan_en`` as an input
with half of the 10 ns period, the budget that the limits give every port in
that mode. The tile's flow multicycle on ``scan_en`` now applies in the flow
mode alone, and both levels' timing models are written in mode ``views``, so
that the models carry plain ``scan_en`` arcs and the top's model leaves out
the flow-only hold margin at the tiles' clock pins.

The flat timing check read the count of unannotated drivers from
``report_parasitic_annotation`` and compared it with nothing. It now adds the
partly annotated drivers, prints the count with its figure and fails above
zero. ``make check-faults-flat`` removes every tenth net from the tile's SPEF
and expects the check to fail on that count.

All runs here are on a new machine whose build folder started empty, at
a234e86 (the flow's inputs are the same from c934042 on; a234e86 moved the
detailed route's settings into a file of their own, unchanged).

The tile
--------

``make kpc_tile-final kpc_tile-abstract`` from RTL: 2,145 s in all, of which
the route took 1,574 s on six threads (2,917 s in runs 019 on the previous
machine). ``08_final.odb`` is the signed-off database byte for byte (hash
78f723b0...), since only sign-off's and the views' modes changed.

The first sign-off run (``make tile-signoff``, ``-j 4``, 1,550 s) passed every
group but the record:

.. code-block:: text

   FAIL  record       17 of 19 items passed, 0 s
           fail exceptions: 1, recorded as 2 (within 0.02)
           fail timed_endpoints: 16571, recorded as 13264 (within 265)
   SIGNOFF FAIL kpc_tile (not signed off): 27 passed; failed: record

Both differences are the change itself: the SE pins of the 3,301 scan
flip-flops and the clock gates' test enables are now timed, and the case
analysis on ``scan_en`` no longer counts as an exception. The run again with
``--record`` (1,700 s) gave ``SIGNOFF PASS kpc_tile: 27 passed`` and renewed
the tile's rows of runs/signoff.csv (setup +11.1 ps at SS, hold +5.9 ps at FF,
as before). From its shift-mode reports:

.. list-table::
   :header-rows: 1

   * - paths from ``scan_en``
     - setup at SS
     - hold at SS
     - hold at FF
   * - scan flip-flops' SE pins
     - +3,426.4 ps
     - +35.0 ps
     - +10.3 ps
   * - the 12 clock gates' test enables
     - +4,061.6 ps
     - 
     - +261.8 ps

The tile's own checks passed (scan 1 of 1 chain and 3,301 flip-flops,
utilization 58.5%, Vt mix SLVT 2.4% and RVT 96.2%), and ``make views-kpc_tile``
wrote and read back its views (shift mode at SS: worst setup 3,426.4 ps, worst
hold 20.2 ps). The tile's slow view now gives ``scan_en`` a setup constraint of
1,178.9 ps at its clock pin and a hold constraint of 135.7 ps. The flow gives
``scan_en`` ten core cycles, so the repair buffered its net for slew alone, as
a chain: the slowest path passes two BUFx2 and 18 BUFx16f in series, each
driving about 30 loads, and reaches its SE pin 1,421 ps after the port at SS.
That is well inside the shift mode's 5 ns.

The top
-------

``make kpc_engine-global`` in the same build folder, beside the tile's
sign-off runs and CI, then ``make kpc_engine-eco``. Stage times against the
top of 0f11286 on the previous machine (runs 019):

.. list-table::
   :header-rows: 1

   * - stage
     - here
     - runs 019
   * - synthesis
     - 49 s
     -
   * - floorplan, pins, supply grid
     - 197 s
     - 276 s
   * - placement
     - 548 s
     - 1,001 s
   * - tree
     - 768 s
     - 1,337 s
   * - global-route stage
     - 4,906 s
     - 5,789 s

The multi-threaded stages ran in about 0.55 of their former time, the
global-route stage, whose hold repair runs on one thread, in 0.85. The tree
stage again inserted 5,187 hold buffers. The global-route stage's report:

.. code-block:: text

   07_global SS: WNS -93.1 ps, TNS -5219.4 ps, worst hold 9.3 ps
   07_global FF: WNS 115.4 ps, TNS 0.0 ps, worst hold 0.2 ps
   Found 1081 endpoints with hold violations.     (1,071 in runs 019)
   07_repair SS: WNS 1.1 ps, TNS 0.0 ps, worst hold 22.4 ps
   07_hold FF: WNS 135.4 ps, TNS 0.0 ps, worst hold 4.4 ps
   07_slew SS: WNS 1.9 ps, TNS 0.0 ps, worst hold 21.7 ps
   07_slew: 37831 standard cells (RVT 78.2%, LVT 18.2%, SLVT 3.7%), 6049.3 um2 with taps

The top of runs 019 ended this stage at setup -25.8 ps at SS and hold
+6.1 ps at FF with 37,817 cells. The flow's inputs are the same but for the
tile's timing views, whose ``scan_en`` arcs are now written without the
flow's multicycle. Why the stage closes setup here and not there was not
traced.

Shift-mode timing of ``scan_en`` at the top was read on the tree stage's
database with placement estimates (``/var/cache/kpc/s15/shift_preview.tcl``,
not part of the flow): setup +1,702.8 ps at SS into ``u_tile7/scan_en``
(+2,910.0 ps at FF), hold +86.3 ps at SS and +20.3 ps at FF, the worst on
``u_reset_sync.s1_reg/SE``. The chain 8 flip-flops, clocked by ``cfg_clk``,
had no hold check on their SE pins against ``clk`` alone, since the crossing
exceptions bound ``clk`` paths into ``cfg_clk`` by a maximum delay only, so
df7a636 gives ``scan_en`` the same budget against ``cfg_clk`` as well. Their
SE pins then read setup +4,727.0 ps and hold +43.1 ps at FF. The early
sign-off run on the tree stage's database (``signoff run --early``) passes its
constrained, exceptions and sdc groups with that SDC.
