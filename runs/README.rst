Runs
====

Each row is one run of the flow, with the stage it reached. Setup and hold are
the worst slack over every corner (setup at SS, hold at FF), from the flow's
own report at that stage or from the sign-off run where one is named. Area is
the standard-cell area with taps, in um2, in a core of 5984.6 um2. A record of
each run that decided something is linked from the first column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - tile placement
     - kpc_tile
     - 05_place
     - -35.3
     - -1178.2
     - 16.2
     -
     -
     - 3601.4
   * - :doc:`001-tile-first-route`, first route
     - kpc_tile
     - 07_route, Vt recovery failed
     - 14.9
     - 0
     - 5.9
     - 0
     - 0
     - 3823.8
   * - :doc:`001-tile-first-route`, trial sign-off
     - kpc_tile
     - 08_final, sign-off FAIL
     - 10.0
     - 0
     - 4.2
     - 0
     - 0
     - 3823.8
   * - :doc:`001-tile-first-route`, whole sign-off
     - kpc_tile
     - 08_final, sign-off OPEN
     - 10.9
     - 0
     - 3.8
     - 0
     - 0
     - 3823.6
   * - :doc:`003-tile-signoff-pass`, whole sign-off
     - kpc_tile
     - 08_final, sign-off PASS
     - 10.9
     - 0
     - 3.8
     - 0
     - 0
     - 3823.6
   * - :doc:`002-engine-clock-tree`, placement
     - kpc_engine
     - 05_place
     - 1.0
     - 0.0
     - 17.1 (SS)
     -
     -
     - 4539.8
   * - :doc:`002-engine-clock-tree`, tiles on the macro tree
     - kpc_engine
     - 06_cts, hold not met
     - -47.6
     - -280.6
     - -64.1
     -
     -
     -
   * - :doc:`002-engine-clock-tree`, macro clock buffers
     - kpc_engine
     - 06_cts, repair stopped (RSZ-0060)
     - -184.3
     - -10822.7
     - -164.3
     -
     -
     -

The sign-off figures that the record check compares are in ``signoff.csv``.
