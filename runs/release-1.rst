Sign-off for release 1.0 (release-1)
====================================

The lane's locked limits gained two goals at commit 99d8b71: the outline between 2,216,700 and 2,216,900 um2 and the
width over the height between 0.95 and 1.05. Both levels were judged again on the databases that had been signed off,
lane-route-12 and top-route-16, which ``make signoff`` rebuilt byte for byte from a fresh clone at commit f1ff510
(clean-3.rst). Nothing that ``make signoff`` builds has changed since f1ff510, so no level was rebuilt. Every run used
``signoff`` 1.6d, with -j 8, except the lane's release run (-j 6, beside the top's first release run) and the
top's second release run (-j 7, beside the top's record run).

The lane was run first with ``--record``, since the record held no figure for the new goals and still held the
lane's figures from before lane-route-12 (setup +0.202 ns, hold +0.017 ns). Both levels were then run with
``--release``, which compares every figure with the record and allows nothing on the pending list. The top's first
release run passed its record within the tool's margins against figures of an earlier top (setup +0.208 ns,
411.3 mW), so the top was recorded again as well and its release run repeated against the new record.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - lane, ``--record``
     - 99d8b71
     - SIGNOFF PASS baq_lane: 29 passed; record written, not compared
   * - lane, ``--release``
     - a4072eb
     - SIGNOFF PASS baq_lane: 30 passed, record 19 of 19
   * - top, ``--release`` against the old record
     - a4072eb
     - SIGNOFF PASS baq_top: 31 passed, record 18 of 18, levels reading the lane's PASS
   * - top, ``--record``
     - 394dd81
     - SIGNOFF PASS baq_top: 30 passed; record written, not compared
   * - top, ``--release``
     - a95c0f2
     - SIGNOFF PASS baq_top: 31 passed, record 18 of 18 (setup 0.12941, recorded as 0.12941), levels reading the lane's release run PASS

The new goals, from the lane's release run:

.. code-block:: text

   die_area_um2/min  pass  2.2168e+06 (at least 2.2167e+06)
   die_area_um2/max  pass  2.2168e+06 (at most 2.2169e+06)
   lane_aspect/min   pass  0.99944 (at least 0.95)
   lane_aspect/max   pass  0.99944 (at most 1.05)

The figures equal those of clean-3:

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup slack, slow corner
     - +0.180 ns
     - +0.129 ns
   * - hold slack, fast corner
     - +0.053 ns
     - +0.059 ns
   * - static IR drop, VDD / VSS
     - 0.130% / 0.123%
     - 0.145% / 0.143%
   * - power, typical corner, workload
     - 97.85 mW
     - 414.8 mW (the lanes and banks from their views, an estimate)
   * - die area
     - 2,216,824 um2 (1,488.48 x 1,489.32 um)
     - 13,863,644 um2
   * - mutants caught, all / control
     - 90% / 85%
     - 93.3% / 85%

Flat timing, the scan shift, the four-state run and the strict antenna screen were not run again. Their inputs have
not changed since clean-3, which passed them all.

``make handoff`` at commit 574d31b gathered 36 files of 599,312,264 bytes in ``build/handoff/`` from the same
databases and views, and wrote their manifest. ``make handoff-bad`` showed the manifest script refusing a folder with
a missing or empty file.

Release check at 574d31b
------------------------

``make signoff THREADS=8`` was run once more from a fresh clone of commit 574d31b with a new, empty build folder, to
compare with the README. It ended with exit 0 after 3 h 08 min of wall time. Both levels gave SIGNOFF PASS (lane:
30 passed, goals 7 of 7, record 19 of 19; top: 31 passed). Flat timing passed in both modes at both corners (mission
setup +0.0012 ns at the slow corner, hold +0.054 ns at the fast corner), and the scan shift, the four-state run
(65,999 output samples) and the strict antenna screen passed, with each ``-bad`` input rejected. Every figure of the
README's results table came out the same. Its logs were not kept in the repository, and its build folder is gone.
