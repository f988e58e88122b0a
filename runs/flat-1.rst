Flat timing of both levels (flat-1)
===================================

flat-1 timed the top of top-route-2 with its four lanes flat, in OpenSTA: each level's final netlist, each level's
extraction at the corner (the lane's for every instance), the top's SDC of the mode with the port budgets counted
from the tree, and the lane's handshake and reset crossings applied in every instance. Each mode ran at the slow and
the fast corner, setup and hold at each, in about 150 s and 2.2 GB a run (scripts/flat_timing.tcl, with the
environment that ``make flat`` sets).

.. code-block:: text

   FLAT func slow max worst_slack -0.0038138382420550496 total_negative_slack -0.015246471183772002
   FLAT func slow min worst_slack 0.018701485334119965 total_negative_slack 0.0
   FLAT func fast max worst_slack 0.8651506422806913 total_negative_slack 0.0
   FLAT func fast min worst_slack -0.0033063552831462924 total_negative_slack -0.0033063552831462924
   FLAT shift slow max worst_slack 5.89226728531256 total_negative_slack 0.0
   FLAT shift slow min worst_slack 0.018701485334119965 total_negative_slack 0.0
   FLAT shift fast max worst_slack 6.669795127208802 total_negative_slack 0.0
   FLAT shift fast min worst_slack -0.0033063552831462924 total_negative_slack -0.0033063552831462924

The setup miss is the lane's own (-3.8 ps on one range lifting path, in each of the four lanes). The hold miss is at
the top's own input ports (``fe3_valid``, then ``fe3_tile_start`` and ``fe1_valid``), 3 ps short at the fast corner.
The top alone reads +0.051 ns of hold there. Flat, the port budgets count from the mean clock arrival of every
register, the lanes' included, which falls 0.07 ns earlier than the top's own, so the top's input ports lose that much
hold. Every path across a lane's edge meets setup and hold in both modes at both corners.

Port slack
----------

The worst slack of any path through each lane port, over its bits, in mission mode: setup at the slow corner and hold
at the fast corner. It is condensed from build/flat/ports_func_slow.tsv and ports_func_fast.tsv of this run and
taken before any rebudget of the ports. The clock rows carry the worst path that the clock times, and "no path" is a
pin under case analysis, or hold from a reset, which has none.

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
   * - ``fe_data[*]``
     - +4.355
     - +4.346
     - +4.483
     - +4.439
     - +0.519
     - +0.534
     - +0.446
     - +0.494
   * - ``fe_valid``
     - +4.496
     - +4.454
     - +4.505
     - +4.857
     - +0.347
     - +0.366
     - +0.363
     - +0.235
   * - ``fe_tile_start``
     - +4.069
     - +4.334
     - +4.596
     - +4.242
     - +0.546
     - +0.396
     - +0.266
     - +0.448
   * - ``vr_data[*]``
     - +5.100
     - +5.664
     - +5.119
     - +5.357
     - +0.249
     - +0.138
     - +0.127
     - +0.220
   * - ``vr_valid``
     - +5.136
     - +5.098
     - +4.703
     - +4.697
     - +0.194
     - +0.262
     - +0.401
     - +0.313
   * - ``bg_words[*]``
     - +4.586
     - +4.764
     - +4.193
     - +4.480
     - +0.321
     - +0.409
     - +0.429
     - +0.370
   * - ``bg_skip``
     - +5.196
     - +4.871
     - +4.844
     - +5.092
     - +0.312
     - +0.426
     - +0.437
     - +0.366
   * - ``bg_valid``
     - +3.596
     - +4.913
     - +3.972
     - +4.777
     - +0.763
     - +0.265
     - +0.525
     - +0.312
   * - ``cs_data[*]``
     - +5.350
     - +5.127
     - +5.741
     - +5.270
     - +0.083
     - +0.090
     - +0.083
     - +0.137
   * - ``cs_valid``
     - +5.162
     - +5.455
     - +5.399
     - +5.465
     - +0.298
     - +0.107
     - +0.181
     - +0.181
   * - ``cs_last``
     - +6.018
     - +5.843
     - +5.932
     - +5.617
     - +0.107
     - +0.146
     - +0.125
     - +0.213
   * - ``cs_credit``
     - +4.344
     - +4.424
     - +4.598
     - +4.554
     - +0.499
     - +0.461
     - +0.380
     - +0.398
   * - ``ring_in_data[*]``
     - +36.537
     - +35.463
     - +37.062
     - +35.535
     - +0.320
     - +0.620
     - +0.439
     - +0.535
   * - ``ring_in_valid``
     - +38.013
     - +36.836
     - +37.687
     - +37.310
     - +0.356
     - +0.693
     - +0.489
     - +0.569
   * - ``ring_out_data[*]``
     - +35.463
     - +37.062
     - +35.535
     - +38.252
     - +0.620
     - +0.439
     - +0.535
     - +0.232
   * - ``ring_out_valid``
     - +36.836
     - +37.687
     - +37.310
     - +37.689
     - +0.693
     - +0.489
     - +0.569
     - +0.479
   * - ``scan_in[*]``
     - +2.673
     - +0.829
     - +0.748
     - +0.192
     - +0.308
     - +4.126
     - +4.113
     - +4.177
   * - ``scan_out[*]``
     - +0.829
     - +0.748
     - +0.192
     - +2.476
     - +4.126
     - +4.113
     - +4.177
     - +3.505
   * - ``clk``
     - -0.004
     - -0.004
     - -0.004
     - -0.004
     - +0.052
     - +0.052
     - +0.052
     - +0.052
   * - ``ring_clk``
     - +5.582
     - +5.584
     - +5.584
     - +5.581
     - +0.151
     - +0.151
     - +0.151
     - +0.151
   * - ``rst_n``
     - +5.237
     - +5.769
     - +6.012
     - +5.210
     - no path
     - no path
     - no path
     - no path
   * - ``ring_rst_n``
     - +5.460
     - +5.775
     - +5.996
     - +5.269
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
   * - ``test_mode``
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path

The ring ports have 35 ns or more, the core ports 3.6 to 6 ns of setup, against the lane's own budget of 4.4 ns each
way, so the budgets can be narrowed. The shortest hold at a lane's edge is 0.083 ns on ``cs_data`` of lane 0 and
lane 2. The scan links between lanes (``scan_in`` and ``scan_out``, timed in mission mode against the core clock)
have 0.19 ns of setup left in the link from lane 2 to lane 3.
