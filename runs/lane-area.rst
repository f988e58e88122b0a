Lane area at RTL freeze
=======================

The RTL froze at commit a3ddfa8, whose synthesized lane netlist is byte-identical to that of commit 3191625, from
which the layout was built. The lane's floorplan takes its core from that netlist:
every cell after scan replacement, the tie cell that each tied pin will get, and the four banks, at 54%. The flow's
floorplan stage printed:

.. code-block:: text

   Lane core 1473.12 x 1474.20 um: cells 887757 um2, banks 283400 um2, utilization 0.539

flow/baq_lane/setup.tcl now fixes ``core_side`` at 1,473.12 um, so the outline no longer follows the netlist. With
two rows above and below and 7.68 um at each side, the lane's outline is 1,488.48 x 1,489.32 um.

Measured on the routed lane
---------------------------

The routed and repaired database (run lane-route-4) holds, without filler:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - flip-flops (scan) and lockup latches
     - 7,896
     - 501,422
   * - logic
     - 31,315
     - 301,232
   * - buffers, inverters and clock buffers
     - 14,391
     - 187,025
   * - tie cells
     - 7,849
     - 56,965
   * - clock gates
     - 111
     - 3,424
   * - antenna diodes
     - 249
     - 1,355
   * - standard cells
     - 61,811
     - 1,051,423
   * - SRAMs (four 256 x 48)
     - 4
     - 283,400
   * - total
     -
     - 1,334,823

IHP's rows need no tap cells, so there are none. Against the 1,473.12 x 1,474.20 um core the routed lane stands at
61.5%, and it routed with no violation. Taken at 54% of the routed area, the core would be about 1,572 um square.
Repair, the clock tree, hold buffers and diodes added 164,000 um2 (18%) to the synthesized cells, about the 15 to
20% that the kit usually shows.

Filler takes the remaining 811,926 um2 of rows.

After the synthesis change
--------------------------

From commit 0d062e8 synthesis keeps the RTL's register names (runs/rtl-names.rst): the lane's synthesized netlist
has 8,195 flip-flops instead of 7,892 and 1,044,179 um2 of cells and banks instead of 1,027,070 (Yosys's count,
before scan replacement). The core stays fixed at 1,473.12 x 1,474.20 um. The routed lane of lane-route-7 covers
1,371,294 um2 with cells and banks, 63.1% of the core, and routed with no violation.

From commit ef200c0 synthesis keeps registers loaded with a constant (every optimisation with -keepdc): the lane's
synthesized netlist has 8,362 flip-flops and 1,074,401 um2 of cells and banks (46,997 logic cells). The routed lane
of lane-route-8 covers 1,407,230 um2, 64.8% of the same core, and routed with no violation.
