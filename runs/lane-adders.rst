Lane synthesis: adder mapping (lane-synth-1 against lane-synth-2)
=================================================================

The first full synthesis of the lane (lane-synth-1) mapped every adder through the Kogge-Stone map of the flow
scripts before ABC. It gave 48,023 logic cells without buffers and ties, 23 cells over the 48,000 that the size
check allows for a planned 32,000:

.. code-block:: text

   module                                     logic  flops  buffers  macros   area um2
   baq_azimuth_lift$baq_lane.u_azimuth_lift   24019   3985     ...
   (total)                                    48023   7848     2869       4    1047112

The azimuth lifting runs 24 lifting step units every cycle so that the pass ends in 545 cycles, and most of its
logic is adders. ABC restructures the prefix trees that the map builds, so the map was expected to cost cells
without buying speed. lane-synth-2 is the same RTL with Yosys's own adder mapping, carried through the clock tree
in a separate build folder with the same settings.

.. list-table::
   :header-rows: 1

   * - run
     - logic cells
     - cell area (um2, after detailed placement)
     - setup WNS / TNS at detailed placement (ns)
     - setup WNS / TNS after the clock tree (ns)
     - hold WNS after the clock tree (ns)
   * - lane-synth-1 (Kogge-Stone map)
     - 48,023
     - 1,248,345
     - -0.141 / -0.802
     - -0.517 / -11.594
     - +0.014
   * - lane-synth-2 (Yosys mapping)
     - 44,118
     - 1,227,316
     - +0.016 / 0.000
     - -0.277 / -3.383
     - -0.020

The map was taken out of flow/common/synth.tcl (commit 65c85ca). Slack is from placement parasitics at the slow
corner with 5% derate and 0.2 ns uncertainty, so it is an estimate until extraction.

The worst path after the clock tree in lane-synth-2 runs inside the azimuth lifting, from
``g_chain[0].u_level1.alpha_end`` to ``g_chain[1].u_level1.beta_operand[6]``. It carries a chain of seventeen
``rebuffer*`` buf_1 cells (about 1.9 ns) left by setup repair, and an a221oi_1 that drives 87 fF with a 1.7 ns
slew. Both are repair artefacts rather than logic depth, and the routing stages treat them.
