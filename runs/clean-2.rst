Lane views with input edges, and the top rebuilt on them (lane-route-10, top-route-12 to top-route-15, flat-7, flat-8)
======================================================================================================================

The build folder was empty at the start of this round, so both levels were built again from synthesis with
``make views THREADS=8``. The lane (lane-route-10) reproduced lane-route-9 exactly: the routed ECO changed twice
during the round and the lane was rebuilt after each change, and its final netlist, DEF, LEF and the three Liberty
views came out byte for byte the same as before the changes (compared with ``cmp``).

Lane views
----------

flat-6 had missed setup by 0.149 ns on a scan link into ``u_lane3/scan_in[2]``, behind a 1.34 ns edge that the
lane's views did not judge (runs/clean-1.rst). From commit 06c8b88, ``flow/common/abstract.tcl`` writes the slow
view with a 0.25 ns edge at every data input, and puts ``max_transition : 0.25`` on every data input of all three
views (47 pins, clocks excluded). The fast and typical views keep an ideal edge, the short case for hold. The log
line of each view names the count:

.. code-block:: text

   build/baq_lane/baq_lane_slow.lib: max_transition 0.25 on 47 data inputs
   build/baq_lane/baq_lane_fast.lib: max_transition 0.25 on 47 data inputs

Top runs
--------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - result
   * - top-route-12
     - 06c8b88
     - first top on the new views
     - setup +0.123, hold +0.078 ns, but 0.54 ns of slew at ``u_lane3/scan_in[1]`` and 0.26 to 0.27 ns at each
       lane's ``test_mode`` against the 0.25 ns limit; stopped before sign-off
   * - top-route-13
     - dad2ef7
     - top repairs slews to 65% of the limit, ``test_mode`` buffered by a buf_8 beside each lane
     - no slew or capacitance miss on the extracted wires, but hold -0.008 ns after the ECO; stopped
   * - top-route-14
     - ab63b8c
     - ECO puts a delay cell at each endpoint that hold repair leaves below half its margin
     - setup +0.178, hold +0.050 ns; flat timing met (flat-7); sign-off failed on one clock buffer's fanout
   * - top-route-15
     - d47224c
     - clock buffers over eight loads drive them through new buffers
     - see Results

top-route-12 came out of routing with ``u_lane3/scan_in[1]`` inside the limit but above the repair's target. The
ECO's ``repair_design`` then buffered the 1,000 um link with a buf_1 placed 600 um from the pin, since the nets it
creates have no parasitics until they are extracted (EST-0027), and the pin ended at 0.54 ns. The top now repairs to
65% of each limit, so that nothing electrical is left for the ECO. The hazard itself is still in the ECO.

In top-route-13, ``repair_timing -hold`` in the ECO found 241 endpoints below the 0.10 ns margin, undid its first
move, and from then on read global-route estimates in place of the extracted wires (GRT-0304 on the undone net).
It inserted nothing and ended with RSZ-0064, and the extracted result was -0.008 ns at
``u_buffer2/g_tile_end[0].position_q[0]``. The ECO now reads the extracted parasitics again after hold repair and
places a sg13g2_dlygate4sd1_1 beside every endpoint still below half the margin whose setup slack is at least 1 ns.
In top-route-14 that was 4 endpoints, and hold went from -0.003 at the start of the ECO to +0.050 ns.

Sign-off of top-route-14 failed one check:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 661 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_budget_dist/stage3_clk/X 16 (at most 8)

The tree builder had built the 62-sink gated clock ``u_budget_dist/stage3_clk`` with its root driving all 16
branch buffers. From commit d47224c the top's clock script splits any clock buffer with more than eight loads over
buf_16s, eight loads each. On top-route-15 it split that one root over two buffers. The sign-off of top-route-14
was stopped at that point, so its DRC, LVS and mutant groups did not finish.

Flat timing (flat-7, top-route-14 with lane-route-10)
-----------------------------------------------------

