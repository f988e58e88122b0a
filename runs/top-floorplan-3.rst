Compact top, first floorplan (top-floorplan-3, top-route-19 to top-route-21)
============================================================================

The compact top narrows the spine from 1,000 to 540 um and stands the four output buffer banks in one column down its
middle, two beside each pair of stream ports (Lynchet-BAQ specification, Top die). The die is 3,557.28 x 3,451.14 um,
12.28 mm2, against 4,017.12 x 3,451.14 um in release 1.0. Every run here used the lane views of lane-route-14 and the
top's synthesis of commit d858515, which release 1.0 also has.

.. image:: top_floorplan_3.png
   :width: 360
   :alt: Cell density of top-floorplan-3 after repair on global routes, banks in blue

Placement and global route
--------------------------

top-floorplan-3 ran from the floorplan to repair on global routes at four threads (commit 34d8565). Global routing
had no overflow and 1,696,111 um of wire (top-floorplan-2, the 1.0 spine: 1,687,536 um):

.. code-block:: text

   Metal2          281293         47210           16.78%             0 /  0 /  0
   Metal3          490427         72270           14.74%             0 /  0 /  0
   Metal4          695021         49372            7.10%             0 /  0 /  0
   Total          2443274        187961            7.69%             0 /  0 /  0

The worst setup path after repair on global routes lay inside the budget distributor's division (-0.137 ns, as in
release 1.0), not on a wire that the floorplan sets. top-route-19 repeated it at eight threads as the first stage of
a full build and gave the same figures to the last digit.

Clock port wire
---------------

In top-route-19 the antenna stage moved setup from -0.137 to -0.452 ns and hold from +0.096 to -0.262 ns. The
placement had not changed. The tree's root, ``clkbuf_0_clk``, stood at the middle of its sinks, (1511, 1633), about
1,630 um from the ``clk`` pin at the spine's foot, and the port alone drove that wire. The wire took four diodes and a
new route, and its load went from 0.243 to 0.362 pF. One branch of ``clk`` arrived 0.6 ns later and the other, which
leaves the same port net close to the pin, did not:

.. code-block:: text

   5_2_repair   0.318    0.318 ^ clk (in)            (to the root)
   5_3_antenna  0.921    0.921 ^ clk (in)            (to the root)

Release 1.0's top has the same long port net (root at 1,622 um from the pin) and did not need diodes on it. The top's
clock script now puts a buf_16 10 um inside each clock pin that drives the whole port net (commit 404335f,
top-route-20). With it the antenna stage left the figures as repair had them (-0.124 ns, hold +0.093 ns).

Front-end inputs and the long clock leaf
----------------------------------------

top-route-20 routed with no violation, but on extracted wires the ECO started at -0.384 ns of setup (TNS -7.5 ns) on
the front-end inputs, and hold was met there with 0.83 ns to spare at the fast corner:

.. code-block:: text

   fe3_data[9] -> u_input_stage/port_data_q[57]   slow, setup   -0.384 ns (five dlygate4sd3 cells, 3.47 ns)
                                                   fast, hold    +0.827 ns

One level of the register tree, at (1511, 1603), drove five leaf buffers at the west end of the band, 3 mm away over
lane 0, through 0.6 pF. The tree builder places no buffers over the lanes. Placement estimates read that wire short,
so hold repair at the clock tree (hold -0.576 ns there) buried the input paths under delay cells, which the extracted
wires then showed to be too many. The routed ECO sizes only, so it can't take them out. The ECO then stopped in its
incremental detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_buffer3/u_sram.u_sram/A_DIN[28] does not have access point

That pin's net had lost its wires to the ECO, and its neighbours' wires were kept. The full detailed route had reached
the same pin without a violation.

top-route-21 (commit 7aa5530) runs ``repair_clock_nets -max_wire_length 600`` after the tree (32 buffers on 18 nets). The clock tree
stage then had hold +0.067 ns instead of -0.576 ns, and global route -0.694 ns instead of -1.392 ns, before repair.
It routed with no violation, and on extracted wires the ECO started at -0.044 ns of setup and -0.098 ns of hold,
against -0.384 and -0.064 ns in top-route-20. The ECO then stopped again on DRT-1231, at bank 3's ``A_DIN[31]``.

Routed ECO and read capture registers (top-route-22)
----------------------------------------------------

The routed ECO of top-route-21 was run again by hand on a copy of its routed database, with every net on a bank whose
pins had lost a wire routed again (725 nets in place of 176, the pin fields of banks 0, 2 and 3). It routed with no
violation and ended at +0.029 ns of setup and +0.097 ns of hold, but with seven slew misses and one capacitance miss:

