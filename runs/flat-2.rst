Flat timing of both levels (flat-2)
===================================

flat-2 timed top-route-5 with its four lanes of lane-route-7 flat, in OpenSTA, as ``make flat`` does it
(scripts/flat_timing.tcl): each level's final netlist, each level's extraction at the corner (the lane's for every
instance), the top's SDC of the mode with the port budgets counted from the tree, and the lane's handshake and reset
crossings applied in every instance. Each mode ran at the slow and the fast corner, setup and hold at each.

.. code-block:: text

   FLAT func slow max worst_slack -0.043449689520571266 total_negative_slack -0.27395775312613835
   FLAT func slow min worst_slack 0.015753621075763953 total_negative_slack 0.0
   FLAT func fast max worst_slack 0.7786811416068413 total_negative_slack 0.0
   FLAT func fast min worst_slack -0.028454572836683192 total_negative_slack -0.057978956610151504
   FLAT shift slow max worst_slack 5.700327482494836 total_negative_slack 0.0
   FLAT shift slow min worst_slack 0.015753621075763953 total_negative_slack 0.0
   FLAT shift fast max worst_slack 6.602206968004149 total_negative_slack 0.0
   FLAT shift fast min worst_slack -0.028454572836683192 total_negative_slack -0.057978956610151504

The setup miss is the lane's own (-0.043 ns on the subband sums of squares, in each of the four lanes; see
lane-route-7). The hold miss is at the top's own input ports (``fe3_data[4]``, ``fe3_data[6]`` and
``fe3_data[11]``), up to 0.028 ns short at the fast corner. As in flat-1, the port budgets count from the mean clock
arrival of every register, the lanes' included, which falls earlier than the top's own; the top alone meets hold
there. Every path across a lane's edge meets setup and hold in both modes at both corners.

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
     - +4.887
     - +5.090
     - +4.916
     - +4.425
     - +0.456
     - +0.367
     - +0.450
     - +0.582
   * - ``bg_valid``
     - +4.499
     - +4.035
     - +4.422
     - +3.988
     - +0.480
     - +0.617
     - +0.432
     - +0.633
   * - ``bg_words[*]``
     - +4.827
     - +5.035
     - +4.679
     - +4.118
     - +0.447
     - +0.363
     - +0.447
     - +0.580
   * - ``clk``
     - -0.043
     - -0.043
     - -0.043
     - -0.043
     - +0.054
     - +0.050
     - +0.054
     - +0.050
   * - ``cs_credit``
     - +4.226
     - +4.324
     - +4.403
     - +3.633
     - +0.586
     - +0.523
     - +0.466
     - +0.759
   * - ``cs_data[*]``
     - +5.444
     - +5.139
     - +5.437
     - +4.960
     - +0.075
     - +0.079
     - +0.190
     - +0.078
   * - ``cs_last``
     - +5.874
     - +5.891
     - +5.585
     - +5.210
     - +0.131
     - +0.107
     - +0.230
     - +0.335
   * - ``cs_valid``
     - +5.127
     - +4.918
     - +4.640
     - +5.437
     - +0.250
     - +0.327
     - +0.442
     - +0.116
   * - ``fe_data[*]``
     - +4.510
     - +2.305
     - +4.657
     - +4.647
     - +0.386
     - +0.491
     - +0.381
     - +0.349
   * - ``fe_tile_start``
     - +4.336
     - +4.222
     - +4.486
     - +4.330
     - +0.451
     - +0.453
     - +0.334
     - +0.435
   * - ``fe_valid``
     - +4.548
     - +4.502
     - +4.816
     - +3.974
     - +0.399
     - +0.385
     - +0.275
     - +0.586
   * - ``ring_clk``
     - +5.865
     - +5.870
     - +5.870
     - +5.868
     - +0.124
     - +0.124
     - +0.124
     - +0.124
   * - ``ring_in_data[*]``
     - +37.073
     - +36.609
     - +37.968
     - +36.839
     - +0.217
     - +0.557
     - +0.408
     - +0.525
   * - ``ring_in_valid``
     - +38.243
     - +36.846
     - +37.806
     - +37.640
     - +0.330
     - +0.692
     - +0.465
     - +0.525
   * - ``ring_out_data[*]``
     - +36.609
     - +37.968
     - +36.839
     - +38.412
     - +0.557
     - +0.408
     - +0.525
     - +0.235
   * - ``ring_out_valid``
     - +36.846
     - +37.806
     - +37.640
     - +37.839
     - +0.692
     - +0.465
     - +0.525
     - +0.437
   * - ``ring_rst_n``
     - +5.296
     - +5.712
     - +5.934
     - +5.110
     - no path
     - no path
     - no path
     - no path
   * - ``rst_n``
     - +5.159
     - +5.637
     - +5.846
     - +5.157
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
     - +2.697
     - +0.553
     - +0.298
     - +0.184
     - +0.345
     - +4.195
     - +4.160
     - +4.323
   * - ``scan_out[*]``
     - +0.553
     - +0.298
     - +0.184
     - +2.493
     - +4.195
     - +4.160
     - +4.323
     - +3.525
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
     - +5.131
     - +5.420
     - +4.795
     - +4.932
     - +0.213
     - +0.159
     - +0.347
     - +0.118
   * - ``vr_valid``
     - +4.641
     - +5.691
     - +4.638
     - +4.980
     - +0.390
     - +0.109
     - +0.264
     - +0.174
