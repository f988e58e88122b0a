Top on lane-route-6 (top-route-4)
=================================

top-route-4 is the top built by ``make signoff`` at eight threads on the views of lane-route-6, with the flow of
commit 7e89c84 (rows 7.56 um from the macros, the ring_clk chain's lockup latch beside its last flop, slew margin
25%).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - placement repair
     - +0.680 / 0
     - -0.404 (before hold repair)
   * - clock tree
     - -0.029 / -0.029
     - +0.042
   * - global route (no overflow)
     - -0.946 / -12.0
     - -0.326
   * - repair on global routes
     - +0.063 / 0
     - +0.049
   * - detailed route (0 violations, 298 s)
     - +0.521 / 0
     - -0.161
   * - ECO on extracted wires, start (5 slew and 2 capacitance misses)
     - +0.487 / 0
     - -0.083
   * - ECO, end
     - +0.487 / 0
     - +0.050

The ECO met every figure, but the stage then failed its log check: the extraction named a copied clock gate,
``clone_1_u_input_stage_g_lane[2].u_middle_gate.u_icg``, which the session reading it back could not find. The tree
builder had made the copy. Commit 9c5eda8 had already taken the slash out of such names; commit 57a4fba replaces
brackets as well. A copy of this build's routed database with the brackets replaced read its new extraction back
without a missing name.
