Top: detailed-route passes that rework only the nets at markers, and the global-route stage's hold repair
=======================================================================================================

Both trials start from the present flow's databases of runs 016, which the flow
of f95c83c made from RTL (``/var/cache/kpc/repro``): the tree stage's
``06_cts`` and the global-route stage's ``07_global``. The flow's scripts
before the route stage are the same at 437a86f, so these are the databases
that ``make`` builds at this commit up to the route stage. The tile is the
signed-off one (``08_final.odb`` hash 78f723b0...).

Hold on global-route wires against placement estimates
------------------------------------------------------

Hold slack at FF of every endpoint under 40 ps, read on the tree stage's
database with placement estimates, then again after a global route with the
route stage's settings (``/var/cache/kpc/s13/meas_hold.tcl``):

.. list-table::
   :header-rows: 1

   * - endpoints with hold slack under
     - placement estimates
     - global-route wires
   * - 0 ps
     - 15
     - 21
   * - 12 ps
     - 204
     - 669
   * - 15 ps (the route stage's margin)
     - 1,078
     - 1,382
   * - 20 ps
     - 3,298
     - 3,079

Worst hold -3.6 ps on placement estimates, -9.6 ps on global-route wires. Per
endpoint, the global-route slack less the placement one has a mean of +0.3 ps
and a standard deviation of 5.1 ps (5% and 95% points -9.2 and +8.7 ps), so
the two differ by scatter, not by an offset. Of the 1,382 endpoints under the
margin on global-route wires, 703 are under it on placement estimates too; 671
are scan inputs, 262 data inputs, the rest SRAM write-data pins.

Global-route stage trials
-------------------------

Each ran the route stage to ``ROUTE_TO=07_global`` from the tree stage's
database, on eight threads, beside the detailed-route trial below:

- hold repair of the first round on placement estimates, inside the
  router's incremental mode (setup still on global-route wires): the round took
  1.5 min and inserted 930 buffers, but on global-route wires the worst hold
  stayed at -9.5 ps with 932 endpoints under the margin, and the second round
  (global-route wires) took 40 min over them with 965 more buffers. The stage
  took 60 min against 119, and ended at 38,491 cells against 38,072, hold
  +1.0 ps at FF against +5.7 and setup -19.6 ps at SS against -22.7. The
  scatter above leaves as many endpoints under the margin after a repair on
  estimates, and the second round then pays for them on global-route wires.
  The first try of this trial ran the repair before the incremental mode
  opened, and the legalizer's callbacks crashed the router (signal 11 in
  ``grt::GlobalRouter::addDirtyNet``) on the nets of buffers it had never
  seen. Not taken into the flow: 1,895 hold buffers in the stage against
  309 in the present flow's (419 more cells at its end), in the channels where
  the detailed route leaves its markers, and less hold margin.
- setup and hold split into two calls of the repair, both on global-route
  wires: the hold repair ran 41 min without ending and was stopped.
- the first round repairing setup only, and all of hold left to the second
  round (incremental mode, global-route wires): 1,351 endpoints under the
  margin, still in its repair after about 25 min, stopped.

The hold repair on global-route wires costs about 2.5 to 4.3 s for each
endpoint under the margin (1,498 in 107 min, 932 in 40 min, 295 in 8 min), in
whichever round it runs. The stage's time follows that count, and the count
follows the 5 ps scatter between estimates and global-route wires, so it is
not cut here. This is the third and fourth attempt on the stage (runs 017: the
round in incremental mode, three congestion iterations).

Detailed route in single steps
------------------------------

The profile of runs 017 found most of each pass in setting up workers, and the
timeline of the fifth tree's route (runs 015) shows the cost: its second and
third passes rework every net of the die (rip-up of all nets) and take 78 and
64 min, from 11,346 markers to 1,582 and 1,252. A trial ran the router's
single-step interface (``detailed_route -single_step_dr``, then
``drt::step_dr`` with nine arguments a pass) on the present flow's global
route, 14 threads: the first pass with the arguments of the router's own first
pass, then passes that rework only the nets at markers (rip-up mode 0, offsets
-2 and -5, three maze iterations), then passes on the nets near markers (mode
2, eight maze iterations), then three more in mode 0 with higher costs
(``/var/cache/kpc/s13/drs/drs.tcl``). The first pass shared the machine with a
second, stray copy of the trial for its first 20 min and with the
global-route trials above.

.. list-table::
   :header-rows: 1

   * - pass
     - present flow's tree, single steps: markers after, time, CPU
     - fifth tree, router's schedule (runs 015): markers after, time
   * - 0
     - 11,978, 65.3 min, 10.4 h
     - 11,346, 58.5 min
   * - 1
     - 546, 69.4 min, 13.7 h
     - 1,582, 78.2 min
   * - 2
     - 63, 29.9 min, 3.1 h
     - 1,252, 64.1 min
   * - 3
     - 13, 28.2 min, 0.8 h (the router ran it as a guide-tile pass)
     - 37, 42.0 min
   * - 4 to 6
     - 10, 7.6 min in all
     - 0 (6 after passes 4 and 5), 21.7 min in all
   * - 7
     - 0, 23.9 min, 5.3 h (stubborn-tile pass)
     - -
   * - whole route
     - 3 h 49 min (process time), about 33.5 CPU hours
     - 4 h 24 min, 42.8 CPU hours

