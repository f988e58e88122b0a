Top on lane-route-8 (top-route-6 to top-route-8)
================================================

Three tops were built on the views of lane-route-8, at eight threads, each from the stage that its change touched.

top-route-6 (commit f513ff7) was the top from synthesis, with the synthesis of commit ef200c0 and hold repair aiming
0.10 ns past zero (0.05 before), since flat-2 had found the top's fe3_data inputs 0.028 ns short of hold. It routed
with setup +0.023 ns and hold +0.100 ns on extracted wires, but its final report gave two slew misses (2.61 and
2.58 ns against 2.51 ns) at the diodes beside two lanes' test_mode pins. test_mode is held by case analysis, so
buffer_ports gives it no buffer, and each lane of lane-route-8 presents 0.15 pF on it with its own wire (lane-route-7:
0.05 pF); the port's drive alone drove 1.3 pF. Flat, this top and lane-route-8 met setup (+0.023 ns) and hold
(+0.015 ns) in mission mode at both corners (flat-3; shift mode was run at the slow corner only, and the fast corner
run was stopped when the top changed).

top-route-7 (commit a41513c) gave the test_mode port a buffer of its own and each lane's test_mode pin a buffer beside
it (flow/baq_top/eco.tcl). It routed with no slew miss, setup +0.006 ns and hold +0.099 ns. The worst path was the
budget distributor's division (``u_budget_dist/stage3_product_carry_q[1]`` to ``g_division[0].partial[12]``), which
placement repair had left 0.20 ns past zero.

top-route-8 (commit 4241ad7) repairs on placement-estimated wires with 5% more late data delay, as the lane does.

.. list-table::
   :header-rows: 1

   * - stage of top-route-8
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - placement repair (with the 5% estimate derate)
     - +0.062 / 0
     - -0.277 (before hold repair)
   * - detailed placement (SDC derate only)
     - +0.388 / 0
     - -0.278
   * - clock tree (with the 5% estimate derate; 1,097 hold buffers)
     - -0.013 / -0.013
     - +0.088
   * - global route (no overflow)
     - -0.363 / -1.34
     - -0.215
   * - repair on global routes
     - -0.345 / -0.51
     - -0.083
   * - detailed route (0 violations, 324 s)
     - +0.282 / 0
     - -0.072
   * - ECO on extracted wires, start
     - +0.086 / 0
     - -0.091
   * - ECO, end (20 buffers from electrical repair, 1 cell resized, 210 hold buffers, 227 nets rerouted, 26
       diodes)
     - +0.189 / 0
     - +0.099

The final report has no slew or capacitance miss. The worst setup path is still the division
(``stage3_product_sum_q[2]`` to ``g_division[0].partial[12]``, +0.189 ns), and the worst hold is at the lanes'
inputs (+0.099 ns). Cells, banks and the four lanes' outlines cover 9,403,926 um2. The tree builder again copied the
clock gate ``u_input_stage/g_lane[2].u_middle_gate.u_icg``, which the flow renamed without brackets. The whole top
took about 15 minutes from placement repair. The GDS and the hand-off views of both levels followed; flat timing of
this top with lane-route-8 is flat-4, and the sign-off results are in the README.
