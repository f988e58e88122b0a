Release 1.1 from a fresh clone (clean-5: lane-route-16, top-route-28, flat-15)
===============================================================================

``make signoff THREADS=8`` ran once from a fresh clone of commit c2a2c05 in a new, empty build folder, from
05:52 to 08:49 UTC. It ended with exit 0 after 2 h 57 min of wall time (10,604 s). The make was held to eight cores, while
``.ci/run`` and later the hand-off and the edge-fed IR runs used the other seven.

Both levels gave SIGNOFF PASS. The lock check was not applicable in that clone, which has no lock folder beside it;
``signoff lock`` in the working checkout printed ``LOCK PASS``.

.. code-block:: text

   SIGNOFF PASS baq_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS baq_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lane's netlist, DEF, LEF and Liberty equal those of lane-route-15 byte for byte, and the top's netlist and DEF
those of top-route-27. The GDS files differ in 1,356 bytes (the top), and the SPEF files in their date line and, for
the lane, in 87,795 filler instances that the name map of lane-route-15's SPEF did not list. The stage figures are
those of lane-route-15 and top-route-27:

.. code-block:: text

   lane 5_5_ECO: setup WNS 0.180 ns, TNS 0.000 ns (slow), hold WNS 0.054 ns (fast) eco applied antenna_nets 0
   top  5_5_ECO: setup WNS 0.215 ns, TNS 0.000 ns (slow), hold WNS 0.096 ns (fast) eco applied antenna_nets 0

.. list-table::
   :header-rows: 1

   * - stage, eight threads
     - lane
     - top
   * - synthesis to detailed placement
     - 10 min 20 s
     - 1 min 30 s
   * - clock tree
     - 9 min 25 s
     - 54 s
   * - global route, repair, antennas
     - 3 min 45 s
     - 49 s
   * - detailed route
     - 32 min 33 s
     - 7 min 9 s
   * - routed ECO
     - 9 min 42 s
     - 3 min 25 s
   * - final, GDS, three timing views
     - 2 min 46 s
     - 1 min 3 s
   * - whole level, from the make's start
     - 69 min (05:52 to 07:01)
     - 15 min (07:01 to 07:16)

Own checks in the same make:

.. code-block:: text

   FLAT func slow max worst_slack 0.168848051430861 total_negative_slack 0.0
   FLAT func fast min worst_slack 0.02590727705694079 total_negative_slack 0.0
   FLAT shift slow max worst_slack 5.819053847927641 total_negative_slack 0.0
   FLAT shift fast min worst_slack 0.02590727705694079 total_negative_slack 0.0
   FLOORPLAN CHECK PASSED                                   (placed top with its chains)
   SCAN SHIFT PASS                                          (both levels, 4 of 4 chains each)
   scan_shift rejects tests/cases/scan_bad/swap_links.tcl, as it must
   xcheck rejects +bad_input=dl_ready, as it must
   PASS: 65999 output samples, none X or Z
   ANTENNA STRICT PASS: 8 markers, 0 failing, in .../baq_lane/6_final.gds, 39 rules run
   ANTENNA STRICT PASS: 22 markers, 0 failing, in .../baq_top/6_final.gds, 53 rules run
   antenna_strict rejects tests/cases/antenna_bad, as it must
   flat_timing rejects tests/cases/flat_bad/tight_clock.tcl, as it must

After it, in the same clone:

- ``make handoff`` (16 min, three cores) gathered 48 files and printed ``RESOLVED SDC PASS, 8 case(s) within 1 ps``.
  OpenSTA alone, reading the source SDCs with ``sdc.tcl``, chose other reference pins and was up to 15.7 ps from
  sign-off's reading (the top, shift mode, slow corner).
- ``make ir-endfed``'s steps: the top fed only at its strap ends dropped 0.684% on VDD and 0.626% on VSS, and each lane
  fed only at the top's vias at most 0.132% and 0.125%. The top's first run here started while the lane's sign-off was
  still writing its report, from which the top takes the lanes' power, and read 0.350%. It was run again once the
  report existed, and ``make ir-endfed`` now stops when that report is missing.

The strict antenna screen counts the rules that it ran on each GDS; the top's count was 81 in release 1.0 (clean-3),
39 on top-route-23 and 53 here, with 50, 8 and 22 markers, none failing. Why the count moves was not traced.

``.ci/run`` passed on the same commit from a clean clone with an empty HOME, in 13 min 15 s (``ci: 5 passed, 0
failed``). Before the make ended, ``signoff run --release`` on top-route-27, the same top, gave ``SIGNOFF PASS baq_top:
30 passed`` in 14 min.
