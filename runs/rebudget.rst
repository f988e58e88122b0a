Lane port rebudget from flat timing (lane-route-11, lane-route-12, top-route-16, flat-9)
=======================================================================================

The lane's port budgets were first set from estimates: 4.4 ns outside the lane on every ``clk`` port and 16 ns on
the ring, for an assumed 1.84 ns on the top's side and 1.4 ns on the lane's. They were rebudgeted once, from flat-8
(top-route-15 with lane-route-10, flat timing with extracted parasitics) and from the lane alone on lane-route-10.

Derivation
----------

For each lane port, the flat run gives the slack of the worst path through it, over the four instances
(``build/flat/ports_func_slow.tsv``), and ``scripts/lane_ports.tcl`` gives the slack of the lane alone against its
own budget. The lane's need is what its budget leaves it less its own slack, and the top's need is the rest of the
flat path. Each group's new budget lies halfway between the worst need of the top and the worst need of the lane,
so each side keeps half of the spare (6.942 ns after the setup uncertainty, 39.8 ns on the ring).

.. list-table::
   :header-rows: 1

   * - ports
     - top needs (ns)
     - lane needs (ns)
     - spare (ns)
     - budget before (ns)
     - budget after (ns)
   * - ``fe_data``, ``fe_valid``, ``fe_tile_start``
     - 2.71 (``fe_data``)
     - 1.68 (``fe_tile_start``)
     - 2.56
     - 4.4
     - 4.0
   * - ``bg_words``, ``bg_skip``, ``bg_valid``, ``cs_credit``
     - 2.08 (``bg_words``)
     - 1.58 (``bg_valid``)
     - 3.28
     - 4.4
     - 3.7
   * - ``cs_data``, ``cs_valid``, ``cs_last``, ``vr_data``, ``vr_valid``
     - 1.72 (``cs_valid``)
     - 0.97 (``vr_data``)
     - 4.25
     - 4.4
     - 3.8
   * - ``ring_in_*``, ``ring_out_*``
     - 2.93
     - 1.21
     - 35.7
     - 16
     - 20

The top needs up to 0.87 ns more than the first estimate on the sample ports, which cross the die from the west
edge, and the lane needs up to 0.28 ns more than estimated. Hold keeps a budget of 0 ns, since the worst hold
through a lane port in flat-8 was +0.10 ns at the fast corner (``cs_data``). The scan and test ports keep 30% of
their clock. The new budgets are in constraints/baq_lane.func.sdc and signoff/baq_lane.toml from commit 773730a.

The lane rebuilt (lane-route-11)
--------------------------------

A fresh clone at commit 773730a was built with ``make signoff THREADS=8``. The lane's synthesized netlist was the
same as before, and every stage from the floorplan on ran again, since each reads the lane's SDC. The new budgets
changed the placement, and with it the worst path:

.. list-table::
   :header-rows: 1

   * - stage
     - lane-route-10, setup WNS / TNS (ns)
     - hold (ns)
     - lane-route-11, setup WNS / TNS (ns)
     - hold (ns)
   * - placement repair
     - +0.187 / 0
     - +0.025
     - -0.110 / -1.03
     - +0.067
   * - clock tree
     - -0.133 / -0.22
     - +0.035
     - -0.476 / -29.5
     - +0.048
   * - repair on global routes
     - -0.238 / -5.37
     - +0.050
     - -0.416 / -20.1
     - +0.051
   * - detailed route
     - +0.090 / 0
     - +0.034
     - -0.146 / -1.54
     - +0.041
   * - extracted, ECO start
     - +0.201 / 0
     - +0.017
     - -0.052 / -0.07
     - +0.027
   * - after the ECO
     - +0.201 / 0
     - +0.054
     - -0.048 / -0.06
     - +0.054

Every failing path on lane-route-11 ran from ``u_tile_control/latest_pair`` to ``u_subband_stats/planes``. On it, an
``sg13g2_xnor2_1`` in the tile control drove a 52 fF wire with a 0.69 ns edge:

