Top: SIGNOFF PASS on the fifth tree's ECO database, and where the route stage spends its time
=============================================================================================

Whole sign-off run
------------------

The whole sign-off run of runs 016 failed only on ``levels``, because its
checkout pointed the tile's sign-off folder at a partial run. It was made again
from a scratch checkout of 3bcc730 whose ``files`` entries point at the fifth
tree's ECO database (``09_eco``, made by the ECO stage of 21408aa in runs 016)
and whose ``build/signoff/kpc_tile`` is the tile's whole run of runs 014
(SIGNOFF PASS, on the tile GDS and database whose hashes the top reads):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 95 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  structure    6 of 6 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  rtl          6 of 6 items passed, 284 s
   PASS  bench        16 of 16 items passed, 292 s
   PASS  coverage     3 of 3 items passed, 318 s
   PASS  gatesim      24 of 24 items passed, 1010 s
   PASS  mutants      2 of 2 items passed, 1155 s
   PASS  crossings    5 of 5 items passed, 1834 s
   PASS  lvs          7 of 7 items passed, 2613 s
   PASS  placement    4 of 4 items passed, 3628 s
   PASS  grid         7 of 7 items passed, 3822 s
   PASS  parasitics   3 of 3 items passed, 4909 s
   PASS  electrical   13 of 13 items passed, 4909 s
   PASS  corners      11 of 11 items passed, 4910 s
   PASS  slack        36 of 36 items passed, 4911 s
   PASS  power        4 of 4 items passed, 5691 s
   PASS  macros       15 of 15 items passed, 5892 s
   PASS  drc          3 of 3 items passed, 6059 s
   PASS  clocks       16 of 16 items passed, 6154 s
   PASS  constrained  19 of 19 items passed, 6154 s
   PASS  exceptions   3 of 3 items passed, 6154 s
   PASS  sdc          21 of 21 items passed, 6155 s
   PASS  routing      6 of 6 items passed, 6262 s
   PASS  ir           2 of 2 items passed, 6998 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 117 min (``/usr/bin/time``: 7,024 s, 19.9 GB peak) on 8 jobs, beside
the trials below. With the tile's whole run of runs 014, both levels now give
SIGNOFF PASS. The figures of the run (report.json):

.. list-table::
   :header-rows: 1

   * - figure
     - runs 016 (tile link to a partial run)
     - this run
   * - setup at SS, hold at FF, hold at TT
     - +4.8, +1.4, +6.4 ps
     - +4.8, +1.4, +6.4 ps
   * - worst clock pin slew at TT
     - 37.8 ps
     - 37.8 ps
   * - IR drop
     - 1.762%
     - 1.787%
   * - power
     - 106.8 mW
     - 189.2 mW
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - standard cells, utilization
     - 37,759, 53.6%
     - 37,759, 53.6%

Power and IR drop rose because the sign-off tool now counts each tile with the
10.3 mW of its own whole run, which the partial run did not report. The IR
drop is pessimistic, since each memory draws its Liberty power plus the
requirements' figure, and the SRAM timing is an estimate from the kit's
typical-only views. ``--record`` renewed runs/signoff.csv (only ``power_mw``
changed). The own checks of runs 016 were run on the same database and all
passed.

The database is a hybrid of snapshots: the fifth tree's placement and tree
were made before 172ee35, and ``make signoff`` at this commit builds a new
tree (runs 016, The present flow from RTL), which has not been routed. So the
engine is signed off on this database, but ``make signoff`` from a clean clone
has not given it.

Release bars
------------

With both levels passing, ``signoff run --release`` was run on each level from
the same checkout, each with an ``--out`` folder of its own, so that the
passing runs' folders stayed as they were. The tile's (3 jobs, 50 min,
5.6 GB):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3012 s
           note: survivor 101 (control): rtl/tile/kpc_tile_matrix.sv:31: matrix.valid stuck at 1
           note: survivor 104 (control): rtl/tile/kpc_tile_aggregate.sv:61: aggregate.accumulate_last stuck at 1
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its report gives ``release: true``. Under the release bars the run also
compares its figures with runs/signoff.csv (``record``), and all 19 agree.
The top's (8 jobs, 138 min, 20.8 GB):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 6687 s
   PASS  drc          3 of 3 items passed, 8242 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kpc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the same figures as the run above. So both levels pass the release bars
on these databases, with the three weaknesses still in signoff/pending
(their rows name no level and no check). Release 1.0 is not cut: its commit
must be one whose ``make signoff`` from a clean clone gives these results, and
at this commit ``make signoff`` builds a different top tree and takes about
nine hours.

Where detailed routing spends its time
--------------------------------------

