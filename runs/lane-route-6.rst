Lane with the subband select clocked early (lane-route-6)
=========================================================

lane-route-6 is lane-route-5's build (the same clean checkout and build folder, eight threads) brought up to commit
7e89c84 by ``make signoff``, which redid the lane from its placement repair: placement and clock-tree repair aim
0.30 ns past zero, and the sum gate of the subband statistics takes its clock 0.30 ns early (from 1.833 ns to
1.498 ns at placement).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - placement repair
     - +0.260 / 0
     - -0.093 (before hold repair)
   * - clock tree
     - -0.158 / -0.280
     - +0.047
   * - global route (no overflow)
     - -0.628 / -77.4
     - -0.001
   * - repair on global routes
     - -0.460 / -15.1
     - +0.050
   * - detailed route (0 violations after 7 passes and antenna rounds, 971 s)
     - -0.148 / -0.219
     - +0.043
   * - ECO on extracted wires, start
     - -0.069 / -0.082
     - -0.017
   * - ECO, end (3 cells resized, 8 pin swaps, 28 hold buffers, 73 nets rerouted)
     - -0.009 / -0.009
     - +0.050

The ECO's repair judged the path at +0.113 ns on the extracted wires before rerouting; the rerouted nets and new
extraction gave -0.009 ns, one endpoint: ``u_subband_stats/sum_select[14]`` to ``update_sumsq[24]``, the same kind of
path as in lane-route-5. The routed lane's cells and banks cover 1,371,493 um2.

A second round of the same ECO stage on a copy of the result, at six threads, reached -0.004 ns, so a further round
is no fix either. Commit bd45988 gives the sum gate a 0.45 ns lead instead. Within the 300 um the flow then allowed, no
tree net was more than 0.33 ns ahead of the gate (1.506 ns), so that build was stopped after its clock tree; commit
656ff3c lets the gate reach 600 um, which gives 1.411 ns, 0.42 ns ahead.

The build went on to GDS and views. The top built on them (top-route-4) stopped in its ECO stage, and the lane was
redone from its clock tree at commit 656ff3c (lane-route-7). No sign-off ran on lane-route-6.