.. code-block:: text

     1    0.052    0.686    0.573    3.369 ^ u_tile_control/_0778_/Y (sg13g2_xnor2_1)
     2    0.048    0.083    0.346    3.715 ^ u_tile_control/place17364/X (sg13g2_buf_8)
   ...
                                    -0.048   slack (VIOLATED)

The kit has one size of xnor2, and the routed ECO repairs setup by sizing alone, so it resized four other cells and ended at
-0.048 ns. The make was stopped during the top's routing, since the top was being built on a lane that failed.

The fix (lane-route-12)
-----------------------

Commit 1a3ec2d lets the routed ECO put an ``sg13g2_buf_4`` beside a single-size driver whose edge is over 0.4 ns on a
path still short of setup after sizing. The ECO stage was run again on lane-route-11's routed database, with the
same inputs otherwise, and buffered that one driver (``ECO: 1 single-size drivers buffered:
u_tile_control/_0778_/Y``). It ended at +0.180 ns of setup and +0.054 ns of hold. The change reruns the ECO of both
levels, and touches only a level with setup misses left after sizing.

.. code-block:: text

   5_5_ECO_START: setup WNS -0.052 ns, TNS -0.071 ns (slow), hold WNS 0.027 ns (fast)
   5_5_ECO: setup WNS 0.180 ns, TNS 0.000 ns (slow), hold WNS 0.054 ns (fast) eco applied antenna_nets 0

The top rebuilt (top-route-16)
------------------------------

The top was rebuilt from its floorplan on lane-route-12's views, with the ECO of commit 1a3ec2d, which buffered no
driver there. After routing its hold at the fast corner was -0.129 ns on the extracted wires, and the ECO's hold
repair and six delay cells took it to +0.059 ns. Setup stayed at +0.129 ns.

``signoff run -j 8 signoff/baq_top.toml`` on top-route-16 at commit f1ff510, after the top's cell area was recorded
again (commit 13ef6ba), gave SIGNOFF PASS baq_top with 31 checks passed, its levels check reading lane-route-12's
PASS: setup +0.129 ns and hold +0.059 ns over both modes and all three corners, static IR drop 0.145% with the supply
pins held ideal, and 414.8 mW at the typical corner (391.8 mW of it from the lanes' and the banks' views, an
estimate). Its DRC took 79 minutes, nearly the whole of the run.

Flat timing after the rebudget (flat-9)
---------------------------------------

flat-9 timed top-route-16 with lane-route-12 flat, as ``make flat`` does, at commit 1a3ec2d:

.. code-block:: text

   FLAT func slow max worst_slack 0.0012025936142856398 total_negative_slack 0.0
   FLAT func slow min worst_slack 0.16585555620565284 total_negative_slack 0.0
   FLAT func fast max worst_slack 0.7381913067536312 total_negative_slack 0.0
   FLAT func fast min worst_slack 0.054325323555080775 total_negative_slack 0.0
   FLAT shift slow max worst_slack 5.539320270374842 total_negative_slack 0.0
   FLAT shift slow min worst_slack 0.16585555620565284 total_negative_slack 0.0
   FLAT shift fast max worst_slack 6.644048166361152 total_negative_slack 0.0
   FLAT shift fast min worst_slack 0.05431422132452053 total_negative_slack 0.0

Every path meets setup and hold in both modes at both corners. The worst mission setup paths end on the top's
``scan_out[2]`` and ``scan_out[1]`` (+0.001 and +0.02 ns), from the lockup latches of chains 2 and 1, whose functional
budget is 30% of the period. Flat, that budget counts from the mean clock arrival over the registers of both levels,
here a lane register 3.87 ns after ``clk``. The scan link of chain 1 from lane 2 into lane 3 follows at +0.04 ns, and
the worst path inside a lane at +0.18 ns (range lifting, in all four lanes). The worst hold is +0.054 ns at the
fast corner.

Against its own budgets, lane-route-12 alone (``scripts/lane_ports.tcl``) has at least +0.92 ns of setup at every
``clk`` port (``fe_data``) and +0.05 ns of hold (``ring_in_data``), where lane-route-10 had +0.87 and +0.07 ns
against the old budgets.

Port slack, before and after
----------------------------

