Lane from synthesis with setup met (lane-route-8)
=================================================

lane-route-8 built the lane from synthesis to GDS and its timing views at commit b187c72, in one build folder, at
eight threads. Against lane-route-7 it changed four things, each from a finding of that run:

- Synthesis runs every optimisation with -keepdc, so registers loaded with a constant stay registers (commit
  ef200c0). A placed lane of this synthesis was judged by ``signoff run --only rtl -D database=3_1_place``: every
  output, register, clock, reset and macro input proved equal to the RTL, in 33 s, where lane-route-7 left one reset
  different and 100 next states undecided after 962 s. The lane has 8,362 flip-flops (8,195) and 46,997 logic cells
  (44,892).
- Repair on placement-estimated wires (placement repair and the clock-tree stage) adds 5% to late data delays
  (``estimate_derate``). On lane-route-7's final placement the accumulate path read 6.14 ns of data delay from the
  estimate and 6.47 ns from the extracted wires (5.5%); the estimated and extracted wire capacitances agreed within
  3% over a sample of 2,299 nets, so the difference is in the delays, not the wire loads.
- The subband statistics' sum gate takes its clock 0.60 ns early (0.45) and the update gate 0.15 ns late, which
  moves slack from the sum and update stages to the accumulate stage.
- The routed ECO resizes without pin swaps. Run again on lane-route-7's routed database with only that change, the
  ECO left setup at -0.020 ns (-0.019 at its start) and fixed hold, where with pin swaps it had judged +0.106 ns and
  routed to -0.043 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - placement repair (with the 5% estimate derate)
     - +0.187 / 0
     - +0.025
   * - detailed placement (SDC derate only)
     - +0.480 / 0
     - +0.025
   * - clock tree (with the 5% estimate derate)
     - -0.133 / -0.215
     - +0.035
   * - global route (no overflow)
     - -0.327 / -19.0
     - +0.040
   * - repair on global routes
     - -0.238 / -5.4
     - +0.050
   * - detailed route (0 violations, 899 s)
     - +0.090 / 0
     - +0.034
   * - extracted (the ECO found nothing to repair)
     - +0.201 / 0
     - +0.017

The sum gate took its clock from a net at 1.237 ns (1.857 ns its own) and the update gate from one at 2.051 ns
(1.848 ns). Worst slack of each subband stage on the extracted routed lane, slow corner, against lane-route-7's:

.. list-table::
   :header-rows: 1

   * - paths
     - lane-route-8 (ns)
     - lane-route-7 (ns)
   * - squares to sum registers
     - +0.400
     - +0.596
   * - sum registers to accumulators
     - +0.451
     - +0.058
   * - sum registers to update registers
     - +0.797
     - +0.010
   * - accumulator to accumulator
     - +0.201
     - -0.025
   * - accumulators to update registers
     - +0.321
     - -0.043
   * - update registers onwards
     - +0.915
     - +0.530

The routed lane's cells and banks cover 1,407,230 um2 (64.8% of the fixed core), 153,931 instances with filler. The
whole lane took about 37 minutes. Sign-off results are in the README.