The top's detailed route takes about 4.5 h (runs 015: passes 0, 1 and 2 take
58, 78 and 64 min on 14 threads). Its first pass was profiled on the present
flow's global route (``/var/cache/kpc/repro``), on six threads, with
``perf record --call-graph dwarf`` for 45 s early in the pass:

.. code-block:: text

   100.00%  drt::FlexDRWorker::main
    59.22%  drt::FlexDRWorker::init
    38.41%  drt::FlexDRWorker::initMazeCost_fixedObj
    11.30%  drt::FlexDRWorker::initGridGraph
     8.33%  drt::FlexGCWorker::Impl::init
    40.40%  drt::FlexDRWorker::route_queue
    19.71%  drt::FlexGridGraph::search
    11.88%  drt::frLayer::getMinSpacingValue

Most of the time goes into setting up each worker, chiefly into the costs
around fixed shapes, rather than into routing. A worker dumped with
``detailed_route_debug -dump_dr`` shows why: its route box is 3.99 um square
(7 global-route cells of 0.57 um), and the box it loads is that box widened by
4.0 um on each side, 12 um square, nine times its area. The top's die is
933 by 470 such cells, half of it under tiles and SRAMs whose obstructions
cover every layer up to M6 and M4.

Two trials changed one thing each and ran the first pass on six threads; CPU
seconds of the process are read when the pass reports each tenth of its
workers:

.. list-table::
   :header-rows: 1

   * - first pass
     - CPU s at 20%
     - at 30%
     - at 40%
     - markers at 40%
   * - present flow's global route
     - 4,342
     - 5,560
     - 9,459
     - 3,783
   * - M1 to M2 vias of the grid at a 0.54 um pitch (6,459,914 V1 shapes to
       515,069)
     - 4,459
     - 5,695
     - stopped
     -
   * - global-route cells of 1.14 um for the router (466 by 235), so a
       worker's route box is 8 um
     - 5,096
     - 6,130
     - 9,661
     - 2,061

Neither cut the pass. The sparse vias left the set-up cost as it was (in a
later sample, set-up was 72.9% of the time and fixed-shape costs 54.6%), so
the M1 to M2 vias are not what the set-up spends its time on. Which shapes
are was not measured; the macros' obstructions and the cells' own shapes
remain. With the larger cells, set-up fell to 15.4%
of the time, but routing inside the larger boxes rose to 84.4% (maze search
52.6%), and the pass reached 80% at 20,535 CPU s with 9,215 markers, no sooner
than before. It was stopped there. Neither change is taken into the flow.

Where the global-route stage spends its time
--------------------------------------------

The present flow's global-route stage took 119 min (runs 016). The file times
of that run put 107 min between the first global route's timing report and
the first repair round's. A run of the stage with every log line stamped with
the time (stopped after 18 min) shows the global route itself taking 2 min,
the slew repair 4 min and the setup repair 2 min, so nearly all of those 107
min go to the hold repair of the first round (1,498 endpoints under the 15 ps
margin at FF, 141 buffers). A profile of that repair, taken in the first trial
below:

.. code-block:: text

   99.93%  rsz::RepairHold::makeHoldDelay
   99.93%  grt::GlobalRouter::updateDirtyRoutes
   88.10%  grt::FastRouteCore::run
   36.89%  grt::FastRouteCore::getOverflow2Dmaze
   24.08%  grt::FastRouteCore::mazeRouteMSMD
   20.48%  grt::FastRouteCore::check2DEdgesUsage
   17.92%  grt::Graph2D::updateCongestionHistory
   11.76%  grt::FastRouteCore::getCongestionNets

Every hold buffer that the repair tries sends the global router through a run
of its own, and each run walks the whole 933 by 470 grid, several times when
it meets overflow. The initial global route also needed five extra iterations
to remove overflow. Two trials ran the stage from the present flow's tree
(``ROUTE_TO=07_global``, eight threads, beside the sign-off runs):

- the first repair round inside the global router's incremental mode, as the
  second hold round already is: its hold repair took 99 min (against about
  107 in runs 016) and ended exactly where the present flow's does (setup
  -22.7 ps at SS, hold +5.7 ps at FF, 37,874 cells). The whole stage took
  118 min and ended at 38,072 cells, as in runs 016, so the mode changes
  neither time nor result;
- the router held to 3 congestion iterations during the first round
  (``grt::set_congestion_iterations``): 11 min to the first legalization. A
  profile showed the maze iterations gone but the whole-grid overflow and
  usage scans still taking 86% of the time. Stopped, not taken into the flow.

Each run of the global router costs about the same whatever it routes, so the
stage's time follows the number of hold buffers that the first round tries
on 1,498 endpoints, and a cut needs fewer endpoints under the margin on
global-route wires, or fewer, larger global-route cells, which the router's
commands do not offer.