The worst slack of any path through each lane port, over its bits, in mission mode: setup at the slow corner and
hold at the fast corner. Each table is the output of ``scripts/port_table.py build/flat/ports_func_slow.tsv
build/flat/ports_func_fast.tsv`` on its run. "no path" is a pin under case analysis, or hold from a reset, which has
none.

Before the rebudget (flat-8, top-route-15 with lane-route-10):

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
     - +4.649
     - +5.060
     - +4.413
     - +4.322
     - +0.527
     - +0.357
     - +0.602
     - +0.593
   * - ``bg_valid``
     - +4.892
     - +4.745
     - +4.069
     - +4.519
     - +0.290
     - +0.332
     - +0.538
     - +0.426
   * - ``bg_words[*]``
     - +4.893
     - +5.260
     - +4.439
     - +3.517
     - +0.413
     - +0.253
     - +0.531
     - +0.529
   * - ``clk``
     - +0.202
     - +0.167
     - +0.202
     - +0.202
     - +0.055
     - +0.055
     - +0.055
     - +0.055
   * - ``cs_credit``
     - +4.967
     - +4.952
     - +4.761
     - +4.674
     - +0.285
     - +0.274
     - +0.343
     - +0.369
   * - ``cs_data[*]``
     - +4.847
     - +5.340
     - +4.883
     - +4.867
     - +0.173
     - +0.241
     - +0.171
     - +0.100
   * - ``cs_last``
     - +5.611
     - +5.407
     - +5.103
     - +5.715
     - +0.221
     - +0.342
     - +0.451
     - +0.170
   * - ``cs_valid``
     - +4.580
     - +4.468
     - +4.372
     - +4.464
     - +0.229
     - +0.552
     - +0.465
     - +0.405
   * - ``fe_data[*]``
     - +4.482
     - +2.681
     - +4.232
     - +4.600
     - +0.466
     - +0.678
     - +0.555
     - +0.423
   * - ``fe_tile_start``
     - +4.497
     - +4.184
     - +3.807
     - +4.065
     - +0.433
     - +0.486
     - +0.613
     - +0.503
   * - ``fe_valid``
     - +4.485
     - +4.242
     - +4.084
     - +4.456
     - +0.435
     - +0.469
     - +0.532
     - +0.423
   * - ``ring_clk``
     - +4.932
     - +4.932
     - +4.932
     - +4.932
     - +0.126
     - +0.126
     - +0.126
     - +0.126
   * - ``ring_in_data[*]``
     - +37.047
     - +35.779
     - +37.162
     - +35.903
     - +0.292
     - +0.622
     - +0.462
     - +0.629
   * - ``ring_in_valid``
     - +37.284
     - +36.555
     - +37.205
     - +36.316
     - +0.465
     - +0.724
     - +0.585
     - +0.796
   * - ``ring_out_data[*]``
     - +35.779
     - +37.162
     - +35.903
     - +37.806
     - +0.622
     - +0.462
     - +0.629
     - +0.172
   * - ``ring_out_valid``
     - +36.555
     - +37.205
     - +36.316
     - +37.456
     - +0.724
     - +0.585
     - +0.796
     - +0.526
   * - ``ring_rst_n``
     - +4.555
     - +6.012
     - +5.971
     - +4.105
     - no path
     - no path
     - no path
     - no path
   * - ``rst_n``
     - +5.678
     - +6.053
     - +6.119
     - +5.576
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
     - +2.392
     - +0.631
     - +0.167
     - +0.505
     - +0.481
     - +4.167
     - +4.328
     - +4.224
   * - ``scan_out[*]``
     - +0.631
     - +0.167
     - +0.505
     - +2.159
     - +4.167
     - +4.328
     - +4.224
     - +3.642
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
     - +5.092
     - +5.331
     - +5.096
     - +4.559
     - +0.187
     - +0.294
     - +0.156
     - +0.319
   * - ``vr_valid``
     - +4.571
     - +4.732
     - +4.806
     - +4.474
     - +0.374
     - +0.489
     - +0.348
     - +0.446

After the rebudget (flat-9, top-route-16 with lane-route-12):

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
