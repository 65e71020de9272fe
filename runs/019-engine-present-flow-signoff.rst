Top: the present flow's database signed off, two detailed-route trials, and make signoff in sittings
====================================================================================================

The present flow's top database is the one of runs 018: the tree and global
route that the flow of f95c83c made from RTL (runs 016, scripts unchanged
since), routed in the single-step passes of dd1f55c, then its final and ECO
stages (``/var/cache/kpc/s13/so18/build-l/kpc_engine/09_eco.*``, in the scratch
checkout ``/var/cache/kpc/s13/so18/repo``, whose tile is the signed-off one,
``08_final.odb`` hash 78f723b0...).

Whole sign-off run
------------------

``signoff run signoff/kpc_engine.toml -j 11 --record`` in the scratch
checkout, with the tile's whole run of runs 014 in place
(``/var/cache/kpc/so/s14_tile``, SIGNOFF PASS), beside the trials below; 7,526 s
(125 min, 20.1 GB peak):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  structure    6 of 6 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  bench        16 of 16 items passed, 455 s
   PASS  rtl          6 of 6 items passed, 540 s
   PASS  coverage     3 of 3 items passed, 542 s
   PASS  gatesim      24 of 24 items passed, 707 s
   PASS  mutants      2 of 2 items passed, 1055 s
   PASS  crossings    5 of 5 items passed, 1487 s
   PASS  placement    4 of 4 items passed, 1995 s
   PASS  grid         7 of 7 items passed, 3647 s
   PASS  lvs          7 of 7 items passed, 4529 s
   PASS  power        4 of 4 items passed, 5043 s
   PASS  drc          3 of 3 items passed, 5155 s
   PASS  parasitics   3 of 3 items passed, 5622 s
   PASS  electrical   13 of 13 items passed, 5623 s
   PASS  slack        36 of 36 items passed, 5625 s
   PASS  corners      11 of 11 items passed, 5625 s
   PASS  macros       15 of 15 items passed, 5629 s
   PASS  ir           2 of 2 items passed, 6761 s
   PASS  exceptions   3 of 3 items passed, 7216 s
   PASS  constrained  19 of 19 items passed, 7216 s
   PASS  clocks       16 of 16 items passed, 7216 s
   PASS  sdc          21 of 21 items passed, 7218 s
   PASS  routing      6 of 6 items passed, 7506 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS kpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From its report: setup +8.76 ps at SS, hold +1.15 ps at FF (+4.92 ps at SS,
``scan_in[4]`` into ``u_tile4``), clock pin slew at most 46.5 ps at TT
(``u_weight6.chip_enable_reg/CLK``), no pin over its slew or capacitance limit
at any corner (worst slew 287.7 ps against 320 at SS), DRC 0 violations, LVS
pass, IR drop 1.787% on VDD and 1.481% on VSS (pessimistic: each memory draws
its Liberty power plus the requirements' figure), power 189.4 mW on the bench
workload at TT, 38,072 placed cells, utilization 53.7%, die 142,809 um2.
``--record`` renewed the top's rows of runs/signoff.csv. This is the first
database of the top that the present flow made from RTL alone to pass its
whole sign-off run.

Own checks on the same database
-------------------------------

``make -k check-xprop check-scan check-util check-vt LEVEL=kpc_engine`` in the
scratch checkout, beside the sign-off run (662 s):

.. code-block:: text

   XCHECK PASS
   CHECK xprop kpc_engine unknown=0 max=0 PASS
   CHECK scan kpc_engine chains=9/9,flops=32005 all_chains PASS
   CHECK utilization kpc_engine 53.7% 52.0+-3.0% PASS
   CHECK vt_mix kpc_engine SLVT=3.2%,RVT=88.5%,cell_leakage_TT=34.20uW SLVT<=25%,RVT>=35% PASS

After the sign-off run, ``make -j4 check-flat`` on its netlist and
parasitics and on the tile's (436 s):

.. code-block:: text

   CHECK flat_timing:func:SS kpc_engine setup=9.1ps,hold=-2.4ps setup>=0,hold>=0 FAIL
   CHECK flat_timing:func:FF kpc_engine setup=146.0ps,hold=1.2ps setup>=0,hold>=0 PASS
   CHECK flat_timing:shift:SS kpc_engine setup=4487.7ps,hold=1.5ps setup>=0,hold>=0 PASS
   CHECK flat_timing:shift:FF kpc_engine setup=4696.8ps,hold=1.9ps setup>=0,hold>=0 PASS

So the present flow's database misses one own check, by 2.4 ps, on one
endpoint: ``scan_in[4]`` through the top's port buffer and the tile's own hold
buffers into the first scan flip-flop of ``u_tile4``
(``aggregate.feature[57]_reg/SI``), whose clock arrives at 636.6 ps at SS. The
top's own view of the same path (the tile as its timing view, as sign-off sees
it) reads +4.92 ps, the sign-off run's worst hold at SS. The fifth tree had
passed this check with +5.7 ps at SS (runs 016); in the present flow's tree
the tiles' clock pins sit later at SS (364 ps on average against 331,
``make clock-latency``).

