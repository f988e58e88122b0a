Cell counts by unit
===================

Logic cells are every mapped cell but buffers and ties, flops included, counted by ``flow/common/count_cells.py``
in each level's own synthesis (``build/LEVEL/reports/cells.txt``). Area is the mapped cell area, with the SRAMs.

Lane, first synthesis (lane-synth-1, Kogge-Stone adder map) against the current one (lane-synth-2, commit 65c85ca):

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells, lane-synth-1
     - logic cells, lane-synth-2
     - flops
     - area (um2), lane-synth-2
   * - ``baq_azimuth_lift``
     - 24,019
     - 21,828
     - 3,985
     - 372,371
   * - ``baq_range_lift``
     - 10,306
     - 9,160
     - 1,382
     - 142,564
   * - ``baq_subband_stats``
     - 7,037
     - 6,514
     - 1,322
     - 116,984
   * - ``baq_bitplane_coder``
     - 2,878
     - 2,843
     - 299
     - 38,631
   * - ``baq_tile_buffer`` (with four SRAMs)
     - 1,553
     - 1,553
     - 198
     - 306,147
   * - ``baq_ring_node``
     - 1,232
     - 1,220
     - 348
     - 25,746
   * - ``baq_tile_control``
     - 878
     - 880
     - 209
     - 16,734
   * - ``baq_lane`` (own logic)
     - 120
     - 120
     - 105
     -
   * - total
     - 48,023
     - 44,118
     - 7,848
     - 1,024,507

Top, own logic (commit 34e9950; the lanes are black boxes here):

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
     - flops
     - area (um2)
   * - ``baq_budget_dist``
     - 4,105
     - 593
     - 62,157
   * - ``baq_merger``
     - 1,424
     - 312
     - 26,879
   * - ``baq_out_buffer`` (each of four, with its SRAM)
     - 794
     - 286
     - 68,687
   * - ``baq_ring_node``
     - 778
     - 212
     - 15,662
   * - ``baq_input_stage``
     - 256
     - 220
     - 11,284
   * - ``baq_downlink_stage``
     - 113
     - 67
     - 4,209
   * - ``baq_top`` (own logic)
     - 35
     - 24
     -
   * - total
     - 9,887
     - 2,572
     - 396,222

The plan estimated 16,000 cells a lane and 12,000 for the top. The top is under its estimate. The lane is 2.8 times
its estimate, and the azimuth lifting alone exceeds it: to finish the pass in 545 cycles it lifts four real columns
at once, two levels deep, which is 16 lifting steps and 8 scalings in every cycle.

At freeze
---------

The signed-off levels were built from the frozen RTL with the synthesis that keeps the RTL's register names and every
register loaded with a constant (lane-route-12 and top-route-16, rebuilt byte for byte in clean-3 at commit f1ff510).
Their own synthesis reports (``build/LEVEL/reports/cells.txt``) give:

.. list-table::
   :header-rows: 1

   * - level
     - logic cells
     - flops
     - area with SRAMs (um2)
   * - ``baq_lane``
     - 46,997
     - 8,362
     - 1,074,401
   * - ``baq_top``, own logic (lanes as black boxes)
     - 9,363
     - 2,592
     - 394,141
   * - subsystem, four lanes and the top
     - 197,351
     - 36,040
     -

Coder width
-----------

``CODER_WIDTH`` = 4 halves the coder's rate, so the tile period becomes 4,096 cycles, twice the 2,048 cycles that a
lane has for a tile. The liftings run at the full sample rate whatever the width, so only the coder would shrink. The
lane was synthesized once at 4 with ``make coder-width-4`` (synthesis only, no layout, at commit c42e25c), against the
frozen lane at 8:

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells, width 8
     - logic cells, width 4
   * - ``baq_bitplane_coder``
     - 2,870
     - 2,409
   * - ``baq_tile_control``
     - 915
     - 936
   * - ``baq_azimuth_lift``
     - 23,745
     - 23,774
   * - ``baq_range_lift``
     - 10,010
     - 9,979
   * - ``baq_subband_stats``
     - 6,560
     - 6,516
   * - ``baq_tile_buffer``, ``baq_ring_node``, ``baq_lane`` (own)
     - 2,897
     - 2,897
   * - lane
     - 46,997
     - 46,511

The coder loses 461 cells and the lane 486 (1.0%). The liftings and the statistics take no parameter from the width,
yet their counts moved by up to 44 cells each way. The cause of that was not traced. Width 4 would fail the
throughput for a saving of 1%, so ``CODER_WIDTH`` stays at 8.