.. code-block:: text

   u_buffer2/u_sram.u_sram/A_DIN[9]        0.60    1.17   -0.58 (VIOLATED)
   u_lane1/scan_in[0]                      0.25    0.58   -0.33 (VIOLATED)
   u_buffer1/u_sram.u_sram/A_DOUT[6]       0.06    0.07   -0.00 (VIOLATED)

The ECO's ``repair_design`` had put ``sg13g2_buf_1`` repeaters on wires of 300 to 560 um, which it could not see
(EST-0027). ``A_DOUT[6]`` of bank 1 drove its capture register behind the bank, at (1648, 132) against a pin at
(1649, 266). Three changes followed, all for the top alone (commits 6a7bece and f91a3b4):

- The routed ECO bars ``sg13g2_buf_1`` and ``sg13g2_buf_2`` from ``repair_design`` (``eco_dont_use``) and routes a
  bank's whole pin field again once one of its nets loses its wires (``eco_reroute_bank_pins``). The lane sets
  neither, so its ECO runs as before: rerun on lane-route-14's routed database (lane-route-15), it gave the same
  netlist, DEF, LEF and three Liberty views (``cmp``), and its sign-off passed (``SIGNOFF PASS baq_lane: 30 passed``).
- The registers on each bank's read data move in front of their pins before the first legalisation. A placement
  region for them, as in the lane, made global placement diverge (GPL-0305).

top-route-22 (commit f91a3b4) was built by make from the floorplan through detailed routing (no violation; 122 read
capture registers moved). Its ECO ended at -0.244 ns of setup on the distributor's division path, and make stopped
the stage on a warning from the ECO's single-size driver search, which had looked for other sizes of a lane (fixed
in 88b23f3). With only ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred, ``repair_design`` had taken a
``dlygate4sd3_1`` as its fanout buffer on that path:

.. code-block:: text

   8    0.296    1.868    1.877   11.131 ^ fanout9174/X (sg13g2_dlygate4sd3_1)

Flat timing of top-route-22 with lane-route-15 gave the same path at -0.233 ns at the slow corner; hold met with
+0.030 ns at the fast corner.

top-route-23 bars the delay cells as well and lifts the bar after ``repair_design`` (commit d62cd7c). Its ECO was run
by hand with that commit's scripts on top-route-22's routed database, followed by the final stage and the GDS, since
make would first have rerun the lane's ECO for the changed script:

.. code-block:: text

   5_5_ECO: setup WNS 0.129 ns, TNS 0.000 ns (slow), hold WNS 0.092 ns (fast) eco applied antenna_nets 0
   max_slew_violations 0
   max_cap_violations 0

.. list-table::
   :header-rows: 1

   * - run
     - global route (ns)
     - routed, extracted, ECO start (ns)
     - after the ECO (ns)
   * - top-route-19
     - -0.137 / +0.096, no overflow
     - not reached
     - not reached
   * - top-route-20
     - -0.128 / +0.093
     - -0.384 / -0.064
     - stopped (DRT-1231)
   * - top-route-21
     - -0.129 / +0.098
     - -0.044 / -0.098
     - stopped (DRT-1231); by hand +0.029 / +0.097 with 7 slew misses
   * - top-route-22
     - -0.336 / -0.013
     - -0.055 / -0.083
     - -0.244 / +0.087
   * - top-route-23
     - as top-route-22
     - as top-route-22
     - +0.129 / +0.092, no electrical miss

Figures are setup WNS at the slow corner and hold WNS at the fast corner. Before the ECO, and at global route, they
rest on estimated wires.

Checks of top-route-23
----------------------

``signoff run signoff/baq_top.toml`` on top-route-23, with lane-route-15's sign-off beside it (``SIGNOFF PASS
baq_lane: 30 passed``), ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1467 s
   PASS  lvs          11 of 11 items passed, 487 s
   PASS  slack        36 of 36 items passed, 37 s
   FAIL  clocks       15 of 16 items passed, 80 s
         port_skew/func/slow_1p08V_125C/clk: 0.63158 ns (at most 0.5), u_downlink/dl_valid$_DFF_PN0_/CLK at 4.746,
         mean 5.377; 3 of 110 port registers over
   FAIL  record       14 of 18 items passed, 0 s
   SIGNOFF FAIL baq_top (not signed off): 29 passed; failed: clocks, record; not applicable: frozen, rebuilt, faults

Setup +0.129 ns and hold +0.092 ns over both modes and all three corners, IR drop 0.178% with ideal supply pins,
414.8 mW at the typical corner (the lanes and banks from their views, an estimate). The record check failed on the
die and core area and the wire length, which the floorplan moved (12,276,671 um2 of die against 13,863,644), and on
300 excepted endpoints against 296. The downlink's port registers, at the east end of the channel, are clocked
0.63 ns before the top's mean arrival, over the 0.5 ns that ports with macros allow. Both stand in the pending list.
The clock tree was not changed for it in this run.