.. code-block:: text

   FLAT func slow max worst_slack 0.1659090689569532 total_negative_slack 0.0
   FLAT func slow min worst_slack 0.140947479899134 total_negative_slack 0.0
   FLAT func fast max worst_slack 0.8214367196727862 total_negative_slack 0.0
   FLAT func fast min worst_slack 0.05476352859529361 total_negative_slack 0.0
   FLAT shift slow max worst_slack 5.273650110317314 total_negative_slack 0.0
   FLAT shift slow min worst_slack 0.140947479899134 total_negative_slack 0.0

.. list-table::
   :header-rows: 1

   * - run
     - mission setup, slow (ns)
     - mission hold, fast (ns)
   * - flat-6 (top-route-11, ideal edges in the views)
     - -0.149
     - +0.004
   * - flat-7 (top-route-14, views with input edges)
     - +0.166
     - +0.055

The shift-mode run at the fast corner was stopped with the top's sign-off and was not made for top-route-14.
``scripts/flat_timing.tcl`` now ends with ``FLAT FAIL`` and a non-zero exit on negative or missing slack, and
``make flat-bad`` shows it failing on a bad input (1.5 ns of setup uncertainty on every clock):

.. code-block:: text

   flat_timing rejects tests/cases/flat_bad/tight_clock.tcl, as it must:
   FLAT func slow max worst_slack -1.1340910753720441 total_negative_slack -2030.9371967911445
   FLAT FAIL func slow max

The four-state run's bad input (``make xcheck-bad``, ``dl_ready`` left unknown) also failed, as it must, with
``FAIL: dl_valid is x at 21561.698 ns`` and the lines after it.

Results
-------

top-route-15 (commit d47224c) reached GDS and views with setup +0.147 ns and hold +0.053 ns on its extracted
wires, and no slew, capacitance or router violation. Its ECO put delay cells at 4 endpoints, and hold went from
-0.011 ns at the start of the ECO to +0.053 ns. flat-8 is the flat timing of top-route-15 with lane-route-10, in
both modes at both corners.

.. code-block:: text

   SIGNOFF PASS baq_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FLAT func slow max worst_slack 0.1466693474852726 total_negative_slack 0.0
   FLAT func slow min worst_slack 0.13517609636469674 total_negative_slack 0.0
   FLAT func fast max worst_slack 0.8183844944471639 total_negative_slack 0.0
   FLAT func fast min worst_slack 0.05476352859529361 total_negative_slack 0.0
   FLAT shift slow max worst_slack 5.2743624294300595 total_negative_slack 0.0
   FLAT shift fast max worst_slack 6.64738150006456 total_negative_slack 0.0
   FLAT shift fast min worst_slack 0.05476619313062807 total_negative_slack 0.0
   SCAN SHIFT PASS
   PASS: 65999 output samples, none X or Z
   ANTENNA STRICT PASS: 10 markers, 0 failing, in .../baq_lane/6_final.gds, 41 rules run
   ANTENNA STRICT PASS: 10 markers, 0 failing, in .../baq_top/6_final.gds, 41 rules run

The lane's sign-off ran with the bench of commit adbc242, which adds a short core reset and status timing trials.
The bad inputs of the scan shift, flat timing and the strict antenna screen failed as they must. Every group of the
top's sign-off (``signoff run -j 7 signoff/baq_top.toml``) failed one check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5418 s
   FAIL  record       17 of 18 items passed, 0 s
           fail wire_length_um: 1.423e+06, recorded as 1.3912e+06 (within 2.78e+04)
   SIGNOFF FAIL baq_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Its setup slack was +0.103 ns and hold +0.053 ns, IR drop 0.169% and power 413.7 mW (the lanes and SRAMs by their
views, an estimate). The wire length grew with the harder slew repair and the split clock buffer, and it was
recorded again with ``signoff run --only routing --record`` at commit 8dab45f. The full top sign-off run after it
passed:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS baq_top: 31 passed; not applicable: frozen, rebuilt, faults
