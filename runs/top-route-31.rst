Tile starts in the range-done cycle, and corner extraction (lane-route-17 to 19, top-route-31 to 33)
=====================================================================================================

Two faults needed new layouts of both levels. The lane's tile control started a tile's azimuth pass in the cycle in
which a new tile start reused its pair, and the flow's slow and fast extractions scaled capacitance alone. Both were
mended, and the layouts were built again by make from the committed files in an empty build folder at eight threads.
Three further changes came out of sign-off and the project's own checks on the way, each with a run below.

Tile control
------------

With the tile after next starting 23 cycles after a tile's last sample at the top's pins (a 10-sample tile between),
the start reaches the lane's tile control in the very cycle of the older tile's last range write (``tile_done``,
cycle 21 of the schedule table). ``process_start`` read ``pair_full`` of that pair, which the start clears only at
the next edge, so the azimuth pass began on the pair that the new tile was filling while the same start counted the
old tile as dropped. The testbench's ``early`` run now has that step on every lane. On the RTL before the change it
stops on the tile buffer's assertion:

.. code-block:: text

   baq_tile_buffer.sv:89: Assertion failed in baq_top_tb.dut.u_lane0.u_tile_buffer.g_bank[2]: bank 2 gets two requests in one cycle

With assertions off, the bench's own checks fail too (``lane 0 tile 13 was sent but must have been dropped``, and
tile 15's demand and budget). A start that the tile control accepts now counts in every decision of its cycle: the
pass does not start on a reused pair, and an allocation in the cycle of its successor's start takes that start's
window. The second case gave ``cycles_left`` 4,095 in place of 2,047. The ``aligned`` run now starts the last tile
on each lane in the cycle of the allocation before it, and fails on the old RTL with ``lane 3 tile 3: cycles_left
4095, expected 2047`` (and the same on the other lanes). With the change all 12 runs pass, in 17.5 s of simulation.

The final sign-off of both levels (below) ran the bench with both steps: lines 100% at both levels, branches 99.788%
(470 of 471) at the top and 99.709% at the lane, mutants 28 of 30 and 17 of 20 at the top and 27 of 30 and 17 of 20
at the lane, with the same survivors as release 1.1 at both levels (listed in runs/testbench.rst). The lane logic
grew from 46,997 to 47,072 cells (limit 48,000).

Corner extraction
-----------------

``extract_corners`` extracted once with the kit's pattern rules and wrote the slow and fast files as copies with
``*C_UNIT`` at 1.12 and 0.88. The kit's minimum and maximum rule sets move resistance as well (Metal1 -23% / +23%,
Metal2 to TopMetal1 -17% / +17%, TopMetal2 -36% / +36%), and coupling and fringe capacitance by 2 to 22% per table
entry. Their own nominal set reads about 2.3 times the pattern set's capacitance (on ORFS's gcd, routed here: total
capacitance 2.34 times, resistance 1.00 times), so the pattern set stays the nominal one and each corner's rules are
the pattern set with every entry scaled by the ratio of the corner's set to the nominal set at the same place. The
three sets have the same tables row for row; a nominal set with one table heading changed stops the stage (``rules:
the sets differ at "Metal 2 OVER 0"``).

On lane-route-17's routed database (5_4_route) the new files give 1.133 times the typical file's total capacitance and
1.023 times its resistance at the slow corner, 0.867 and 0.977 at the fast one. Via resistance, which the rules do
not carry, is most of the resistance of the lane's longest nets, which move by 6.4% (median of the 22 nets over
1 kohm). The lane's slack at the start of its routed ECO, on the same database:

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup, slow
     - hold, fast
   * - capacitance alone scaled (before)
     - +0.188 ns
     - +0.026 ns
   * - kit's corner ratios (now)
     - +0.162 ns
     - +0.021 ns

Sign-off extracts the same way the flow did before: one extraction with the pattern rules, the slow and fast files
at ``*C_UNIT`` 1.12 and 0.88 with resistance at nominal (build/signoff/baq_lane/parasitics). Its slow-corner slack on
lane-route-19 is +0.188 ns, where the flow's extraction gives +0.162 ns. The row ``corner-parasitics`` in
tb/pending lists this as a fault of the command, and flat timing on the flow's extractions stands in for it.

