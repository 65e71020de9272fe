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
   * - detailed route, antennas, extraction (``07_route``)
     - 4,931 s
     - 3 h 49 min for the detailed route alone (runs 018)
   * - final stage
     - 256 s
     - 499 s (runs 018)
   * - ECO stage
     - 347 s
     - 610 s (runs 018)

The multi-threaded stages ran in about 0.55 of their former time, the
global-route stage, whose hold repair runs on one thread, in 0.85, and the
detailed route, on 14 threads and nothing beside it, in about 0.35: from
RTL to the ECO database the top took 3 h 18 min. The tree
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

The detailed route ran the flow's passes (markers after each, and time):

.. code-block:: text

   pass 0   11,722 markers   26.0 min   (11,978 and 65.3 min in runs 018)
   pass 1      537           28.9 min   (546 and 69.4 min)
   pass 2       51           11.6 min
   pass 3        8            9.5 min
   passes 4 to 7 from 6 to 2, 3.1 min in all; pass 8 (stubborn tiles) 0

The stages' own reports:

.. code-block:: text

   07_route SS: WNS -12.3 ps, TNS -51.4 ps, worst hold 20.8 ps          (placement estimates, then SPEF)
   07_route FF: WNS 126.0 ps, TNS 0.0 ps, worst hold -6.5 ps
   07_route_extracted FF: WNS 134.8 ps, TNS 0.0 ps, worst hold -10.7 ps  (final stage, three corners)
   08_final SS: WNS 0.1 ps, TNS 0.0 ps, worst hold 2.2 ps
   08_final FF: WNS 134.9 ps, TNS 0.0 ps, worst hold -10.8 ps
   08_final: 37831 standard cells (RVT 89.0%, LVT 8.2%, SLVT 2.7%)
   hold in place: 14 endpoints below 1.0 ps, -55.4 ps short in total
   hold in place: 24 swaps, 0 endpoints still below the margin, 0.0 ps short
   setup in place: 35 endpoints below 5.0 ps, -73.7 ps short in total
   setup in place: 35 swaps, 0 endpoints still below the margin, 0.0 ps short
   09_eco SS: WNS 5.1 ps, TNS 0.0 ps, worst hold 18.7 ps
   09_eco FF: WNS 135.2 ps, TNS 0.0 ps, worst hold 1.4 ps
   ECO: 0 cells new, moved or resized, 0 nets to route again

The 14 endpoints short of hold at FF after the final stage sit behind
``u_tile6``'s clock pin. The ECO's repair in place took them to +1.4 ps
with Vt twins alone: that pin's chain buffers (``tile_clock_u_tile6_7`` and
``tile_clock_u_tile6_pad*``) went to faster twins and some of the
register tree's buffers (the feeder 3 data clock's among them) to slower
ones, 24 swaps in all, and 35 data cells went to faster twins for the
setup margin. The repair round after them changed nothing; its summary line
(FLW-0096) counts that round alone, so it reads 0 swaps.

Sign-off of the top
-------------------

``signoff run signoff/kpc_engine.toml -j 12 --record`` on the ECO database,
with the tile's run of this record in place, beside the own checks and
``make views``; 2,812 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 584 s
   PASS  lvs          7 of 7 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 1763 s
   PASS  crossings    7 of 7 items passed, 1886 s
   PASS  sdc          21 of 21 items passed, 2067 s
   PASS  ir           2 of 2 items passed, 2556 s
   PASS  routing      6 of 6 items passed, 2803 s
   SIGNOFF PASS kpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From its report: setup +3.4 ps at SS (``nbr_ready``), hold +2.1 ps at FF
(``kernel_points[48]_reg/SI``), clock pin slew at most 31.0 ps at TT,
port-register skew 46.7 ps at SS against 46.9, no pin over its slew or
capacitance limit, DRC 0 violations, LVS, IR drop 1.786% on VDD and 1.481% on
VSS, power 189.4 mW, wire length 536,014 um, mutants 28 of 30 and 20 of 20 in
control. ``--record`` renewed the top's rows of runs/signoff.csv: the timed
endpoints rose from 31,848 to 38,200 with ``scan_en`` timed, and the excepted
ones from 340 to 13,100, because ``scan_en`` against ``cfg_clk`` also reaches
every ``clk`` SE pin, where the crossing's datapath-only bound takes it. Its
shift-mode reports:

