Release candidate: make signoff from a clean clone, and the release runs
========================================================================

``make signoff`` ran as one command on a clean clone of 1d09562, with its
``build`` a link to an empty folder under ``/var/cache``, on the machine of
runs 020. It rebuilt both levels from RTL to GDS, the top through its ECO, ran
both sign-off runs, every own check and the views, and exited 0 after
3 h 24 min (17:19:37 to 20:43:21 UTC). Beside it, ``signoff run --release``
ran on each level's databases of that build, each with its own ``--out``.
1d09562 differs from the commit of runs 020 only in documents: its last change
is to the register port's latency bound, which now counts from the end of
the 31-cycle pause after ``rst_n`` when an access begins inside it.

The parts
---------

From ``build/status/`` (the tile's sign-off and checks beside the top's
build, the top's checks and views beside its sign-off run):

.. list-table::
   :header-rows: 1

   * - part
     - started (UTC)
     - wall time
     - exit
   * - tile_build (RTL to GDS and its views)
     - 17:19:38
     - 1,279 s
     - 0
   * - tile_checks (scan, utilization, Vt mix)
     - 17:40:57
     - 119 s
     - 0
   * - tile_signoff (``-j 4``)
     - 17:40:57
     - 1,048 s
     - 0
   * - engine_build (RTL to the ECO database)
     - 17:40:57
     - 8,087 s
     - 0
   * - engine_checks (xprop, scan, utilization, Vt mix)
     - 19:55:44
     - 193 s
     - 0
   * - views
     - 19:55:44
     - 435 s
     - 0
   * - engine_signoff (``-j 8``)
     - 19:55:44
     - 2,696 s
     - 0
   * - flat_checks (four runs)
     - 20:40:40
     - 161 s
     - 0

Stage wall times, from each stage's ``logs/*.time``:

.. list-table::
   :header-rows: 1

   * - stage
     - kpc_tile
     - kpc_engine
     - kpc_engine in runs 020
   * - synthesis
     - 16 s
     - 30 s
     - 49 s
   * - floorplan, pins, supply grid
     - 25 s
     - 137 s
     - 197 s
   * - placement
     - 54 s
     - 336 s
     - 548 s
   * - tree
     - 82 s
     - 505 s
     - 768 s
   * - global-route stage (repair, hold and slew rounds)
     - 
     - 2,699 s
     - 4,906 s
   * - route (``07_route``: detailed route, antennas, extraction)
     - 959 s
     - 3,853 s
     - 4,931 s
   * - final stage
     - 97 s
     - 227 s
     - 256 s
   * - ECO stage
     - 
     - 298 s
     - 347 s
   * - timing views and abstract
     - 45 s
     - 
     - 

The top's global-route stage took 0.55 of its time in runs 020 and its
route stage 0.78, with the same results. Other work ran beside both builds
(here the tile's sign-off and release runs, CI and a tile sign-off run on
another checkout), and the difference was not traced. The detailed route's
passes took 62 minutes on 14 threads:

.. code-block:: text

   pass 0   11,722 markers   17.5 min   (26.0 in runs 020)
   pass 1      537           22.7 min   (28.9)
   pass 2       51           10.6 min   (11.6)
   pass 3        8            8.3 min   (9.5)
   passes 4 to 7 from 6 to 2, 3 min in all; pass 8 (stubborn tiles) 0

Every database of both levels is the same bytes as in runs 020: the tile's
``08_final.odb`` and the top's ``07_global``, ``07_route``, ``08_final`` and
``09_eco`` databases hash alike (the top's ``09_eco.odb`` da6be3ee...). The
GDS files and SPEF differ only in their date stamps, and the views differ
in those and in the order of two derate lines in the top's func SDC. The
stages' reports read as in runs 020, for example:

.. code-block:: text

   07_global SS: WNS -93.1 ps, TNS -5219.4 ps, worst hold 9.3 ps
   07_repair SS: WNS 1.1 ps, TNS 0.0 ps, worst hold 22.4 ps
   07_route: 0 router markers
   08_final SS: WNS 0.1 ps, TNS 0.0 ps, worst hold 2.2 ps
   hold in place: 14 endpoints below 1.0 ps, -55.4 ps short in total

The sign-off runs and checks
----------------------------

.. code-block:: text

   SIGNOFF PASS kpc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS kpc_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       21 of 21 items passed, 0 s        (kpc_engine; 19 of 19 for kpc_tile)
   CHECK xprop kpc_engine unknown=0 max=0 PASS
   CHECK scan kpc_tile chains=1/1,flops=3301 all_chains PASS
   CHECK scan kpc_engine chains=9/9,flops=32005 all_chains PASS
   CHECK utilization kpc_tile 58.5% 58.0+-3.0% PASS
   CHECK utilization kpc_engine 53.6% 52.0+-3.0% PASS
   CHECK vt_mix kpc_tile SLVT=2.4%,RVT=96.2%,cell_leakage_TT=14.08uW SLVT<=25%,RVT>=35% PASS
   CHECK vt_mix kpc_engine SLVT=2.7%,RVT=89.0%,cell_leakage_TT=31.20uW SLVT<=25%,RVT>=35% PASS
   CHECK flat_timing:func:SS kpc_engine setup=5.1ps,hold=20.3ps,unannotated=0 setup>=0,hold>=0,unannotated=0 PASS
   CHECK flat_timing:func:FF kpc_engine setup=135.6ps,hold=2.1ps,unannotated=0 setup>=0,hold>=0,unannotated=0 PASS
   CHECK flat_timing:shift:SS kpc_engine setup=1428.2ps,hold=20.3ps,unannotated=0 setup>=0,hold>=0,unannotated=0 PASS
   CHECK flat_timing:shift:FF kpc_engine setup=2779.4ps,hold=2.1ps,unannotated=0 setup>=0,hold>=0,unannotated=0 PASS

Every figure that the record check compares equals runs/signoff.csv: the top
with setup +3.4 ps at SS, hold +2.1 ps at FF, 189.4 mW and 536,014 um of wire,
the tile with setup +11.1 ps and hold +5.9 ps.

The clone stood outside the folder that holds the lock, so both runs read
the lock check as not applicable. On a checkout of 1d09562 beside the lock,
``signoff lock`` gave ``LOCK PASS`` (0 of 2 locked files missing or changed)
and ``signoff run ... --only lock`` passed 2 of 2 items at each level.

The release runs
----------------

``signoff run signoff/kpc_tile.toml --release --out build/release/kpc_tile
-j 4`` started once the tile's sign-off part had ended (17:58:52, 962 s), and
``signoff run signoff/kpc_engine.toml --release --out build/release/kpc_engine
-j 6`` once the top's checks and views had ended (20:03:22, 3,470 s, beside
the top's sign-off part). Both reports mark the run as a release:

.. code-block:: text

   SIGNOFF PASS kpc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS kpc_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Their figures are those of the plain runs (setup +3.4 ps and hold +2.1 ps at
the top, +11.1 ps and +5.9 ps in the tile), with the record check passed.
Release 1.0 is 1d09562, tagged ``v1.0``.

The tile's own testbench
------------------------

After 1d09562, 273bd52 adds a testbench of the tile alone (``kpc_tile_tb``),
written from the tile's port specification, as an extra bench of the tile's
sign-off. It drives matrix words without ``mat_valid`` inside a pass with
non-zero values on the pins, aggregation words for a bank that the matrix
stage still reads, and resets inside activity, none of which the engine's
schedule makes. On the build of runs 020 (the same databases):

.. code-block:: text

   PASS  bench        11 of 11 items passed, 106 s
   PASS  mutants      2 of 2 items passed, 180 s
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   101,control,caught,"kpc_tile_tb.seed=2,resets=6",rtl/tile/kpc_tile_matrix.sv:31: matrix.valid stuck at 1
   104,control,caught,"kpc_tile_tb.seed=2,resets=6",rtl/tile/kpc_tile_aggregate.sv:61: aggregate.accumulate_last stuck at 1
   PASS  gatesim      16 of 16 items passed, 270 s
   SIGNOFF PASS kpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

So the tile's mutants stand at 30 of 30 and 20 of 20 in control with both
benches, and at 30 of 30 and 18 of 20 with the engine's bench alone, which is
what a release counts. The tile bench is not part of release 1.0.

Not done
--------

The release runs read the lock as not applicable, as above. The top's two
surviving mutants (a feature memory's inverted write clock and a column
capture flag that only a reset shorter than the minimum exposes) stand as
before, with no test that kills them.