Flat timing of top-route-23 with lane-route-15 (flat-13) met setup and hold in both modes at both corners:

.. code-block:: text

   FLAT func slow max worst_slack 0.01720756918993352 total_negative_slack 0.0
   FLAT func fast min worst_slack 0.029878322883728894 total_negative_slack 0.0
   FLAT shift slow max worst_slack 5.8190542920168635 total_negative_slack 0.0
   FLAT shift fast min worst_slack 0.029878322883728894 total_negative_slack 0.0

The worst mission setup path is again the top's ``scan_out[2]`` from its lockup latch, now +0.017 ns against
+0.001 ns in release 1.0. The latch's clock comes through the clone of the input stage's lane 3 clock gate at 5.97
ns, and the port's 2.15 ns budget counts from a lane 1 register at 5.34 ns, the flat mean. The half-cycle path leaves
3.571 - 2.15 - 0.2 - 0.63 - 0.57 ns (latch and output buffer). Taking the latch's clock from the ungated tree at the
top's own mean would give it about 0.6 ns more; that was not built.

The scan shift passed through all four chains of the top with its lanes (11,618, 11,618, 11,622 and 1,182 flops).
The strict antenna screen printed ``ANTENNA STRICT PASS: 8 markers, 0 failing`` with 39 rules run on the top's GDS,
where release 1.0's top gave 50 markers and 81 rules; the difference was not traced. Fed only at the strap ends, the
top dropped 0.681% (release 1.0: 0.676%), so the shorter straps did not lower it as planned; each of the four lanes fed
only at the top's vias dropped 0.132% at most (release 1.0: 0.132%). The four-state run does not
depend on the layout and was not repeated.

Lane port slack
---------------

The worst slack of any path through each lane port in mission mode, setup at the slow corner and hold at the fast
corner, from the output of ``scripts/port_table.py`` on each flat run. The compact top (flat-13, top-route-23 with
lane-route-15):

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
     - +4.054
     - +4.422
     - +4.717
     - +4.927
     - +0.679
     - +0.608
     - +0.447
     - +0.436
   * - ``bg_valid``
     - +4.351
     - +4.848
     - +4.142
     - +4.950
     - +0.420
     - +0.218
     - +0.470
     - +0.209
   * - ``bg_words[*]``
     - +4.078
     - +4.411
     - +4.652
     - +4.778
     - +0.669
     - +0.571
     - +0.405
     - +0.431
   * - ``clk``
     - +0.180
     - +0.180
     - +0.045
     - +0.180
     - +0.054
     - +0.054
     - +0.054
     - +0.054
   * - ``cs_credit``
     - +4.033
     - +4.897
     - +4.657
     - +4.918
     - +0.550
     - +0.213
     - +0.284
     - +0.207
   * - ``cs_data[*]``
     - +5.090
     - +5.378
     - +5.030
     - +5.160
     - +0.151
     - +0.229
     - +0.288
     - +0.264
   * - ``cs_last``
     - +5.102
     - +5.257
     - +4.905
     - +5.840
     - +0.275
     - +0.370
     - +0.450
     - +0.146
   * - ``cs_valid``
     - +4.771
     - +4.923
     - +4.282
     - +4.890
     - +0.269
     - +0.261
     - +0.479
     - +0.257
   * - ``fe_data[*]``
     - +4.040
     - +2.184
     - +3.024
     - +4.474
     - +0.304
     - +0.579
     - +0.462
     - +0.218
   * - ``fe_tile_start``
     - +3.788
     - +3.706
     - +4.651
     - +4.545
     - +0.656
     - +0.500
     - +0.213
     - +0.323
   * - ``fe_valid``
     - +4.271
     - +4.342
     - +4.592
     - +4.893
     - +0.473
     - +0.281
     - +0.200
     - +0.174
   * - ``ring_clk``
     - +4.995
     - +4.995
     - +4.995
     - +4.995
     - +0.126
     - +0.126
     - +0.126
     - +0.126
   * - ``ring_in_data[*]``
     - +37.832
     - +36.345
     - +37.541
     - +36.624
     - +0.307
     - +0.687
     - +0.410
     - +0.534
   * - ``ring_in_valid``
     - +37.407
     - +36.190
     - +37.517
     - +36.257
     - +0.536
     - +0.902
     - +0.553
     - +0.831
   * - ``ring_out_data[*]``
     - +36.345
     - +37.541
     - +36.624
     - +38.078
     - +0.687
     - +0.410
     - +0.534
     - +0.226
   * - ``ring_out_valid``
     - +36.190
     - +37.517
     - +36.257
     - +37.942
     - +0.902
     - +0.553
     - +0.831
     - +0.419
   * - ``ring_rst_n``
     - +4.431
     - +6.071
     - +5.872
     - +4.427
     - no path
     - no path
     - no path
     - no path
   * - ``rst_n``
     - +5.264
     - +6.078
     - +5.870
     - +5.296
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
     - +2.193
     - +0.580
     - +0.527
     - +0.045
     - +0.354
     - +4.063
     - +4.130
     - +4.285
   * - ``scan_out[*]``
     - +0.580
     - +0.527
     - +0.045
     - +2.215
     - +4.063
     - +4.130
     - +4.285
     - +3.543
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
     - +4.804
     - +5.269
     - +4.954
     - +4.875
     - +0.237
     - +0.152
     - +0.137
     - +0.248
   * - ``vr_valid``
     - +5.267
     - +4.290
     - +4.239
     - +5.011
     - +0.155
     - +0.277
     - +0.434
     - +0.203