The cause is the tile's timing view. A trial wrote the tile's SS view as
``abstract.tcl`` does, with the tile's constraints, and again with every
derate set back to 1 (``/var/cache/kpc/s14/etm``): the two are the same byte
for byte, so ``write_timing_model`` leaves the derate out, and the view's hold
constraint at ``scan_in`` holds the tile's own clock latency (258 ps on average
at SS) and input path without the 5% that the flat check puts on them. The
top's flow repaired the path to what the view shows, and the 7.3 ps that the
view hides took it below zero.

Fix (0f11286): in the implementation flow's mode only, each tile's clock pin
carries 18 ps of hold uncertainty instead of 8 (10 ps, about 5% of the tile's
clock latency at SS), so the tree and route stages repair hold into the tiles
against it; sign-off's modes are unchanged. OpenSTA takes the pin's
uncertainty: with it the same path reads -5.08 ps in the top's view
(``scat/tilepin_unc.tcl``). On this database only two tile input pins have less
than 40 ps of hold slack at SS in the top's view (``scan_in`` of ``u_tile4``,
4.92 ps, and of ``u_tile6``, 26.06 ps), so the fix should cost few buffers. The
fixed flow's top is being rebuilt (below); its database is the one to judge.

Views, Vt and leakage, cells
----------------------------

In the same scratch checkout, so not handed off: ``make views`` wrote both
levels' views from the present flow's databases and read each back in a
session of its own (1,076 s, exit 0; the top's LEF 532.116 x 268.380 um with
624 signal pins, its three Liberty views 626 pins and 945 arc sets each).
``make vt-leakage VT_LEAKAGE_RUN="runs 019"`` (1,498 s) gave, for standard
cells only (taps, fill and decap left out):

.. code-block:: text

   level         recovery  RVT              LVT             SLVT           cells
   kpc_engine    before    29,764 (78.2%)   6,836 (18.0%)   1,472 (3.9%)   38,072
   kpc_engine    after     33,687 (88.5%)   3,172 (8.3%)    1,213 (3.2%)   38,072
   whole engine  before    243,500 (91.1%)  15,108 (5.7%)   8,624 (3.2%)   267,232
   whole engine  after     254,103 (95.1%)  6,404 (2.4%)    6,725 (2.5%)   267,232

   leakage at TT (uW), cells     before 41.90  after 35.34  (SRAM macros 2,191.30 apart)
   whole engine (uW), cells      before 177.61 after 148.42
   top setup at SS (ps)          before 10.1   after 8.8;   hold at FF 1.1 both

The recovery left 3,172 LVT and 1,213 SLVT cells at the top: 2,639 drive clock
nets, 818 have an RVT twin that would break the margin, 560 were given back
with paths that the swaps broke together, and 368 a further pass would still
swap. ``u_stream_in.pin_gate`` enables (8.8 to 11.2 ps) stop it there.
``make cell-growth`` on the synthesized netlist and the present flow's
placement, tree, global-route, routed, final and ECO databases: 23,175 cells at
synthesis, 26,535 placed, 36,187 after the tree stage, 38,072 after the
global-route stage and unchanged to the ECO; 6,666 hold buffers (5,173 in the
tree stage, 1,493 in the global-route stage), 4,399 cells of the tree with its
branches, pads, 704 gate copies and 659 enable copies, and 5,194 port,
placement, repair and scan buffers. ``make clock-latency`` puts the top's
registers on ``clk`` at 548.3 ps on average at SS (477.3 to 593.3), the tiles'
clock pins at 364.2 ps (337.8 to 375.6).

Detailed route: a one-site pad beside every cell
------------------------------------------------

Where the markers sit: the densest 10 um squares of the present flow's routed
top (``/var/cache/kpc/s14/dens.py`` on ``09_eco.odb``, with the 546 markers
that the second pass of runs 018 left) hold standard cells over 0.67 to 0.86
of their area, 70 to 96 cells of the clock tree each in the register file's
channels (x 210 to 290 um, y 170 to 200 um) and 65 to 114 hold buffers each in
the result buffer's block (x 490 to 530 um, y 120 to 150 um). 275 of the 546
markers lie in squares filled over 0.6. In those channels 5,063 pairs of
neighbouring cells abut with no free site between them
(``/var/cache/kpc/s14/gaps.py``).

