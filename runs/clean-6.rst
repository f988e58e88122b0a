Main from a fresh clone, with sign-off's corners on the flow's rules (clean-6: lane-route-20, top-route-34, flat-19)
===================================================================================================================

``make views THREADS=8`` ran from a fresh clone of commit a27e086 in a new, empty build folder, from 08:33 to
10:06 UTC. The clone was then moved on to commit 94cb97c, whose changes (the status bench, sign-off's corners and
the records) touch no stage's inputs, so make rebuilt nothing, and ``make signoff THREADS=8`` ran there from 10:06
to 11:49 and ended with exit 0 after 1 h 43 min (6,173 s). The make was held to eight cores. Beside it, ``.ci/run`` ran from a fresh clone of 5d5808d with an empty
environment and no HOME (15 min 16 s, ``ci: 5 passed, 0 failed``), and the sign-off trials below used three or four
cores.

Both levels gave SIGNOFF PASS. The lock check was not applicable in that clone, which has no lock folder beside it;
``signoff lock`` in the working checkout printed ``LOCK PASS``.

.. code-block:: text

   SIGNOFF PASS baq_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS baq_top: 31 passed; not applicable: lock, frozen, rebuilt

The flow's figures at the final stage equal those of lane-route-19 and top-route-33, which were built from the same
stage inputs in the working checkout. Their databases were not kept on this machine, so the files were not compared.

.. code-block:: text

   lane 6_final: setup_wns_slow_ns 0.162  hold_wns_fast_ns 0.048  cell_area_um2 1407974  antenna_nets 0
   top  6_final: setup_wns_slow_ns 0.443  hold_wns_fast_ns 0.099  cell_area_um2 9389405  antenna_nets 0

Sign-off's corner parasitics
----------------------------

Sign-off extracts its own parasitics for each corner. With no ``[[corner]]`` entry it takes the kit's pattern set and
writes the slow and fast SPEF with ``*C_UNIT`` 1.12 and 0.88, resistance at nominal. ``[[corner]]`` takes a rule file
of the project's own for a corner (``rcx``), and both levels now give the slow and fast corners the rules that the flow
writes at global route (``build/LEVEL/rcx_max.rules`` and ``rcx_min.rules``), which move resistance as well. Sign-off
notes this for each level:

.. code-block:: text

   note: slow_1p08V_125C takes the project's own build/baq_lane/rcx_max.rules as given
   note: fast_1p32V_m40C takes the project's own build/baq_lane/rcx_min.rules as given

A first trial on the rebuilt lane (``signoff run -j 4 signoff/baq_lane.toml --only corners,parasitics,slack``)
gave +0.162 / +0.048 ns, the flow's own figures. The pending row that had named sign-off's C-only scaling as a fault
of the command was removed, since the command serves it through this setting. The main figures were then written
to runs/signoff.csv by ``--only corners,parasitics,slack,clocks --record`` at each level.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-route-19 / top-route-33, C-only corners
     - lane-route-20 / top-route-34, the flow's rules
   * - lane setup / hold
     - +0.188 / +0.054 ns
     - +0.162 / +0.048 ns
   * - lane port skew
     - 0.179 ns
     - 0.191 ns
   * - top setup / hold, lanes as views
     - +0.462 / +0.099 ns
     - +0.443 / +0.099 ns
   * - top port skew
     - 0.391 ns
     - 0.389 ns

Power (97.2 mW a lane, 406.7 mW for the top), static IR drop with ideal supply pins (0.146% and 0.149%), cell counts
(47,072 lane logic cells), coverage and mutant scores are as before.

The top's run includes the faults check, with the status bench's fault:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 51 s

Own checks in the same make
---------------------------

.. code-block:: text

   FLAT func slow max worst_slack 0.1616831159165019 total_negative_slack 0.0
   FLAT func fast min worst_slack 0.057160500173250306 total_negative_slack 0.0
   FLAT shift slow max worst_slack 5.79883180109599 total_negative_slack 0.0
   FLAT shift fast min worst_slack 0.05716960400230971 total_negative_slack 0.0
   FLOORPLAN CHECK PASSED                                   (placed top with its chains)
   SCAN SHIFT PASS                                          (lane 2,702 2,702 2,704 254; top 11,619 11,617 11,622 1,182 flops)
   scan_shift rejects tests/cases/scan_bad/swap_links.tcl, as it must
   xcheck rejects +bad_input=dl_ready, as it must
   PASS: 65999 output samples, none X or Z
   ANTENNA STRICT PASS: 10 markers, 0 failing, in .../baq_lane/6_final.gds, 31 of 31 rules run
   ANTENNA STRICT PASS: 10 markers, 0 failing, in .../baq_top/6_final.gds, 31 of 31 rules run
   antenna_strict rejects tests/cases/antenna_bad, as it must        (6 markers, 6 failing)
   antenna_strict rejects tests/cases/antenna_skipped, as it must    (30 of 31 rules run)
   flat_timing rejects tests/cases/flat_bad/tight_clock.tcl, as it must

.. list-table::
   :header-rows: 1

   * - stage, eight threads
     - lane
     - top
   * - synthesis to detailed placement
     - 5 min 27 s
     - 1 min 49 s
   * - clock tree
     - 4 min 38 s
     - 1 min 34 s
   * - global route, repair, antennas
     - 3 min 28 s
     - 48 s
   * - detailed route
     - 21 min 0 s
     - 21 min 44 s
   * - routed ECO
     - 12 min 31 s
     - 2 min 48 s
   * - final, GDS, three timing views
     - 3 min 34 s
     - 1 min 23 s

``.ci/run`` from a fresh clone of 3b81fda then failed in its first two steps. Sign-off refuses every check, design
and bench included, while a corner's rule file is missing, and in a fresh build folder the rules exist only after
global route:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 0 s
           error run: corner slow_1p08V_125C: there is no file build/baq_lane/rcx_max.rules

Commit f3aa5b5 has make write both levels' rules with the flow's own procedure (``scripts/corner_rules.tcl``, the
same files byte for byte) ahead of ``make quick``, ``make early`` and ``make signoff``. ``.ci/run`` then passed from a
fresh clone of f3aa5b5 with an empty environment: ``ci: 5 passed, 0 failed`` in 16 min 32 s. The make signoff above
ran before that commit, with the rules that the flow had written.

Not run in this clone: ``make handoff``, ``make ir-endfed``, ``make clock-report``, and ``signoff run --release``.
Their figures on main stay those of lane-route-19 and top-route-33 (top-route-31.rst), from the same stage inputs.
