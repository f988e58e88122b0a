Flat timing of both levels (flat-5)
===================================

flat-5 timed top-route-10 with its four lanes of lane-route-8 flat, in OpenSTA, as ``make flat`` does it
(scripts/flat_timing.tcl, at commit 1345b2c): each level's final netlist, each level's extraction at the corner (the
lane's for every instance), the top's SDC of the mode with the port budgets counted from the tree, and the lane's
handshake and reset crossings applied in every instance. Each mode ran at the slow and the fast corner, setup and
hold at each.

.. code-block:: text

   FLAT func slow max worst_slack 0.07276845998406385 total_negative_slack 0.0
   FLAT func slow min worst_slack 0.15059065531915083 total_negative_slack 0.0
   FLAT func fast max worst_slack 0.767373741825844 total_negative_slack 0.0
   FLAT func fast min worst_slack 0.01537103821065794 total_negative_slack 0.0
   FLAT shift slow max worst_slack 5.806228107095224 total_negative_slack 0.0
   FLAT shift slow min worst_slack 0.15070123353553086 total_negative_slack 0.0
   FLAT shift fast max worst_slack 6.647380611886114 total_negative_slack 0.0
   FLAT shift fast min worst_slack 0.015366042206905831 total_negative_slack 0.0

Every path meets setup and hold in both modes at both corners. The worst setup paths in mission mode end on the
top's scan lockup latches of chains 0 and 2 (+0.073 ns), then the lanes' subband accumulators (+0.20 ns, as in the
lane alone). The worst hold is inside each lane, from the subband sum registers to the accumulators (+0.015 ns,
+0.017 ns in the lane alone): flat, the lane's hold is 2 ps worse than alone.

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
     - +4.697
     - +4.393
     - +4.579
     - +4.660
     - +0.503
     - +0.595
     - +0.532
     - +0.529
   * - ``bg_valid``
     - +4.049
     - +3.694
     - +4.268
     - +4.302
     - +0.599
     - +0.636
     - +0.477
     - +0.460
   * - ``bg_words[*]``
     - +4.562
     - +4.502
     - +4.725
     - +4.868
     - +0.423
     - +0.524
     - +0.456
     - +0.457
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
     - +4.317
     - +4.419
     - +4.498
     - +4.655
     - +0.527
     - +0.471
     - +0.428
     - +0.379
   * - ``cs_data[*]``
     - +5.195
     - +5.069
     - +5.238
     - +5.292
     - +0.124
     - +0.152
     - +0.131
     - +0.124
   * - ``cs_last``
     - +5.791
     - +5.736
     - +5.766
     - +5.636
     - +0.189
     - +0.177
     - +0.201
     - +0.223
   * - ``cs_valid``
     - +5.035
     - +4.826
     - +4.643
     - +5.041
     - +0.297
     - +0.363
     - +0.438
     - +0.193
   * - ``fe_data[*]``
     - +4.290
     - +2.326
     - +4.524
     - +4.767
     - +0.536
     - +0.609
     - +0.458
     - +0.382
   * - ``fe_tile_start``
     - +4.029
     - +3.964
     - +3.916
     - +3.929
     - +0.605
     - +0.574
     - +0.579
     - +0.565
   * - ``fe_valid``
     - +3.868
     - +3.717
     - +4.140
     - +4.172
     - +0.668
     - +0.632
     - +0.492
     - +0.529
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
     - +36.894
     - +36.159
     - +37.046
     - +35.742
     - +0.321
     - +0.720
     - +0.437
     - +0.635
   * - ``ring_in_valid``
     - +37.503
     - +36.406
     - +37.150
     - +36.424
     - +0.473
     - +0.722
     - +0.566
     - +0.773
   * - ``ring_out_data[*]``
     - +36.159
     - +37.046
     - +35.742
     - +37.883
     - +0.720
     - +0.437
     - +0.635
     - +0.226
   * - ``ring_out_valid``
     - +36.406
     - +37.150
     - +36.424
     - +37.509
     - +0.722
     - +0.566
     - +0.773
     - +0.505
   * - ``ring_rst_n``
     - +4.946
     - +5.353
     - +5.601
     - +4.730
     - no path
     - no path
     - no path
     - no path
   * - ``rst_n``
     - +5.248
     - +5.771
     - +5.988
     - +5.245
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
     - +2.631
     - +0.717
     - +0.757
     - +0.211
     - +0.435
     - +4.120
     - +4.192
     - +4.319
   * - ``scan_out[*]``
     - +0.717
     - +0.757
     - +0.211
     - +1.980
     - +4.120
     - +4.192
     - +4.319
     - +3.685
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
     - +5.056
     - +5.562
     - +5.130
     - +4.398
     - +0.203
     - +0.192
     - +0.135
     - +0.413
   * - ``vr_valid``
     - +4.718
     - +4.814
     - +4.983
     - +4.664
     - +0.380
     - +0.180
     - +0.248
     - +0.266
