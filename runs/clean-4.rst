Release 1.0 rebuilt for the hand-off (lane-route-14, top-route-18, flat-11)
============================================================================

The build folder of earlier runs was gone, so ``make -j2 views THREADS=8`` rebuilt both levels from a fresh checkout of
commit d858515 in an empty build folder, from 22:48 to 00:10 UTC, and ``make flat`` then timed them flat. Nothing that
``make signoff`` builds differs between d858515 and release 1.0 (574d31b). These databases serve the resolved SDCs of
release 1.0.1 (resolved-sdc-1) and the lane views of the compact top.

The stage figures are those of lane-route-12 and top-route-16:

.. code-block:: text

   lane 5_5_ECO: setup WNS 0.180 ns, TNS 0.000 ns (slow), hold WNS 0.054 ns (fast) eco applied antenna_nets 0
   top  5_5_ECO: setup WNS 0.129 ns, TNS 0.000 ns (slow), hold WNS 0.059 ns (fast) eco applied antenna_nets 0

and flat-11 gave the worst slacks of flat-9 and flat-10 to the last digit:

.. code-block:: text

   FLAT func slow max worst_slack 0.0012025936142856398 total_negative_slack 0.0
   FLAT func fast min worst_slack 0.054325323555080775 total_negative_slack 0.0
   FLAT shift slow max worst_slack 5.539320270374842 total_negative_slack 0.0
   FLAT shift fast min worst_slack 0.05431422132452053 total_negative_slack 0.0

The files of lane-route-12 and top-route-16 no longer exist, so the new netlists and GDS were not compared with them
byte for byte. Sign-off was not run on these databases.

.. list-table::
   :header-rows: 1

   * - stage, eight threads
     - lane
     - top
   * - synthesis to detailed placement
     - 9 min 20 s
     - 2 min 45 s
   * - clock tree
     - 8 min 30 s
     - 44 s
   * - global route, repair, antennas
     - 3 min 57 s
     - 60 s
   * - detailed route
     - 30 min 50 s
     - 5 min 38 s
   * - routed ECO
     - 12 min 26 s
     - 3 min 18 s
   * - final, GDS, three timing views
     - 2 min 52 s
     - 1 min 32 s
   * - whole level, from the make's start
     - 67 min (22:48 to 23:55)
     - 14 min (23:55 to 00:10)