The passes on marker nets converge faster than the whole-die passes did (546
markers after the second pass against 1,582), but they are not much quicker
per pass, because the markers sit in the same dense channels whose workers
cost most in a whole-die pass too: the second pass kept the pace of the fifth
tree's second pass to 80% of its workers. The gain is the third pass (30 min
against 64) and the marker count that the later passes start from. The
passes 8 to 10 found no marker and ended at once. The flow takes this schedule
as ``route_passes`` (flow/kpc_engine/config.tcl), run by
``check_detailed_route`` (flow/common/checks.tcl); the tile keeps the router's
own schedule, since it is signed off on it.

The routed tree through the final and ECO stages
------------------------------------------------

The trial's routed database went through the rest of the route stage
(``route.tcl`` of dd1f55c from its detailed route on: antennas, supply
connections, extraction; 131 s), then the final stage (499 s) and the ECO
stage (610 s) of dd1f55c, in a scratch checkout (``/var/cache/kpc/s13/so18``)
whose tile is the signed-off one:

.. code-block:: text

   07_route SS: WNS -7.1 ps, TNS -48.3 ps, worst hold 20.9 ps      (two corners)
   07_route FF: WNS 134.5 ps, TNS 0.0 ps, worst hold 1.2 ps
   07_route: 38072 standard cells (RVT 78.2%, LVT 18.0%, SLVT 3.9%), 6069.6 um2 with taps
   07_route_extracted SS: WNS 10.1 ps, TNS 0.0 ps, worst hold 7.2 ps   (final stage, three corners)
   07_route_extracted FF: WNS 147.0 ps, TNS 0.0 ps, worst hold 1.2 ps
   08_final: 38072 standard cells (RVT 88.5%, LVT 8.3%, SLVT 3.2%)
   08_final: leakage 2225.77 uW at TT (2232.45 before recovery, macros included)
   hold in place: 0 endpoints below 1.0 ps
   setup in place: 0 endpoints below 5.0 ps
   ECO: 0 cells new, moved or resized, 0 swapped to a Vt twin in place, 0 nets to route again

The route stage's own report reads setup -7.1 ps at SS where the final stage
reads +10.1 ps on the same wires; the route stage opens its two corners with
placement estimates first and reads the SPEF after, and the final stage reads
the SPEF of three corners before and after the constraints, as sign-off does.
The difference was not traced further in this run. The ECO found nothing to
repair, so its database is the final one with its views.

For the first time the top's database comes from the present flow alone, from
RTL through the ECO: the scripts of dd1f55c up to the route stage are those
that made ``07_global`` (runs 016), and the detailed route ran the passes that
dd1f55c puts in ``route_passes``, on the same thread count. Stage times on
this tree: synthesis 1.5 min, floorplan to supply grid 5 min, placement 15
min, tree 18 min, global-route stage 119 min (runs 016), detailed route 3 h 49
min, the rest of the route stage 2 min, final 8 min, ECO 10 min.

Whole sign-off run, stopped
---------------------------

The ECO database was given to a whole sign-off run of the top (``signoff run
signoff/kpc_engine.toml -j 14``, the scratch checkout's ``files`` pointing at
it, the tile's whole run of runs 014 in place). It was stopped after 87 min,
for want of time, while the IR drop analysis of VDD ran; every group that had
ended passed and none failed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  structure    6 of 6 items passed, 120 s
   PASS  bench        16 of 16 items passed, 462 s
   PASS  rtl          6 of 6 items passed, 478 s
   PASS  coverage     3 of 3 items passed, 541 s
   PASS  gatesim      24 of 24 items passed, 580 s
   PASS  mutants      2 of 2 items passed, 821 s
   PASS  grid         7 of 7 items passed, 2001 s
   PASS  placement    4 of 4 items passed, 2700 s
   PASS  lvs          7 of 7 items passed, 3209 s
   PASS  drc          3 of 3 items passed, 3504 s
   PASS  power        4 of 4 items passed, 3614 s
   PASS  electrical   13 of 13 items passed, 3939 s
   PASS  parasitics   3 of 3 items passed, 3941 s
   PASS  slack        36 of 36 items passed, 3942 s
   PASS  corners      11 of 11 items passed, 3942 s
   PASS  clocks       16 of 16 items passed, 4595 s
   PASS  constrained  19 of 19 items passed, 4595 s
   PASS  exceptions   3 of 3 items passed, 4596 s
   PASS  sdc          21 of 21 items passed, 4597 s
   PASS  crossings    5 of 5 items passed, 4783 s
   PASS  macros       15 of 15 items passed, 4786 s

No verdict was given, and the IR drop and the groups after it were not
judged, so this database is not signed off. The next step is its whole run,
then ``make signoff`` from a clean clone of this commit, which should rebuild
this same database, since its scripts and thread counts are the ones that
made it; that has not been run.