Runs
----

lane-route-17 (RTL and extraction changes) routed clean and ended its ECO at +0.162 / +0.027 ns. Sign-off failed only
``clocks``: the lockup latch of chain 2 stands at its port and took the statistics' gated quarter clock from a leaf
buffer 1.2 mm away.

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 179.5 ps (at most 150), scan_lockup_2/GATE_N; 1 of 8366 pins over

Every other clock pin stayed under 0.11 ns at the slow corner and 0.07 ns at the typical one. The routed ECO now puts
a buf_4 beside any register or latch clock pin over 0.2 ns at the slow corner. lane-route-18 (ECO restarted on the
same routed database) ended at +0.162 / +0.050 ns and gave SIGNOFF PASS, but the strict antenna screen failed:

.. code-block:: text

   Ant.b_Metal4: 6 markers, 2 failing, worst ratio 222.7 at polygon: (311.375,82.23;311.375,83.215;311.505,83.215;311.505,82.23)
   ANTENNA STRICT FAIL: 28 markers, 8 failing, in .../baq_lane/6_final.gds, 31 of 31 rules run

The gate is an address input inside bank 2. Its net (``A_ADDR[5]``) runs 150 um of Metal4 from the pin before Metal5
reaches the driver 670 um away, and the kit's deck and the router's checker count a driver that only a higher metal
joins. The routed ECO now puts an antenna diode beside each SRAM input whose net climbs above Metal3 (84 in the
lane). Tried first at four threads on lane-route-18's routed database, it routed clean and left 10 markers, none
failing (worst 207.0). lane-route-19 is that change through make.

top-route-31, on lane-route-18's views, ended its ECO at +0.373 / +0.095 ns. Sign-off failed only the port skew of
``clk``:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk: 0.51711 ns (at most 0.5), scan_lockup_1/GATE_N at 2.927, mean 3.444; 3 of 110 port registers over

