Top: fourth route stopped, routed ECO trials and the next tree stage
=====================================================================

The fourth route of the top started from the tree stage of dd4e696 (clock
gate copies split by count and spread, SRAM clock pins fed through a buffer
at their tree net), built in the trial of runs 011 and taken over by make
through its content stamp. The route stage was the flow of 7cc0275. It did not
finish: the kernel's out-of-memory killer stopped it in the second pass of
detailed routing, when an ECO trial on the tile beside it grew to 31 GB. No
routed database of this tree exists yet.

Route
-----

Global routing had no overflow (7.8% of the resources used, 17.2% on M6).
Repair on global-route wires left setup 7.6 ps worse than in the third route
and hold 23.5 ps better:

.. code-block:: text

   [INFO FLW-0080] 07_global SS: WNS -88.2 ps, TNS -12823.6 ps, worst hold 26.7 ps
   [INFO FLW-0080] 07_global FF: WNS 108.2 ps, TNS 0.0 ps, worst hold -18.2 ps
   [INFO RSZ-0038] Inserted 114 buffers in 52 nets.
   [INFO RSZ-0032] Inserted 112 hold buffers.
   [INFO FLW-0080] 07_repair SS: WNS -41.3 ps, TNS -219.6 ps, worst hold 36.5 ps
   [INFO FLW-0080] 07_repair FF: WNS 80.8 ps, TNS 0.0 ps, worst hold -1.9 ps
   [INFO FLW-0081] 07_repair: 40247 standard cells (RVT 79.8%, LVT 16.3%, SLVT 3.9%), 6159.0 um2 with taps, 4.4% of the core

The two worst endpoints are the scan inputs of ``u_tile3`` and ``u_tile1``
(-41.3 and -30.6 ps), which the flow times with ``scan_en`` free, followed by
the enables of the stream input's pin gate copies (-15.5 ps).

The first pass of detailed routing took 61 min 39 s on 14 threads (26.5 GB
peak) and left 11,219 markers, against 9,696 in the third route:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    161      0    170      0     30      0      6      0
   EOL                  0    474      0    100      0     72      0     10      0      1      0      0
   Metal Spacing       52    329      0   1125      0    359      0    100      0     13      0      0
   Recheck             10   1561      0   1043      0    338      0    103      0     51      0      4
   Short                0   1045     33    302      8    197     12     75     15     83      8      9
   eolKeepOut           0   2520      0    349      0    400      0     45      0      6      0      0

Global routing shows no congestion, so the markers are local. Most are on M2
and M3, where the pins are reached, and the die holds about 10,000 hold
buffers (9,850 in the tree stage of this tree, a quarter of the top's cells),
which repair placed beside the scan flip-flops they serve. The second pass had
reached 3,615 markers at 80% after 66 minutes when the run was stopped
(8,815 s in all, 31.5 GB peak).

Routed ECO
----------

The ECO stage (flow/common/eco.tcl) now finds register, clock gate and macro
clock pins over 55 ps at TT, upsizes their drivers and moves sinks that are
still over to a buffer of their own, then repairs slew, setup to 5 ps and hold.
Its repair part ran on the third route's final database (its detailed route
was left out):

.. code-block:: text

   [INFO FLW-0080] 09_eco_before SS: WNS -34.2 ps, TNS -795.1 ps, worst hold 11.4 ps
   [INFO FLW-0080] 09_eco_before FF: WNS 90.3 ps, TNS 0.0 ps, worst hold -17.7 ps
   [INFO RSZ-0038] Inserted 23 buffers in 24 nets.
   [INFO RSZ-0032] Inserted 420 hold buffers.
   [INFO FLW-0080] 09_eco_repair SS: WNS 5.1 ps, TNS 0.0 ps, worst hold 25.9 ps
   [INFO FLW-0080] 09_eco_repair TT: WNS 70.9 ps, TNS 0.0 ps, worst hold 24.8 ps
   [INFO FLW-0080] 09_eco_repair FF: WNS 95.0 ps, TNS 0.0 ps, worst hold 15.1 ps
   [INFO FLW-0096] ECO: 578 cells new, moved or resized, 1145 nets to route again

