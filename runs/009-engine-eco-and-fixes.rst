Top: routed ECO stage, power-up-safe tile assertions and IR feed points
=======================================================================

The top's first whole sign-off run (runs 008) left hold, slew, gate
simulation, IR drop and the proof against the RTL open. This run closes what
can be closed on the routed database and fixes the scripts for the rest.

Gate simulation
---------------

Both tile assertions (``accumulate_latency`` in the aggregate stage and
``buffer_stable_during_drain`` in the drain) now wait for the first reset
that reaches the tile. At the top the tile's reset pin comes from a
flip-flop, which powers up high in the random and all-ones start states, so
the assertions fired at the first clock. The helper register sits under
``ifndef SYNTHESIS``: the tile's synthesized netlist is byte-identical (cmp
against the signed-off 01_synth.v), so no tile stage was rerun.

.. code-block:: text

   before: fail synth/test=workload: fails from seed1, seed2, seed3, ones:
           Assertion failed in ...u_u_tile1.aggregate.accumulate_latency
   after the first fix: Assertion failed in ...u_u_tile6.drain.buffer_stable_during_drain
   after both:  OPEN  gatesim  12 of 13 items passed
                (the one left is the final netlist, whose database did not exist yet)

``signoff run signoff/kpc_engine.toml --only gatesim`` gave these lines. A
whole tile run after the change is recorded below.

IR drop
-------

The sign-off configuration had 11 of the 12 columns of ``VDD`` feed points
that the integration notes give (x = 22.5 + 45i um, i = 0 to 11). The twelfth
column, on the M9 strap at x = 517.16 um, is added. ``signoff run --only ir``
on the same final database:

.. list-table::
   :header-rows: 1

   * - rail
     - before (runs 008)
     - after
     - worst place after
   * - VDD
     - 3.29% (23.0 mV)
     - 3.11% (21.8 mV)
     - port buffers on the south edge at x = 263 um (output12353)
   * - VSS
     - 2.51% (17.6 mV)
     - 2.51% (17.6 mV)
     - u_feat2.memory

Both rails still miss the top's 2.2%. A map of the worst drop in 20 um bins
shows 5 to 10 mV across the spine and 15 to 23 mV at the feature and
coordinate memories. The power analysis gives each 128x64 memory 6.5 mW and
each 256x128 memory 4.3 mW from the kit's views, 93 mW in all, against the
requirements' assumption of 0.6 and 1.2 mW (15 mW in all). The current of a
memory reaches its M4 pins through one M5 strap per rail, which crosses the
M6 straps with two-cut vias. The grid over the memories is unchanged in this
run.

Proof against the RTL and scan order
------------------------------------

Top synthesis now keeps equal registers apart (``synth_keep_registers``):
the keep mark goes on every flip-flop before generic synthesis and comes off
after mapping, so dead flip-flops are still removed. The top's netlist has
5,597 flip-flops for 5,460, and ``column_agg_weight`` has 64 registers
for 16. Each top chain now enters its tile first, so that the tile's scan
input stays on the ``scan_in`` port as in the RTL. The ECO below runs on the
database of runs 008. At the end of the session ``make kpc_engine-place`` on
2241b50 rebuilt the top through placement with both changes:

.. code-block:: text

   [INFO FLW-0083] scan chain 0: 688 flip-flops and tile u_tile0
   ...
   [INFO FLW-0083] scan chain 7: 689 flip-flops and tile u_tile7
   [INFO FLW-0083] scan chain 8: 89 flip-flops
   [INFO FLW-0061] 05_place: 42388 cells, 4601.3 um2 of cells in 139369.8 um2 of core, 3.3% utilization
   [INFO FLW-0060] 05_place: WNS -0.7 ps, TNS -0.8 ps, worst hold 17.2 ps

The tree, route and final stages of this netlist are not run yet.

Routed ECO stage
----------------

``make kpc_engine-eco`` (flow/common/eco.tcl) reads the final database with
its extracted parasitics at SS and FF, removes fill, repairs slew, then hold
to 15 ps, legalizes only the new and resized cells, strips the wires of
every net whose pins moved, and routes again incrementally.

.. code-block:: text

   [INFO FLW-0095] clkbuf_3_3_1_clk_regs (BUFx12_ASAP7_75t_L) drives u_reset_sync.s1_reg/CLK: left as it is
   [INFO FLW-0095] clkbuf_leaf_1_clk_regs (BUFx8_ASAP7_75t_L) drives u_reset_sync.s2_reg/CLK: upsized to BUFx12f_ASAP7_75t_L
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0046] Found 1337 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1405 hold buffers.
   [INFO FLW-0096] ECO: 1409 cells new, moved or resized, 2749 nets to route again

The first synchronizer stage hangs directly on a level-3 net of the register
tree, whose driver is already a BUFx12, so its clock slew is not repaired by
upsizing.

Detailed routing of the ECO reworks the whole die, not only the touched nets:
its first pass took 43 min 37 s on 12 threads (27.0 GB peak) and left 3,435
markers, and its second pass had reached 10% after 8 min 39 s. It could not
end within the session, so it was stopped there, with no database written.
The hold, slew and clock slew misses of runs 008 therefore still stand. The
stage now writes 09_eco_global.odb before detailed routing, so that a stopped
run can start again from it. The 1,405 hold buffers come from repairing every
endpoint to 15 ps; the full route's 6.4 million M1 to M2 supply vias are
another reason why each pass is slow.

Flat timing
-----------

``make -j4 check-flat`` on the sign-off netlists and parasitics of runs 008
(top and tile), each mode and corner in its own session:

.. code-block:: text

   CHECK flat_timing:func:FF kpc_engine setup=103.0ps,hold=-16.8ps setup>=0,hold>=0 FAIL
   CHECK flat_timing:func:SS kpc_engine setup=-27.3ps,hold=11.5ps setup>=0,hold>=0 FAIL
   CHECK flat_timing:shift:FF kpc_engine setup=4718.8ps,hold=-4.9ps setup>=0,hold>=0 FAIL
   CHECK flat_timing:shift:SS kpc_engine setup=4427.9ps,hold=21.1ps setup>=0,hold>=0 PASS

The hold miss at FF is the path that the top's sign-off run also reports
(wgt_data[97] into u_feed0.weight_write_data[97]). The setup miss at SS is
on input ports (nbr_data[56] into feature_write_data[56]_reg), which the
top's own run passes. In the flat run the input is launched with 580.9 ps of
clock latency and captured with 464.6 ps; the cause is not yet found.

Tile sign-off after the assertion change
----------------------------------------

``signoff run signoff/kpc_tile.toml -j 3`` on commit 2241b50, with the tile's
databases unchanged: SIGNOFF PASS, 27 checks passed (gatesim 16 of 16, bench
11 of 11, mutants 2 of 2, slack 30 of 30, ir 2 of 2, drc and lvs clean).

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Not run in this session: a whole sign-off run of the top, and its scan,
utilization and Vt checks (the database did not change).
