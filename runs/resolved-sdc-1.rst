Resolved SDCs for the hand-off (resolved-sdc-1)
================================================

The delivered SDCs source the sign-off command's ``sdc.tcl`` for their port budgets, so a timer without it can't
read them. ``make handoff`` now also writes each SDC resolved, with the reference pin of every budget written out, and
checks it against the source SDC (Lynchet-BAQ integration notes, Resolved constraints).

The run used the final databases, parasitics and views of the build from commit d858515. Their stage figures equal
those of lane-route-12 and top-route-16, and they were not compared byte for byte with those layouts:

.. code-block:: text

   lane 6_FINAL: setup WNS 0.180 ns, TNS 0.000 ns (slow), hold WNS 0.054 ns (fast) antenna_nets 0
   top  6_FINAL: setup WNS 0.129 ns, TNS 0.000 ns (slow), hold WNS 0.059 ns (fast) antenna_nets 0

That build was still running in the main build folder, so ``make handoff-sdc`` and ``make handoff-sdc-bad`` were run
at commit 9f80d68 in a separate checkout, whose build folder held copies of the two final databases, their
parasitics and the delivered views (each the same as the build's by ``cmp``). ``make handoff`` itself was not run, as
it would have gathered the views and the flat reports of the build in progress. The manifest script was run on a
folder with the views, the twelve resolved SDCs and stand-in flat reports, and listed 48 files.

Chosen pins
-----------

``scripts/reference_pins.tcl`` ran in 12 sessions of 8 to 30 s each. Both modes chose the same pins, and the corners
chose different ones at both levels, so ``scripts/resolve_sdc.py`` wrote one file a level, mode and corner:

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - ``clk``
     - ``ring_clk``
   * - lane
     - slow
     - ``u_azimuth_lift/g_chain[1].u_level2.prepare_value[1][11]$_DFF_P_/CLK``
     - ``u_ring_node/g_snapshot.snapshot_q[78]$_DFFE_PN0P_/CLK``
   * - lane
     - fast
     - ``u_azimuth_lift/g_chain[1].g_line[8].g_part[0].hold_code[10]$_DFF_P_/CLK``
     - ``u_ring_node/u_config_transfer.source_data_q[7]$_DFFE_PP_/CLK``
   * - lane
     - typical
     - ``u_range_lift/quadrature_value[12]$_DFF_P_/CLK``
     - ``u_ring_node/g_snapshot.snapshot_q[71]$_DFFE_PN0P_/CLK``
   * - top
     - slow
     - ``u_buffer2/g_queue[0].data_q[3]$_DFF_P_/CLK``
     - ``u_ring_node/status_copy[19]$_DFFE_PN0P_/CLK``
   * - top
     - fast
     - ``u_buffer2/g_queue[0].data_q[18]$_DFF_P_/CLK``
     - ``u_ring_node/status_copy[19]$_DFFE_PN0P_/CLK``
   * - top
     - typical
     - ``u_buffer2/g_queue[0].data_q[10]$_DFF_P_/CLK``
     - ``u_ring_node/g_snapshot.snapshot_q[19]$_DFFE_PN0P_/CLK``

To see what one file a mode would cost, the lane's slow-corner files were timed once at the fast corner in place of
the fast ones. Mission setup moved by 9.3 ps (+0.9227 against +0.9135 ns), and shift by 0.6 ps.

Check
-----

Worst slack in ns from ``scripts/check_resolved_sdc.py``. The source SDC read in OpenROAD with the LEF is sign-off's
reading and binds the resolved SDC. The unrounded figures of those two readings are the same in every case.

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup, source
     - setup, resolved
     - hold, source
     - hold, resolved
     - source in OpenSTA alone, setup
   * - lane, func, slow
     - +0.1803
     - +0.1803
     - +0.1928
     - +0.1928
     - +0.1803
   * - lane, func, fast
     - +0.9135
     - +0.9135
     - +0.0526
     - +0.0526
     - +0.9134
   * - lane, shift, slow
     - +5.8191
     - +5.8191
     - +0.1930
     - +0.1930
     - +5.8191
   * - lane, shift, fast
     - +6.6440
     - +6.6440
     - +0.0526
     - +0.0526
     - +6.6440
   * - top, func, slow
     - +0.1294
     - +0.1294
     - +0.2564
     - +0.2564
     - +0.1294
   * - top, func, fast
     - +0.8402
     - +0.8402
     - +0.0592
     - +0.0592
     - +0.8364
   * - top, shift, slow
     - +5.5309
     - +5.5309
     - +0.2564
     - +0.2564
     - +5.5130
   * - top, shift, fast
     - +6.7065
     - +6.7065
     - +0.0592
     - +0.0592
     - +6.7065

.. code-block:: text

   RESOLVED SDC PASS, 8 case(s) within 1 ps

The first version of the check read the source SDC in OpenSTA alone, as the resolved one is read, and failed at the
top in two cases (3.9 ps at func fast, 18.0 ps at shift slow). OpenSTA alone counts the banks' and the lanes' clock
pins among the registers, since ``sdc.tcl`` leaves blocks out of the mean only inside OpenROAD. It chose another
``clk`` pin in every case, and at the top another ``ring_clk`` pin as well (for example
``u_ring_node/out_data[6]$_DFF_P_/CLK`` at the slow corner). The resolved SDCs follow sign-off's choice, so the check now holds them to the OpenROAD reading and
prints the OpenSTA reading beside it. At three decimals the slack agrees with sign-off's figures of release-1 (setup
+0.180 and +0.129 ns, hold +0.053 and +0.059 ns).

``make handoff-sdc-bad`` raised the lane's sample input budget from 4.0 to 6.0 ns in a copy, and the check refused it:

.. code-block:: text

   baq_lane  func  slow   source, OpenROAD        +0.1803  +0.1928
                          resolved, OpenSTA       -1.0831  +0.1928  1263.4 ps apart  FAIL
   FAIL baq_lane func slow: build/handoff_sdc_bad/baq_lane/baq_lane_slow.func.resolved.sdc is 1263.4 ps from the source SDC
   RESOLVED SDC FAIL, 1 problem(s) in 1 case(s)

A resolved SDC that still sourced ``sdc.tcl``, one with a misspelt command and a missing corner file each failed the
check as well, in runs by hand with its first version.

Flat timing with the resolved lane SDC
--------------------------------------

scripts/flat_timing.tcl ran once in the mission mode at the slow corner with the lane's resolved slow-corner SDC in
place of ``constraints/baq_lane.func.sdc``, and once with the source. Both gave the figures of flat-10 and the same
reports and port table byte for byte:

.. code-block:: text

   FLAT func slow max worst_slack 0.0012025936142856398 total_negative_slack 0.0
   FLAT func slow min worst_slack 0.16585555620565284 total_negative_slack 0.0

Not run
-------

- ``make handoff`` in one piece, and ``make signoff``, which this change doesn't touch.
- Timing with the typical corner's resolved SDCs. Their pins were chosen, but the check times only the slow and the
  fast corner.
- Flat timing with the resolved lane SDC in the shift mode or at the fast corner.
- Any timer other than OpenROAD and OpenSTA.

Whole hand-off
--------------

Once the build had ended, ``make handoff`` ran in the main checkout at commit 1e856cc (with the README's edits for the
release not yet committed) on the databases of lane-route-14 and top-route-18 and their flat timing (flat-11). It
chose the same pins, printed ``RESOLVED SDC PASS, 8 case(s) within 1 ps`` and wrote the manifest of 48 files,
599,404,784 bytes. ``make handoff-sdc-bad`` then failed the changed budget as above.