These figures rest on extracted wires for the untouched nets and none for the
new ones. In that trial the clock check also picked the tree's own buffers,
whose inputs sign-off does not judge, and upsized 30 leaf drivers for them; it
now looks at register, clock gate and macro clock pins only.

The router reworks the whole die even when only a few nets lost their wires.
On the tile, with 120 nets stripped, it read 234,618 guides (234,611 in the
tile's own route) and its first pass ran at the speed of a full route. A trial
held every untouched net instead, as special wires copied from its routing
(with the patches read from the DEF, since the wire path iterator leaves them
out) and without guides, so that only the touched nets were routed:

.. list-table::
   :header-rows: 1

   * - trial on the tile
     - nets routed
     - markers by pass
     - result
   * - 120 nets of resized buffers
     - 120
     - 96, 13, 9, 3, then 3 for ten more passes
     - pin access 7 instead of 28 CPU minutes; stopped
   * - ECO stage, hold to 15 ps (97 hold buffers)
     - 1,471
     - 603, 100, 98, 69, 69
     - 31 GB of memory for the tile; stopped

The held nets' fixed wires leave markers that the router cannot clear, and the
memory grew tenfold, which stopped the fourth route beside it. The holding was
taken out again, so the ECO routes the whole die. Every change therefore costs
a full detailed route, so the stage leaves Vt twins swapped in place unrouted,
skips the router when no net is touched, and the next flow repairs hold to
5 ps in the ECO and more of it on global-route wires.

Next tree stage
---------------

The scripts for the next rebuild were tried from the same synthesis through
global routing, in a work folder of their own, with the flow's stage scripts
run one by one. They fix both outlines as numbers, which gave floorplans
byte-identical to the present ones at both levels; move the ``nbr_ready`` and
``wgt_ready`` flip-flops and their buffers beside their pins after global
placement; give each clock gate copy its own enable gate, except where the
enable comes from a port, and repair slew after copying; pad clock gate copies
whose registers arrive more than 35 ps ahead of the tree's mean; report each
interface's port registers against the mean and pad the early ones; repair
slew again before timing repair; report launch and capture arrivals of the 100
worst paths; repair hold to 12 ps instead of 25 after the tree; and add a
second hold round after the incremental global route.

.. list-table::
   :header-rows: 1

   * - stage
     - dd4e696 tree (runs 011 trial)
     - first trial
     - second trial (port enables kept)
   * - clock gate copies
     - 681
     - 687, 29 padded
     - 687, 29 padded
   * - hold buffers after the tree
     - 9,909
     - 4,898
     - 4,945
   * - 06_cts setup at SS
     - +15.7 ps
     - -23.9 ps
     - -3.4 ps
   * - 06_cts hold at FF
     - -8.7 ps
     - -6.4 ps
     - -4.3 ps
   * - 07_global setup at SS / hold at FF
     - -88.2 / -18.2 ps (run 012)
     - -57.3 / -3.5 ps
     - -51.1 / -4.6 ps
   * - after repair and the second hold round, setup at SS / hold at FF
     - -41.3 / -1.9 ps (run 012, one round)
     - -59.4 / +5.4 ps
     - +0.7 / -1.5 ps, TNS 0
   * - hold buffers added on global-route wires
     - 112
     - 1,142 and 152
     - 1,061 and 148
   * - cells going into detailed routing
     - 40,247
     - 37,237
     - 37,299

In the first trial the only setup misses were ``nbr_valid`` into the stream
input's pin register (-23.9 ps) and into the enables of its pin gate copies:
the copied enable gates loaded the port's net. The second trial keeps one
enable gate where the enable comes from a port. The port registers of each
interface came out within 30 ps of the mean after 41 early ``wgt_*`` registers
were padded:

.. code-block:: text

   [INFO FLW-0124] nbr_* port registers: 129, from 573.8 to 613.6 ps at SS against a mean of 584.8, 0 early and 0 late by more than 30.0 ps
   [INFO FLW-0124] wgt_* port registers: 129, from 554.9 to 592.5 ps at SS against a mean of 584.8, 0 early and 0 late by more than 30.0 ps
   [INFO FLW-0124] res_* port registers: 201, from 571.2 to 609.6 ps at SS against a mean of 584.8, 0 early and 0 late by more than 30.0 ps

The correlation unit's ``first_row`` into ``index`` paths, captured 70 ps
early in the third route, now launch at 587.9 ps and capture at 588.1 ps
(reports/06_cts_clock_arrivals.txt, +20.4 ps of slack).

The first trial was carried through global routing with the second hold
round. Global routing had no overflow. Repair on global-route wires added
1,142 hold buffers (about 35 minutes, since each legalizes and reroutes its
nets), and the second round 152 more; the stage took 62 minutes in all:

.. code-block:: text

   [INFO FLW-0080] 07_repair SS: WNS -59.4 ps, TNS -501.3 ps, worst hold 32.4 ps
   [INFO FLW-0080] 07_repair FF: WNS 106.5 ps, TNS 0.0 ps, worst hold 3.0 ps
   [INFO RSZ-0046] Found 281 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 152 hold buffers.
   [INFO FLW-0080] 07_hold SS: WNS -59.4 ps, TNS -501.3 ps, worst hold 35.3 ps
   [INFO FLW-0080] 07_hold FF: WNS 106.5 ps, TNS 0.0 ps, worst hold 5.4 ps
   [INFO FLW-0081] 07_hold: 37237 standard cells (RVT 78.3%, LVT 17.7%, SLVT 4.0%), 5975.7 um2 with taps, 4.3% of the core

The second trial, with one enable gate for the port-driven pin gates, met
setup at SS on global-route wires for the first time on the top:

.. code-block:: text

   [INFO FLW-0080] 07_repair SS: WNS 0.7 ps, TNS 0.0 ps, worst hold 22.8 ps
   [INFO FLW-0080] 07_repair FF: WNS 128.4 ps, TNS 0.0 ps, worst hold -1.5 ps
   [INFO RSZ-0032] Inserted 148 hold buffers.
   [INFO FLW-0080] 07_hold SS: WNS 0.7 ps, TNS 0.0 ps, worst hold 22.8 ps
   [INFO FLW-0080] 07_hold FF: WNS 128.4 ps, TNS 0.0 ps, worst hold -1.5 ps
   [INFO FLW-0081] 07_hold: 37299 standard cells (RVT 79.0%, LVT 17.6%, SLVT 3.4%), 5976.2 um2 with taps, 4.3% of the core

The clock pin slew at TT before detailed routing was not measured in either
trial, and neither was detailed-routed. In the first trial the only setup misses at SS are the paths from ``nbr_valid`` (the pin gate
enables, -59.4 to -48.6 ps, and the pin register, -33.5 ps), which the second
trial addresses, and the scan input of ``u_tile1`` (-27.9 ps), which the flow
times with ``scan_en`` free. The top goes into detailed routing with 37,237
cells against 40,247 in the fourth route, 3,010 fewer, nearly all of them
hold buffers. Whether that shortens the detailed route is not yet measured.

A first version of the gate padding compared each gate against the mean arrival
at its output net's loads, which are tree buffers, not registers, and padded
650 of 760 gates in its first round; its corrected form padded 23 and then 6.
A first version of the path report crashed OpenROAD (signal 11), because an
arrival query frees the paths that find_timing_paths returned; the paths are
now read out first.

Tile
----

The limits of RTL freeze (IR drop 0.6% inside the tile, a die area goal of
6,930 um2) were copied from the lock, and a whole sign-off run of the tile's
database from runs 005 passed on them:

.. code-block:: text

   figures: ... die_area_um2=6868.2 core_area_um2=6494.2 cell_area_um2=3775.7 ... setup_slack_ns=0.010475 hold_slack_ns=0.006757
   SIGNOFF PASS kpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile was then rebuilt from its synthesized netlist with the scripts of the
next rebuild (fixed outline, second hold round available but not asked for by
the tile). Every database from the floorplan to the final stage, the final
netlist and the four abstract views came out byte-identical to the signed-off
ones (cmp), so that sign-off run stands for the new scripts. The tile's route
took 2,635 s on six threads and its final stage 209 s.

Not run
-------

Detailed routing of this tree, the final stage, the ECO on the top, the sign-off
run and the own checks. The misses of runs 011 stand in signoff/pending.
