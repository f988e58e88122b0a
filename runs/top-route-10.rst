Top on lane-route-8 (top-route-6 to top-route-10)
=================================================

Five tops were built on the views of lane-route-8, at eight threads, each from the stage that its change touched.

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
took about 15 minutes from placement repair. Flat timing of this top with lane-route-8 is flat-4. Its sign-off run
failed the clocks check: 168 ps of clock slew at the typical corner, over the specification's 150 ps, at four of the
ring's port registers (``ring_out_data[7]`` the worst), which one ring_clk leaf buffer drove from 700 to 1,180 um
away. The run was stopped during its DRC; every check that had finished, all but drc, levels, goals and record,
had passed.

top-route-9 (commit a26cfa1) gives each ring_clk leaf whose registers lie more than 300 um from its buffer a buffer at
their centre (flow/baq_top/clock.tcl); four leaves took one, for 3, 5, 5 and 1 registers. The top was built again
from its clock tree.

.. list-table::
   :header-rows: 1

   * - stage of top-route-9
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - clock tree (with the 5% estimate derate)
     - -0.013 / -0.013
     - +0.088
   * - global route (no overflow)
     - -0.374 / -1.35
     - -0.215
   * - repair on global routes
     - -0.356 / -0.53
     - -0.087
   * - detailed route (0 violations, 344 s)
     - +0.282 / 0
     - -0.072
   * - ECO on extracted wires, start
     - +0.106 / 0
     - -0.090
   * - ECO, end (21 buffers from electrical repair, 213 hold buffers, 229 nets rerouted, 29 diodes)
     - +0.103 / 0
     - +0.101

The final report has no slew or capacitance miss. The worst setup path runs from the merger's
``phase_q[0]`` to the enable of the downlink stage's head clock gate (+0.103 ns), through two delay cells that hold
repair put there; the division follows at +0.240 ns. Cells, banks and the four lanes' outlines cover 9,404,080 um2.
Its sign-off run failed the clocks check again, by 3 ps: 153 ps at the typical corner at
``u_input_stage/port_data_q[55]``, which a trunk buffer of clk (``clkbuf_4_14_0_clk_regs``) drove from 790 um. The
run was stopped during its DRC; every check that had finished, all but drc, lvs, mutants, levels, goals and record,
had passed.

top-route-10 (commit 1345b2c) widens the rule to every tree buffer of every clock: registers and clock gates more than
300 um from the buffer that drives them get a buffer at their centre. Seventeen buffers went in: four on ring_clk
leaves as before, ten on clk (four leaves that reached a single clock gate from 370 to 1,100 um, six trunk buffers
with one or two registers of their own, one of them the register above), and three in the downlink's gated
head_clk tree. The top was built again from its clock tree.

.. list-table::
   :header-rows: 1

   * - stage of top-route-10
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - clock tree (with the 5% estimate derate)
     - -0.013 / -0.013
     - +0.073
   * - global route (no overflow)
     - -0.371 / -1.16
     - -0.218
   * - repair on global routes
     - -0.358 / -0.45
     - -0.086
   * - detailed route (0 violations, 338 s)
     - +0.236 / 0
     - +0.032
   * - ECO on extracted wires, start
     - -0.204 / -0.204
     - -0.095
   * - ECO, end (18 buffers from electrical repair, 3 cells resized, 165 hold buffers, 184 nets rerouted, 27 diodes)
     - +0.208 / 0
     - +0.100

The final report has no slew or capacitance miss. Read in OpenSTA from the typical corner's extraction, the largest
clock slew at a register or clock gate of the top is 106 ps (the lanes' own clock pins, which their own run judges,
read up to 207 ps on ring_clk). The worst setup path is the merger's ``phase_q[0]`` to the head clock gate's enable
(+0.208 ns), then the division (+0.240 ns). Cells, banks and the four lanes' outlines cover 9,404,495 um2. The GDS and
the hand-off views of both levels followed; flat timing of this top with lane-route-8 is flat-5, and the sign-off
results are in the README.
