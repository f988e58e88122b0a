Flat timing of both levels (flat-4)
===================================

flat-4 timed top-route-8 with its four lanes of lane-route-8 flat, in OpenSTA, as ``make flat`` does it
(scripts/flat_timing.tcl, at commit 4241ad7): each level's final netlist, each level's extraction at the corner (the
lane's for every instance), the top's SDC of the mode with the port budgets counted from the tree, and the lane's
handshake and reset crossings applied in every instance. Each mode ran at the slow and the fast corner, setup and
hold at each.

.. code-block:: text

   FLAT func slow max worst_slack 0.059534601156252906 total_negative_slack 0.0
   FLAT func slow min worst_slack 0.12596191113352775 total_negative_slack 0.0
   FLAT func fast max worst_slack 0.7597576116615166 total_negative_slack 0.0
   FLAT func fast min worst_slack 0.015371149232963543 total_negative_slack 0.0
   FLAT shift slow max worst_slack 5.80622721891678 total_negative_slack 0.0
   FLAT shift slow min worst_slack 0.12596191113352775 total_negative_slack 0.0
   FLAT shift fast max worst_slack 6.64738150006456 total_negative_slack 0.0
   FLAT shift fast min worst_slack 0.015366153229211433 total_negative_slack 0.0

Every path meets setup and hold in both modes at both corners. The worst setup path in mission mode ends on the
top's scan lockup latches of chains 0 and 2 (+0.06 ns; the level-sensitive latch's check was not read in the top
alone), then the budget distributor's division (+0.19 ns) and the lanes' subband accumulators (+0.20 ns, as in the
lane alone). The worst hold is inside each lane, from the subband sum registers to the accumulators (+0.015 ns,
+0.017 ns in the lane alone). The top's fe3_data inputs, 0.028 ns short of hold in flat-2, now meet it, since the
top's hold repair aims 0.10 ns past zero.

Port slack
----------

The worst slack of any path through each lane port, over its bits, in mission mode: setup at the slow corner and
hold at the fast corner, before any rebudget of the ports. The table is the output of
``scripts/port_table.py build/flat/ports_func_slow.tsv build/flat/ports_func_fast.tsv`` on this run. The clock rows
carry the worst path that the clock times, and "no path" is a pin under case analysis, or hold from a reset, which
has none.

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
     - +4.693
     - +4.392
     - +4.582
     - +4.676
     - +0.505
     - +0.595
     - +0.531
     - +0.524
   * - ``bg_valid``
     - +4.118
     - +3.769
     - +4.402
     - +4.386
     - +0.593
     - +0.606
     - +0.431
     - +0.430
   * - ``bg_words[*]``
     - +4.571
     - +4.502
     - +4.727
     - +4.851
     - +0.422
     - +0.524
     - +0.455
     - +0.453
   * - ``clk``
     - +0.202
     - +0.202
     - +0.202
     - +0.202
     - +0.021
     - +0.016
     - +0.015
     - +0.023
   * - ``cs_credit``
     - +4.305
     - +4.408
     - +4.493
     - +4.645
     - +0.534
     - +0.477
     - +0.431
     - +0.387
   * - ``cs_data[*]``
     - +5.192
     - +5.053
     - +5.220
     - +5.156
     - +0.121
     - +0.150
     - +0.132
     - +0.140
   * - ``cs_last``
     - +5.786
     - +5.737
     - +5.765
     - +5.624
     - +0.190
     - +0.177
     - +0.202
     - +0.229
   * - ``cs_valid``
     - +5.004
     - +4.827
     - +4.637
     - +5.042
     - +0.303
     - +0.359
     - +0.438
     - +0.184
   * - ``fe_data[*]``
     - +4.157
     - +2.465
     - +4.510
     - +4.936
     - +0.534
     - +0.615
     - +0.458
     - +0.317
   * - ``fe_tile_start``
     - +4.024
     - +3.962
     - +3.908
     - +3.927
     - +0.605
     - +0.585
     - +0.588
     - +0.566
   * - ``fe_valid``
     - +3.858
     - +3.950
     - +4.065
     - +4.175
     - +0.685
     - +0.574
     - +0.516
     - +0.528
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
     - +36.598
     - +36.151
     - +37.046
     - +35.656
     - +0.337
     - +0.590
     - +0.437
     - +0.689
   * - ``ring_in_valid``
     - +37.502
     - +36.388
     - +37.151
     - +36.666
     - +0.475
     - +0.735
     - +0.566
     - +0.715
   * - ``ring_out_data[*]``
     - +36.151
     - +37.046
     - +35.656
     - +37.964
     - +0.590
     - +0.437
     - +0.689
     - +0.190
   * - ``ring_out_valid``
     - +36.388
     - +37.151
     - +36.666
     - +37.674
     - +0.735
     - +0.566
     - +0.715
     - +0.466
   * - ``ring_rst_n``
     - +4.919
     - +5.352
     - +5.602
     - +4.701
     - no path
     - no path
     - no path
     - no path
   * - ``rst_n``
     - +5.250
     - +5.771
     - +5.987
     - +5.248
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
     - +2.635
     - +0.694
     - +0.757
     - +0.219
     - +0.433
     - +4.114
     - +4.191
     - +4.304
   * - ``scan_out[*]``
     - +0.694
     - +0.757
     - +0.219
     - +1.870
     - +4.114
     - +4.191
     - +4.304
     - +3.679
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
     - +4.999
     - +5.562
     - +5.102
     - +4.412
     - +0.198
     - +0.192
     - +0.136
     - +0.393
   * - ``vr_valid``
     - +4.644
     - +4.721
     - +4.980
     - +4.671
     - +0.387
     - +0.201
     - +0.244
     - +0.257