Release 1.0 (flat-11, top-route-18 with lane-route-14, the same figures as flat-9):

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
     - +4.863
     - +4.866
     - +4.651
     - +4.879
     - +0.466
     - +0.446
     - +0.527
     - +0.458
   * - ``bg_valid``
     - +4.417
     - +4.937
     - +4.425
     - +4.867
     - +0.469
     - +0.280
     - +0.394
     - +0.305
   * - ``bg_words[*]``
     - +4.939
     - +4.898
     - +4.333
     - +4.679
     - +0.418
     - +0.396
     - +0.524
     - +0.449
   * - ``clk``
     - +0.180
     - +0.180
     - +0.041
     - +0.180
     - +0.054
     - +0.054
     - +0.054
     - +0.054
   * - ``cs_credit``
     - +4.797
     - +4.948
     - +4.900
     - +4.712
     - +0.345
     - +0.275
     - +0.286
     - +0.357
   * - ``cs_data[*]``
     - +4.887
     - +5.038
     - +4.872
     - +5.052
     - +0.293
     - +0.323
     - +0.136
     - +0.078
   * - ``cs_last``
     - +5.017
     - +4.859
     - +5.081
     - +5.896
     - +0.413
     - +0.498
     - +0.453
     - +0.072
   * - ``cs_valid``
     - +4.487
     - +4.606
     - +4.346
     - +4.365
     - +0.485
     - +0.415
     - +0.480
     - +0.307
   * - ``fe_data[*]``
     - +4.280
     - +2.064
     - +3.843
     - +4.164
     - +0.348
     - +0.891
     - +0.436
     - +0.338
   * - ``fe_tile_start``
     - +4.553
     - +4.292
     - +4.416
     - +3.542
     - +0.401
     - +0.470
     - +0.405
     - +0.638
   * - ``fe_valid``
     - +5.061
     - +4.696
     - +4.775
     - +5.097
     - +0.212
     - +0.307
     - +0.250
     - +0.198
   * - ``ring_clk``
     - +4.995
     - +4.995
     - +4.995
     - +4.995
     - +0.126
     - +0.126
     - +0.126
     - +0.126
   * - ``ring_in_data[*]``
     - +37.669
     - +36.565
     - +37.662
     - +36.259
     - +0.264
     - +0.627
     - +0.458
     - +0.677
   * - ``ring_in_valid``
     - +37.303
     - +36.481
     - +37.495
     - +36.615
     - +0.528
     - +0.805
     - +0.573
     - +0.782
   * - ``ring_out_data[*]``
     - +36.565
     - +37.662
     - +36.259
     - +38.156
     - +0.627
     - +0.458
     - +0.677
     - +0.145
   * - ``ring_out_valid``
     - +36.481
     - +37.495
     - +36.615
     - +37.931
     - +0.805
     - +0.573
     - +0.782
     - +0.369
   * - ``ring_rst_n``
     - +5.482
     - +5.875
     - +6.112
     - +5.300
     - no path
     - no path
     - no path
     - no path
   * - ``rst_n``
     - +5.635
     - +6.045
     - +6.312
     - +5.530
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
     - +2.273
     - +0.527
     - +0.277
     - +0.041
     - +0.454
     - +4.239
     - +4.195
     - +4.264
   * - ``scan_out[*]``
     - +0.527
     - +0.277
     - +0.041
     - +2.044
     - +4.239
     - +4.195
     - +4.264
     - +3.492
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
     - +5.143
     - +5.292
     - +5.165
     - +5.019
     - +0.211
     - +0.111
     - +0.158
     - +0.304
   * - ``vr_valid``
     - +4.687
     - +4.019
     - +4.615
     - +4.530
     - +0.366
     - +0.448
     - +0.444
     - +0.442
