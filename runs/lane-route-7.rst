Lane signed off for this session (lane-route-7)
===============================================

lane-route-7 is lane-route-6's build brought up to commit 656ff3c by ``make signoff``, which redid the lane from its
clock tree: the sum gate of the subband statistics takes its clock from a tree net up to 600 um away, 0.42 ns ahead
of its own (1.411 ns against 1.833 ns at placement). The placement is lane-route-6's. Eight threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - clock tree
     - -0.142 / -0.234
     - +0.046
   * - global route (no overflow)
     - -0.559 / -80.2
     - -0.007
   * - repair on global routes
     - -0.460 / -15.1
     - +0.050
   * - detailed route (0 violations, 726 s)
     - -0.132 / -0.204
     - +0.044
   * - ECO on extracted wires, start
     - -0.019 / -0.026
     - -0.021
   * - ECO, end (34 buffers from electrical repair, 1 cell resized, 6 pin swaps, 29 hold buffers, 64 nets
       rerouted, 9 diodes)
     - -0.043 / -0.068
     - +0.050

The ECO made setup worse: its repair judged the worst path at +0.106 ns on the extracted wires before rerouting, and
the new extraction gave -0.043 ns on three endpoints. They run from the accumulators' low bits
(``u_subband_stats/g_accumulator[k].sumsq_q[0]``) through the 16-way select and the 27-bit add into
``update_sumsq[24]`` and ``g_accumulator[11].sumsq_q[24]``; the early select clock moved the worst start from the
select to the accumulators. The capture registers sit behind the update gate, whose leaf comes early.

The routed lane's cells and banks cover 1,371,294 um2 (63.1% of the fixed core). The lane went on to GDS and its
timing views (one corner a session), and the top was built on them (top-route-5). Sign-off results are in the
README.

Not tried yet: delaying the update gate's branch (the paths out of ``update_sumsq`` would then lose as much), and
keeping the database from before the ECO where the ECO leaves setup worse (the ECO fixed 0.021 ns of hold).