.. list-table::
   :header-rows: 1

   * - paths from ``scan_en``
     - setup at SS
     - hold at SS
     - hold at FF
   * - worst endpoint
     - +1,664.7 ps (``u_tile0/scan_en``)
     - +101.7 ps (``u_reset_sync.s1_reg/SE``)
     - +24.4 ps (same)

Own checks, flat timing and views
---------------------------------

``make -k check-xprop check-scan check-util check-vt LEVEL=kpc_engine``
beside the sign-off run (371 s):

.. code-block:: text

   CHECK xprop kpc_engine unknown=0 max=0 PASS
   CHECK scan kpc_engine chains=9/9,flops=32005 all_chains PASS
   CHECK utilization kpc_engine 53.6% 52.0+-3.0% PASS
   CHECK vt_mix kpc_engine SLVT=2.7%,RVT=89.0%,cell_leakage_TT=31.20uW SLVT<=25%,RVT>=35% PASS

The first ``make -j4 check-flat`` after the sign-off run (175 s) failed all
four runs on the new count, 3,469 unannotated drivers each, with the timing
met. Every one of them drives no other pin: the clock trees' dummy loads
(``clkload*``, 390 in each tile and 333 at the top), whose outputs have no net,
and 16 unused read bits of the coordinate memory. 59f8144 counts such drivers
apart and fails on any other. Again:

.. code-block:: text

   flat timing func SS: 0 drivers with a net unannotated or partly annotated, 3469 driving no other pin
   CHECK flat_timing:func:SS kpc_engine setup=5.1ps,hold=20.3ps,unannotated=0 setup>=0,hold>=0,unannotated=0 PASS
   CHECK flat_timing:func:FF kpc_engine setup=135.6ps,hold=2.1ps,unannotated=0 setup>=0,hold>=0,unannotated=0 PASS
   CHECK flat_timing:shift:SS kpc_engine setup=1428.2ps,hold=20.3ps,unannotated=0 setup>=0,hold>=0,unannotated=0 PASS
   CHECK flat_timing:shift:FF kpc_engine setup=2779.4ps,hold=2.1ps,unannotated=0 setup>=0,hold>=0,unannotated=0 PASS

``make check-faults-flat`` removed 2,848 of the tile SPEF's 28,486 nets:

.. code-block:: text

   flat timing: 26037 unannotated and 200 partly annotated drivers, of which 3469 drive no other pin
   flat timing func FF: setup WNS 135.6 ps, TNS 0.0 ps; hold WNS -0.9 ps, TNS -7.8 ps; 8 tile instances
   CHECK flat_timing:func:FF kpc_engine setup=135.6ps,hold=-0.9ps,unannotated=22768 setup>=0,hold>=0,unannotated=0 FAIL
   flat timing with a tenth of the tile's nets unannotated failed as it must

The flat check's func-mode hold at SS, which missed by 2.4 ps on the top of
runs 019, reads +20.3 ps here, so the flow's extra 10 ps of hold uncertainty
at the tiles' clock pins (0f11286) closed it. ``make views`` (421 s) wrote
and read back both levels' views from these databases (the top's shift mode
at SS: worst setup 1,661.0 ps, worst hold 19.5 ps). ``make vt-leakage``
(runs 020 in doc/leakage.rst), ``make clock-latency`` for both levels and
``make pictures`` were made from them as well.

Not done
--------

``make signoff`` did not run as one command: this record's stages ran as
its parts, in one build folder, at a234e86 and later commits that change no
flow input. On this machine those parts took about 4 h 45 min in sequence
(tile 36 min, top from RTL to ECO 3 h 18 min, top sign-off 47 min, flat
check 3 min), the tile's sign-off run, the own checks and the views beside
them. ``signoff run --release`` was not run, and release 1.0 is not cut.