Trial: the legalizer given a pad of one site on each side of every cell
(``set_placement_padding -global -left 1 -right 1``, then
``detailed_placement`` with the flow's window) on the present flow's
``07_global``, a fresh global route, and the single-step schedule of the flow
(``/var/cache/kpc/s14/pad``). Average move 0.2 um, largest 13.2 um; every pair
of neighbours then has at least two free sites between them. On global-route
wires the padded database read setup +0.2 ps at SS and hold +6.5 ps at FF.

The router's pin access took 2.4 CPU minutes against 34.5 on the unpadded
database, since no cell has a neighbour to share its access patterns with. The
first pass, on eight threads with the sign-off run beside it (its wall times
are not comparable with the 14 threads of runs 018), left nearly as many
markers at each tenth of its workers:

.. list-table::
   :header-rows: 1

   * - first pass, workers done
     - 20%
     - 40%
     - 60%
     - 80%
   * - unpadded (runs 018), markers
     - 891
     - 3,783
     - 5,443
     - 7,138
   * - padded, markers
     - 814
     - 3,703
     - 5,200
     - 6,889

Four per cent fewer markers does not change the passes after it, so the trial
was stopped at 80% of the first pass and the pad is not taken into the flow.
Abutting cells are therefore not what makes the markers.

Detailed route: the layers it works on
--------------------------------------

The flow's call of ``detailed_route`` names no layers, so the question was
whether each worker also loads the M8 and M9 supply mesh and its via arrays.
It does not: the repaired global route's database holds the routing layers of
``set_routing_layers`` (``getMinRoutingLayer`` 2, ``getMaxRoutingLayer`` 7,
clock 4 to 7), and the router takes them from there; its own
``-bottom_routing_layer`` option is refused as deprecated (DRT-0509). No trial
was needed.

Hold margins: global-route wires against extracted
--------------------------------------------------

Hold slack at FF of every endpoint under 40 ps, read on a fresh global route
of the present flow's ``07_global`` and on the extracted wires of the same
tree's ECO database (``/var/cache/kpc/s14/scat``, one corner a session):

.. code-block:: text

   endpoints under 40 ps in both: 7791
   extracted - global route: mean -0.72 ps, sd 5.34 ps, 1% point -16.02 ps, 5% point -8.51 ps, 95% point +9.78 ps

The route stage's hold margin of 15 ps is about the 1% point of this scatter,
which is why the stage keeps it; a smaller margin
would cut the global-route stage's hold repair but leave misses that only new
buffers, and so a new detailed route, could repair. A scan path read on the
same wires (``/var/cache/kpc/s14/pad/si.tcl``) shows where hold slack on scan
inputs goes: ``column_agg_weight[29]_reg`` on the register tree launches at
350 ps, and ``kernel_points[693]_reg`` behind a copy of the register file's
clock gate captures at 370 ps, so 20 ps of the 38.9 ps clock-to-output go to
the gated branch's later clock.

Where the hold buffers go
-------------------------

The present flow's database holds 6,666 hold buffers in 4,054 chains
(``/var/cache/kpc/s14/holdsinks.py`` on ``09_eco.odb``, following each chain to
the pins it finally drives): 2,104 chains end at a scan input (``SI``), 1,385
at the ``A`` input of a logic cell, 545 at SRAM pins (364 at
``fakeram_256x128``, 181 at ``fakeregfile_128x64``), 163 at a flip-flop's
``D``, and the rest at other logic inputs. Half of the chains so serve the scan
shift paths, whose hold slack the later clock of a gated branch takes (the
path read above). The chains are stitched by location at placement, before
the tree stage copies the clock gates, so neighbouring flip-flops on the
register tree and on a gate copy's branch follow each other. Stitching each
band's flip-flops by their gated clock, so that a chain leaves a branch as
seldom as it can, is a cause-level way to fewer hold buffers in the dense
channels and fewer endpoints for the global-route stage's repair.

A trial stitched each band's flip-flops by clock net, the groups in the order
of their mean position along the band (``/var/cache/kpc/s14/scan``, the flow
of 0f11286 otherwise, the first sitting's tile views): through the tree stage
it ended with 3,866 hold buffers against 5,187 for the same flow stitched by
location (``scanstat.py`` on both ``06_cts.odb``), 34,974 cells against
36,285, but the nets into scan inputs grew from 31,551 to 52,103 um of half
perimeter, since a chain now runs back along its band once for each group.
On global-route wires the global-route stage then opened at setup -261.6 ps
(TNS -24,434.8 ps) at SS against -91.3 ps for the same flow stitched by
location; the flow times the scan paths at the core clock, since scan_en is
free in its mode, so the long scan wires are the likely cause, which was not
read further. The trial was stopped there and is not taken. A stitch that
keeps each hop short, grouping by clock net only within a short window of the
band, has not been tried.

The route stage in two halves
-----------------------------

714916a makes the top's route stage two make stages, ``07_global`` (global
route and its repair rounds, ``ROUTE_TO``) and ``07_route`` (detailed route
and the rest, ``ROUTE_FROM``), each with its database and content stamp, so a
make stopped during the detailed route starts again from the repaired global
route instead of the tree. The tile keeps its one-session stage. The detailed
route of runs 018 ran exactly this way (from ``07_global.odb``).

make signoff in sittings
------------------------

``make signoff`` cannot end inside one session at about nine hours, so it is
being run in sittings on one build folder, which the content stamps let a later
sitting take up.

First sitting: a clean clone of 714916a with an empty ``build/``
(``/var/cache/kpc/rel``), ``make signoff`` started at 00:45:53 UTC. The
tile's part, with the wall time of each stage:

.. code-block:: text

   01_synth 49 s, 02_floorplan 20 s, 03_pins 16 s, 04_pdn 42 s, 05_place 208 s, 06_cts 347 s,
   07_route 2,917 s (six threads), 08_final 242 s, abstract views 99 s
   tile_build: exit 0 after 3944 s
   tile_checks: exit 0 after 442 s     (scan 1 of 1 chain, reset check, utilization, Vt mix)
   tile_signoff: exit 0 after 2192 s   SIGNOFF PASS kpc_tile: 28 passed; record 19 of 19 items passed

The tile's ``08_final.odb`` (hash 78f723b0...) and its four views are the same
bytes as the signed-off tile's, so the flow rebuilds the tile exactly, and its
sign-off figures agree with runs/signoff.csv. The top's synthesis (82 s)
ran, and the top's build was stopped at 02:09 in its placement stage, once the
flat timing miss above had a fix that changes the top's constraints; the
sitting's ``make`` ended with exit 2 at 02:28 (6,140 s), its top parts not
run.

The top of 0f11286 then went on in the same build folder from a clone of
that commit (``make kpc_engine-global``, started 02:10): the tile and the
top's synthesis were taken up unchanged by their stamps, and the top's stages
from the floorplan on ran again because the constraints changed.

The top's stages, with their wall times (``make kpc_engine-global``, 8,408 s
in all, 02:10 to 04:30 UTC, beside the trials of this record):