The lockup latches were taken 0.4 ns ahead of the reference, where release 1.2's distribution had left them 0.48 ns
ahead in sign-off. Their scan outputs keep 1.22 ns of setup in mission mode at the slow corner, so the lead is now
0.25 ns. top-route-32 (from the clock tree, lane-route-18's views) gave SIGNOFF PASS with port skew 0.326 ns, setup
+0.395 ns and hold +0.096 ns. Flat timing of top-route-31 with lane-route-18 (flat-17) met every check:

.. code-block:: text

   FLAT func slow max worst_slack 0.1616831159165019 total_negative_slack 0.0
   FLAT func fast min worst_slack 0.05716061119555591 total_negative_slack 0.0
   FLAT shift slow max worst_slack 5.79883180109599 total_negative_slack 0.0
   FLAT shift fast min worst_slack 0.05716982604692091 total_negative_slack 0.0

Final layouts
-------------

lane-route-19 (commit e7aded6) ended its ECO at +0.162 / +0.048 ns with 84 diodes, and top-route-33 (the same commit,
from the floorplan on lane-route-19's views) at +0.443 / +0.099 ns with 109 diodes at its banks' inputs. The top's
detailed route took three antenna rounds and converged to 0 violations. Stage figures:

.. code-block:: text

   lane 5_5_ECO: setup WNS 0.162 ns, TNS 0.000 ns (slow), hold WNS 0.048 ns (fast) eco applied antenna_nets 0
   top  5_5_ECO: setup WNS 0.443 ns, TNS 0.000 ns (slow), hold WNS 0.099 ns (fast) eco applied antenna_nets 0

Sign-off and the project's own checks on them:

.. code-block:: text

   SIGNOFF PASS baq_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS baq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   FLAT func slow max worst_slack 0.1616831159165019 total_negative_slack 0.0
   FLAT func fast min worst_slack 0.057160500173250306 total_negative_slack 0.0
   FLAT shift slow max worst_slack 5.79883180109599 total_negative_slack 0.0
   FLAT shift fast min worst_slack 0.05716960400230971 total_negative_slack 0.0
   SCAN SHIFT PASS                                  (lane 2,702 2,702 2,704 254; top 11,619 11,617 11,622 1,182 flops)
   PASS: 65999 output samples, none X or Z
   ANTENNA STRICT PASS: 10 markers, 0 failing, in .../baq_lane/6_final.gds, 31 of 31 rules run
   ANTENNA STRICT PASS: 10 markers, 0 failing, in .../baq_top/6_final.gds, 31 of 31 rules run
   RESOLVED SDC PASS, 8 case(s) within 1 ps

Every ``-bad`` input was rejected: scan shift (swap_links.tcl), the four-state run (``dl_ready`` unknown), flat timing
(tight_clock.tcl), the clock report (a lane 0.5 ns late, run on top-route-31) and the resolved SDCs (a changed
sample budget). The strict
antenna screen's bad inputs were not run again in this change. The top's floorplan check passed on its placed
database.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-route-19
     - top-route-33
   * - sign-off setup / hold
     - +0.188 / +0.054 ns
     - +0.462 / +0.099 ns
   * - flow's setup / hold (corner extraction)
     - +0.162 / +0.048 ns
     - +0.443 / +0.099 ns
   * - port skew of ``clk``, slow
     - 0.179 ns
     - 0.391 ns (``scan_lockup_0``)
   * - power, typical corner, workload
     - 97.2 mW (clock 50.7 mW)
     - 406.7 mW (own clock cells 11.0 mW)
   * - IR drop, ideal supply pins
     - 0.146%
     - 0.149%
   * - IR drop, fed where the supply arrives
     - at most 0.148% VDD, 0.108% VSS (each instance)
     - 0.674% VDD, 0.659% VSS
   * - logic cells, cell area
     - 47,072, 1,124,574 um2
     - 324,159 um2 of its own
   * - coverage, mutants
     - 100% / 99.7%, 27 of 30 and 17 of 20
     - 100% / 99.8%, 28 of 30 and 17 of 20

The top's first sign-off of top-route-33 failed ``levels`` only (``baq_lane: no run of its own has judged this
GDS``): a partial lane run with ``--only lock,design``, made to try the pending list, lay in build/signoff beside the
lane's full run. It was removed and the top's sign-off run again.

``make ir-endfed`` first stopped on lanes 0 and 1 (``power.sources: ['TopMetal1', 3.04, 1482.88] lies on no wire of
VSS``): scripts/lane_feeds.tcl took every TopMetal1-to-TopMetal2 via of the top inside a lane's outline as a feed,
and 25 vias of the top's own VSS strap at the west edge of lanes 0 and 1 lie inside it, off the lane's pins. The
script now keeps only vias on the lane's TopMetal1 pins of the net (480 VSS and 475 VDD feeds in each lane).

Flat clock arrivals of ``clk`` (``make clock-report``, no derate): lane pins 1.425 to 1.446 ns slow and 0.613 to
0.634 ns fast, reference 3.347 / 1.470 ns, the top's registers -0.178 to +0.369 ns slow and -0.125 to +0.098 ns fast
from it. At the slow corner 27 registers lie beyond the 0.25 ns target (the ring node to +0.369 ns, the budget
distributor to +0.360 ns, the core reset synchronizer's second stage at +0.360 ns, and a few of the input stage and
banks 1 and 3), so the report ends ``CLOCK TARGETS slow MISS``; the fast corner passes. On top-route-30, with
capacitance alone scaled, the same report passed at both corners.

Port slack
----------

The worst slack of any path through each lane port in flat-18, over its bits: setup at the slow corner and hold at the
fast corner. Each table is the output of ``scripts/port_table.py`` on build/flat/ports_MODE_slow.tsv and
ports_MODE_fast.tsv of this run. The clock rows carry the worst path that the clock times, and "no path" is a pin
under case analysis, or hold from a reset, which has none. No budget was changed. Outside the clock rows, the
tightest are the scan link from lane 2 to lane 3 (+0.442 ns of setup in mission mode) and ``ring_in_data`` of lane 0
(+0.087 ns of hold).

Mission mode:

.. list-table::
   :header-rows: 1

   * - port
     - setup, lane 0
     - lane 1
     - lane 2
     - lane 3
     - hold, lane 0
     - lane 1
     - lane 2
     - lane 3
   * - ``bg_skip``
     - +4.875
     - +4.845
     - +4.854
     - +4.851
     - +0.392
     - +0.428
     - +0.424
     - +0.388
   * - ``bg_valid``
     - +4.381
     - +4.916
     - +4.712
     - +4.656
     - +0.554
     - +0.394
     - +0.459
     - +0.471
   * - ``bg_words[*]``
     - +4.316
     - +4.423
     - +4.706
     - +4.665
     - +0.404
     - +0.411
     - +0.421
     - +0.403
   * - ``clk``
     - +0.162
     - +0.162
     - +0.162
     - +0.162
     - +0.057
     - +0.057
     - +0.057
     - +0.057
   * - ``cs_credit``
     - +4.641
     - +4.704
     - +4.561
     - +4.640
     - +0.468
     - +0.441
     - +0.525
     - +0.466
   * - ``cs_data[*]``
     - +5.336
     - +4.840
     - +4.943
     - +5.635
     - +0.104
     - +0.397
     - +0.350
     - +0.130
   * - ``cs_last``
     - +5.765
     - +4.961
     - +4.953
     - +5.697
     - +0.170
     - +0.473
     - +0.454
     - +0.205
   * - ``cs_valid``
     - +5.162
     - +4.808
     - +4.609
     - +4.976
     - +0.212
     - +0.264
     - +0.300
     - +0.179
   * - ``fe_data[*]``
     - +4.705
     - +2.899
     - +2.816
     - +4.766
     - +0.233
     - +0.653
     - +0.634
     - +0.186
   * - ``fe_tile_start``
     - +5.024
     - +3.446
     - +4.467
     - +4.817
     - +0.270
     - +0.681
     - +0.432
     - +0.314
   * - ``fe_valid``
     - +5.046
     - +3.941
     - +4.013
     - +4.989
     - +0.264
     - +0.558
     - +0.534
     - +0.275
   * - ``ring_clk``
     - +5.839
     - +5.839
     - +5.839
     - +5.839
     - +0.134
     - +0.134
     - +0.134
     - +0.134
   * - ``ring_in_data[*]``
     - +38.543
     - +36.818
     - +38.164
     - +36.696
     - +0.087
     - +0.586
     - +0.268
     - +0.608
   * - ``ring_in_valid``
     - +38.167
     - +36.739
     - +37.901
     - +36.060
     - +0.219
     - +0.689
     - +0.352
     - +0.871
   * - ``ring_out_data[*]``
     - +36.818
     - +38.164
     - +36.696
     - +37.981
     - +0.586
     - +0.268
     - +0.608
     - +0.444
   * - ``ring_out_valid``
     - +36.739
     - +37.901
     - +36.060
     - +37.136
     - +0.689
     - +0.352
     - +0.871
     - +0.747
   * - ``ring_rst_n``
     - +4.983
     - +5.987
     - +5.787
     - +5.031
     - no path
     - no path
     - no path
     - no path
   * - ``rst_n``
     - +5.036
     - +6.188
     - +5.997
     - +4.453
     - no path
     - no path
     - no path
     - no path
   * - ``scan_en``
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
   * - ``scan_in[*]``
     - +2.429
     - +0.484
     - +0.887
     - +0.442
     - +0.396
     - +4.284
     - +4.161
     - +4.233
   * - ``scan_out[*]``
     - +0.484
     - +0.887
     - +0.442
     - +2.010
     - +4.284
     - +4.161
     - +4.233
     - +3.747
   * - ``test_mode``
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
   * - ``vr_data[*]``
     - +5.105
     - +4.807
     - +4.734
     - +5.465
     - +0.198
     - +0.412
     - +0.435
     - +0.170
   * - ``vr_valid``
     - +5.458
     - +5.074
     - +4.761
     - +5.038
     - +0.128
     - +0.319
     - +0.353
     - +0.355

Shift mode:

.. list-table::
   :header-rows: 1

   * - port
     - setup, lane 0
     - lane 1
     - lane 2
     - lane 3
     - hold, lane 0
     - lane 1
     - lane 2
     - lane 3
   * - ``bg_skip``
     - +37.733
     - +37.703
     - +37.712
     - +37.709
     - +0.392
     - +0.428
     - +0.424
     - +0.388
   * - ``bg_valid``
     - +37.239
     - +37.774
     - +37.570
     - +37.513
     - +0.554
     - +0.394
     - +0.459
     - +0.471
   * - ``bg_words[*]``
     - +37.174
     - +37.281
     - +37.564
     - +37.522
     - +0.404
     - +0.411
     - +0.421
     - +0.403
   * - ``clk``
     - +5.799
     - +5.799
     - +5.799
     - +5.799
     - +0.057
     - +0.057
     - +0.057
     - +0.057
   * - ``cs_credit``
     - +37.499
     - +37.562
     - +37.419
     - +37.498
     - +0.468
     - +0.441
     - +0.525
     - +0.466
   * - ``cs_data[*]``
     - +38.194
     - +37.698
     - +37.801
     - +38.493
     - +0.104
     - +0.397
     - +0.350
     - +0.130
   * - ``cs_last``
     - +38.623
     - +37.819
     - +37.811
     - +38.555
     - +0.170
     - +0.473
     - +0.454
     - +0.205
   * - ``cs_valid``
     - +38.020
     - +37.666
     - +37.467
     - +37.835
     - +0.212
     - +0.264
     - +0.300
     - +0.179
   * - ``fe_data[*]``
     - +37.563
     - +35.757
     - +35.674
     - +37.624
     - +0.233
     - +0.653
     - +0.634
     - +0.186
   * - ``fe_tile_start``
     - +37.882
     - +36.304
     - +37.325
     - +37.675
     - +0.270
     - +0.681
     - +0.432
     - +0.314
   * - ``fe_valid``
     - +37.904
     - +36.799
     - +36.871
     - +37.847
     - +0.264
     - +0.558
     - +0.534
     - +0.275
   * - ``ring_clk``
     - +6.097
     - +6.097
     - +6.097
     - +6.097
     - +0.134
     - +0.134
     - +0.134
     - +0.134
   * - ``ring_in_data[*]``
     - +38.543
     - +36.818
     - +38.164
     - +36.696
     - +0.087
     - +0.586
     - +0.268
     - +0.608
   * - ``ring_in_valid``
     - +38.167
     - +36.739
     - +37.901
     - +36.060
     - +0.219
     - +0.689
     - +0.352
     - +0.871
   * - ``ring_out_data[*]``
     - +36.818
     - +38.164
     - +36.696
     - +37.981
     - +0.586
     - +0.268
     - +0.608
     - +0.444
   * - ``ring_out_valid``
     - +36.739
     - +37.901
     - +36.060
     - +37.137
     - +0.689
     - +0.352
     - +0.871
     - +0.747
   * - ``ring_rst_n``
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
   * - ``rst_n``
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
   * - ``scan_en``
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
   * - ``scan_in[*]``
     - +25.437
     - +15.737
     - +16.660
     - +15.586
     - +0.396
     - +20.713
     - +20.590
     - +20.662
   * - ``scan_out[*]``
     - +15.737
     - +16.660
     - +15.586
     - +17.164
     - +20.713
     - +20.590
     - +20.662
     - +20.176
   * - ``test_mode``
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
   * - ``vr_data[*]``
     - +37.963
     - +37.665
     - +37.592
     - +38.324
     - +0.198
     - +0.412
     - +0.435
     - +0.170
   * - ``vr_valid``
     - +38.316
     - +37.932
     - +37.619
     - +37.896
     - +0.128
     - +0.319
     - +0.353
     - +0.355

Not run in this change: a ``make signoff`` from a fresh clone, ``signoff run --release``, and ``.ci/run`` before
landing.
