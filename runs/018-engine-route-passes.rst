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
  seen. Not taken into the flow: 2,000 more hold buffers than the present
  flow, in the channels where the detailed route leaves its markers, and less
  hold margin.
- setup and hold split into two calls of the repair, both on global-route
  wires: the hold repair ran 41 min without ending and was stopped.
- the first round repairing setup only, and all of hold left to the second
  round (incremental mode, global-route wires): 1,351 endpoints under the
  margin, still in its repair after 29 min, stopped.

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