.. code-block:: text

   02_floorplan 17 s, 03_pins 14 s, 04_pdn 245 s, 05_place 1,001 s, 06_cts 1,337 s, 07_global 5,789 s
   06_cts:       36,285 cells; SS WNS +1.1 ps, FF worst hold -0.5 ps (placement estimates)
   07_global:    1,071 endpoints under the hold margin at the first repair (1,498 in runs 016)
   07_repair:    37,607 cells, 8 hold buffers; SS WNS -6.6 ps, FF worst hold +6.1 ps
   07_hold:      302 endpoints, 179 hold buffers; 37,786 cells
   07_slew:      37,817 cells; SS WNS -25.8 ps, TNS -324.4 ps; FF worst hold +6.1 ps (global-route wires)

The flow's own reports are in its mode, so the hold figures include the 10 ps
more at the tiles' clock pins. The global-route stage took 96 min against 119
in runs 016, with fewer endpoints under the margin in its first round. The
tree differs from runs 016's (31,079 cells before its repair against 30,963),
since the constraints that placement and the tree stage read changed. Read
in sign-off's func mode on a fresh global route of ``07_global``
(``/var/cache/kpc/s14/scat/c1_scan.tcl``), the paths from the scan inputs into
the tiles have +49.5 ps of hold at FF and +90.0 ps at SS at least
(``scan_in[6]``), and ``scan_in[4]`` +113.5 ps at SS: the port's reference
clock now arrives at 565.2 ps at SS against 493.7 ps, so on this tree the
margin comes mostly from the tree, not from new buffers. Whether the flat
check passes is known only once this top is routed and extracted.

What is left for ``make signoff`` in a clone of a later commit whose flow
inputs are those of 0f11286, on this build folder: the top's detailed route
(about 3 h 50 min), final stage and ECO (20 min), both sign-off runs, the own
checks and the views (about 2 h). That does not fit with the route in one
session either, so it takes two more sittings.
