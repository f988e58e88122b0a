Top on lane-route-7 (top-route-5)
=================================

top-route-5 is the top built by ``make signoff`` at eight threads on the views of lane-route-7, with the flow of
commit 656ff3c. The tree builder copied one clock gate (``u_input_stage/g_lane[2].u_middle_gate.u_icg``), and the
flow renamed the copy and its net without brackets; the ECO's extraction then read back with no missing name.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - placement repair
     - +0.680 / 0
     - -0.399 (before hold repair)
   * - clock tree
     - -0.131 / -0.131
     - +0.046
   * - global route (no overflow)
     - -1.206 / -9.85
     - -0.295
   * - repair on global routes
     - -0.056 / -0.056
     - -0.108
   * - detailed route (0 violations, 201 s)
     - +0.456 / 0
     - -0.048
   * - ECO on extracted wires, start
     - +0.320 / 0
     - -0.056
   * - ECO, end
     - +0.320 / 0
     - +0.045

The scan chains run on from lane 3's: 807, 805 and 804 of the top's flops on the three clk chains, each ending on a
lockup latch at its port, and 166 on the ring_clk chain, whose latch stands beside ``u_ring_node/out_data[5]``.
Cells, banks and the four lanes' outlines cover 9,397,227 um2. The GDS and the hand-off views of both levels followed;
sign-off results are in the README.
