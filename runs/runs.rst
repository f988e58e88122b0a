Runs
====

Slack is at the slow corner for setup and the fast corner for hold, with 5% derate and the specification's
uncertainty. Before detailed routing it rests on placement or global-route parasitics and is an estimate. Cell area
includes the SRAMs (and at the top the four lanes' outlines).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - lane-synth-1
     - 34e9950
     - lane
     - clock tree
     - -0.517
     - -11.594
     - +0.014
     - not run
     - not run
     - 1,347,424
     - lane-adders.rst
   * - lane-synth-2
     - 65c85ca
     - lane
     - clock tree
     - -0.277
     - -3.383
     - -0.020
     - not run
     - not run
     - 1,328,075
     - lane-adders.rst
   * - top-place-1
     - before 34e9950
     - top
     - detailed placement
     - not read
     - -1383.464
     - -16.358
     - not run
     - not run
     - not read
     - top-abstract.rst
   * - top-place-2
     - 34e9950
     - top
     - clock tree
     - -0.067
     - -0.12
     - -0.041
     - not run
     - not run
     - 9,580,922
     - top-abstract.rst
   * - lane-route-1
     - 65c85ca, with the routing stages of 5069d22
     - lane
     - detailed route, stopped after pass 5
     - -0.925 (global routes)
     - not read
     - -0.030 (global routes)
     - 0
     - 4,128 router violations
     - not read
     - lane-route-1.rst
   * - lane-route-2
     - 65c85ca, tie cells spread
     - lane
     - detailed route, stopped after pass 0
     - -1.224 (global routes)
     - -141.108
     - +0.050 (global routes)
     - 0
     - 27,050 router violations
     - 1,336,350
     - lane-route-1.rst
   * - lane-route-3
     - fb15ae6 (RTL of 15e929b)
     - lane
     - GDS, layout and timing sign-off checks
     - -2.767 (extracted)
     - -13.192
     - +0.022
     - 0
     - 0 router violations, drc pass
     - 1,339,086
     - lane-route-3.rst
   * - top-floorplan-2
     - aa3c3a6, lane views after the lane's clock tree
     - top
     - repair on global routes
     - +0.090 (global routes)
     - 0
     - -0.063 (global routes)
     - 0
     - not run
     - 9,579,326
     - top-floorplan-2.rst
   * - lane-route-4
     - 3191625 (RTL), f30552e (flow)
     - lane
     - GDS and timing views
     - -0.004 (extracted)
     - -0.004
     - +0.052
     - 0
     - 0 router violations
     - 1,334,823
     - lane-route-4.rst
   * - top-route-2
     - a3ddfa8 (RTL), flow of 92ad494's parent, lane-route-4 views
     - top
     - GDS
     - +0.248 (extracted, lanes as views)
     - 0
     - +0.051
     - 0
     - 0 router violations, drc not finished
     - 9,392,096
     - top-route-2.rst
   * - flat-1
     - top-route-2 with lane-route-4
     - both, flat
     - timing only
     - -0.004
     - -0.015
     - -0.003 (top input ports, fast)
     - not run
     - not run
     - not read
     - flat-1.rst
   * - top-route-3
     - 8e1f9dd with rows 7.56 um from macros and no gate cloning in placement repair, lane-route-4 views
     - top
     - ECO, stopped by the stage's log check on a cloned clock gate's parasitics
     - +0.312 (extracted, lanes as views)
     - 0
     - +0.046
     - 0
     - 0 router violations, one antenna net after five rounds before the ECO, none after
     - not read
     - this table
   * - lane-route-5
     - e910e8c, clean checkout
     - lane
     - GDS and timing views
     - -0.304 (extracted)
     - -10.008
     - +0.052
     - 0
     - 0 router violations
     - not read
     - lane-route-5.rst
   * - lane-route-6
     - 7e89c84, lane-route-5's folder from placement repair
     - lane
     - GDS and timing views
     - -0.009 (extracted)
     - -0.009
     - +0.050
     - 0
     - 0 router violations
     - 1,371,493
     - lane-route-6.rst
   * - top-route-4
     - 7e89c84, lane-route-6 views
     - top
     - ECO, stopped by the stage's log check on a cloned clock gate's name
     - +0.487 (extracted, lanes as views)
     - 0
     - +0.050
     - 0
     - 0 router violations
     - 9,397,956
     - top-route-4.rst
   * - lane-route-7
     - 656ff3c, lane-route-6's folder from the clock tree
     - lane
     - GDS, views and sign-off
     - -0.043 (extracted)
     - -0.068
     - +0.050
     - 0
     - 0 router violations; sign-off drc clean
     - 1,371,294
     - lane-route-7.rst
   * - top-route-5
     - 656ff3c, lane-route-7 views
     - top
     - GDS, views and sign-off
     - +0.320 (extracted, lanes as views)
     - 0
     - +0.045
     - 0
     - 0 router violations; sign-off drc running at this commit
     - 9,397,227
     - top-route-5.rst
   * - flat-2
     - top-route-5 with lane-route-7
     - both, flat
     - timing only
     - -0.043
     - -0.274
     - -0.028 (top input ports, fast)
     - not run
     - not run
     - not read
     - flat-2.rst
   * - lane-route-7, ECO without pin swaps
     - b187c72 (ECO stage only)
     - lane
     - ECO on lane-route-7's routed database
     - -0.020 (extracted)
     - -0.027
     - +0.050
     - 0
     - not run
     - not read
     - lane-route-8.rst
   * - lane-route-8
     - b187c72
     - lane
     - GDS, views and sign-off
     - +0.201 (extracted)
     - 0
     - +0.017
     - 0
     - 0 router violations; sign-off drc clean
     - 1,407,230
     - lane-route-8.rst
   * - top-route-6
     - f513ff7, lane-route-8 views
     - top
     - GDS and views
     - +0.023 (extracted, lanes as views)
     - 0
     - +0.100
     - 0
     - 0 router violations; two slew misses at the diodes beside the lanes' test_mode pins
     - 9,403,877
     - top-route-10.rst
   * - flat-3
     - top-route-6 with lane-route-8
     - both, flat
     - timing only (mission mode, and shift at the slow corner)
     - +0.023
     - 0
     - +0.015
     - not run
     - not run
     - not read
     - top-route-10.rst
   * - top-route-7
     - a41513c, lane-route-8 views
     - top
     - GDS and views
     - +0.006 (extracted, lanes as views)
     - 0
     - +0.099
     - 0
     - 0 router violations
     - not read
     - top-route-10.rst
   * - top-route-8
     - 4241ad7, lane-route-8 views
     - top
     - GDS, views and sign-off (clock slew miss; stopped in its DRC)
     - +0.189 (extracted, lanes as views)
     - 0
     - +0.099
     - 0
     - 0 router violations
     - 9,403,926
     - top-route-10.rst
   * - flat-4
     - top-route-8 with lane-route-8
     - both, flat
     - timing only
     - +0.060
     - 0
     - +0.015
     - not run
     - not run
     - not read
     - flat-4.rst
   * - top-route-9
     - a26cfa1, lane-route-8 views
     - top
     - GDS, views and sign-off (clock slew miss; stopped in its DRC)
     - +0.103 (extracted, lanes as views)
     - 0
     - +0.101
     - 0
     - 0 router violations
     - 9,404,080
     - top-route-10.rst
   * - top-route-10
     - 1345b2c, lane-route-8 views
     - top
     - GDS, views and sign-off
     - +0.208 (extracted, lanes as views)
     - 0
     - +0.100
     - 0
     - 0 router violations; sign-off drc clean
     - 9,404,495
     - top-route-10.rst
   * - flat-5
     - top-route-10 with lane-route-8
     - both, flat
     - timing only
     - +0.073
     - 0
     - +0.015
     - not run
     - not run
     - not read
     - flat-5.rst
   * - lane-route-9
     - d6610a3
     - lane
     - GDS, views and sign-off, from a clean checkout
     - +0.201 (extracted)
     - 0
     - +0.054
     - 0
     - 0 router violations; sign-off drc clean
     - not read
     - clean-1.rst
   * - top-route-11
     - d6610a3, lane-route-9 views
     - top
     - GDS, views and sign-off, from a clean checkout
     - +0.181 (extracted, lanes as views)
     - 0
     - +0.084
     - 0
     - 0 router violations; sign-off drc clean
     - not read
     - clean-1.rst
   * - flat-6
     - top-route-11 with lane-route-9
     - both, flat
     - timing only
     - -0.149
     - -0.198
     - +0.004
     - not run
     - not run
     - not read
     - clean-1.rst
   * - lane-route-10
     - 06c8b88 to d47224c
     - lane
     - GDS, views and sign-off, from an empty build folder
     - +0.201 (extracted)
     - 0
     - +0.054
     - 0
     - 0 router violations; sign-off drc clean
     - not read
     - clean-2.rst
   * - top-route-12
     - 06c8b88, lane-route-10 views
     - top
     - GDS; stopped on slew at lane pins
     - +0.123 (extracted, lanes as views)
     - 0
     - +0.078
     - 0
     - 0 router violations
     - not read
     - clean-2.rst
   * - top-route-13
     - dad2ef7, lane-route-10 views
     - top
     - routed ECO; stopped on hold
     - +0.178 (extracted, lanes as views)
     - 0
     - -0.008
     - 0
     - 0 router violations
     - not read
     - clean-2.rst
   * - top-route-14
     - ab63b8c, lane-route-10 views
     - top
     - GDS and views; sign-off failed on one clock buffer's fanout
     - +0.178 (extracted, lanes as views)
     - 0
     - +0.050
     - 0
     - 0 router violations
     - 9,409,920
     - clean-2.rst
   * - flat-7
     - top-route-14 with lane-route-10
     - both, flat
     - timing only, shift mode at the fast corner not run
     - +0.166
     - 0
     - +0.055
     - not run
     - not run
     - not read
     - clean-2.rst
   * - top-route-15
     - d47224c, lane-route-10 views
     - top
     - GDS, views and sign-off
     - +0.147 (extracted, lanes as views)
     - 0
     - +0.053
     - 0
     - 0 router violations
     - not read
     - clean-2.rst
   * - flat-8
     - top-route-15 with lane-route-10
     - both, flat
     - timing only
     - +0.147
     - 0
     - +0.055
     - not run
     - not run
     - not read
     - clean-2.rst
   * - lane-route-11
     - 773730a, fresh clone
     - lane
     - routed ECO; setup missed
     - -0.048 (extracted)
     - -0.062
     - +0.054
     - 0
     - 0 router violations
     - not read
     - rebudget.rst
   * - lane-route-12
     - 1a3ec2d, ECO again on lane-route-11
     - lane
     - GDS, views and sign-off
     - +0.180 (extracted)
     - 0
     - +0.053
     - 0
     - 0 router violations; sign-off drc clean
     - 1,408,279
     - rebudget.rst
   * - top-route-16
     - 1a3ec2d, lane-route-12 views
     - top
     - GDS, views and sign-off
     - +0.129 (extracted, lanes as views)
     - 0
     - +0.059
     - 0
     - 0 router violations; sign-off drc clean
     - 9,411,649
     - rebudget.rst
   * - flat-9
     - top-route-16 with lane-route-12
     - both, flat
     - timing only
     - +0.001
     - 0
     - +0.054
     - not run
     - not run
     - not read
     - rebudget.rst
   * - lane-route-13
     - f1ff510, fresh clone (make signoff)
     - lane
     - GDS, views and sign-off; byte for byte lane-route-12
     - +0.180 (extracted)
     - 0
     - +0.053
     - 0
     - 0 router violations; sign-off drc clean
     - 1,408,279
     - clean-3.rst
   * - top-route-17
     - f1ff510, fresh clone (make signoff)
     - top
     - GDS, views and sign-off; byte for byte top-route-16
     - +0.129 (extracted, lanes as views)
     - 0
     - +0.059
     - 0
     - 0 router violations; sign-off drc clean
     - 9,411,649
     - clean-3.rst
   * - flat-10
     - top-route-17 with lane-route-13
     - both, flat
     - timing only
     - +0.001
     - 0
     - +0.054
     - not run
     - not run
     - not read
     - clean-3.rst
   * - top-ir-endfed-1
     - d0a7bec, top-route-16
     - top
     - IR only, straps fed at the die edge: 0.676%
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - ir-endfed.rst
   * - lane-ir-fed-1
     - lane-route-12, fed at top-route-16's vias
     - lane, each instance
     - IR only: 0.132% at most
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - ir-endfed.rst
   * - release-1, lane
     - a4072eb, lane-route-12
     - lane
     - sign-off only, ``--record`` then ``--release``, new outline goals
     - +0.180 (extracted)
     - 0
     - +0.053
     - 0
     - sign-off drc clean
     - 1,408,279
     - release-1.rst
   * - release-1, top
     - a95c0f2, top-route-16
     - top
     - sign-off only, ``--release``, recorded again
     - +0.129 (extracted, lanes as views)
     - 0
     - +0.059
     - 0
     - sign-off drc clean
     - 9,411,649
     - release-1.rst
   * - lane-route-14
     - d858515, fresh checkout (make views)
     - lane
     - GDS and views; figures of lane-route-12
     - +0.180 (extracted)
     - 0
     - +0.054
     - 0
     - 0 router violations
     - not read
     - clean-4.rst
   * - top-route-18
     - d858515, lane-route-14 views
     - top
     - GDS and views; figures of top-route-16
     - +0.129 (extracted, lanes as views)
     - 0
     - +0.059
     - 0
     - 0 router violations
     - not read
     - clean-4.rst
   * - flat-11
     - top-route-18 with lane-route-14
     - both, flat
     - timing only
     - +0.001
     - 0
     - +0.054
     - not run
     - not run
     - not read
     - clean-4.rst
   * - resolved-sdc-1
     - 9f80d68, lane-route-14 and top-route-18
     - both
     - resolved SDCs and their check only
     - +0.129 (top, slow, both SDCs)
     - not read
     - +0.053 (lane, fast, both SDCs)
     - not run
     - not run
     - not read
     - resolved-sdc-1.rst
   * - top-floorplan-3
     - 34d8565, lane-route-14 views, four threads
     - top
     - repair on global routes
     - -0.137 (global route)
     - -0.649
     - +0.096
     - 0
     - not run
     - not read
     - top-floorplan-3.rst
   * - top-route-19
     - 34d8565
     - top
     - stopped in detailed routing after the antenna stage
     - -0.452 (global route)
     - -13.473
     - -0.262
     - 0
     - not run
     - not read
     - top-floorplan-3.rst
   * - top-route-20
     - 404335f
     - top
     - routed; ECO stopped (DRT-1231)
     - -0.384 (extracted, ECO start)
     - -7.516
     - -0.064
     - 0
     - 0 router violations
     - not read
     - top-floorplan-3.rst
   * - top-route-21
     - 7aa5530
     - top
     - routed; ECO stopped (DRT-1231)
     - -0.044 (extracted, ECO start)
     - -0.044
     - -0.098
     - 0
     - 0 router violations
     - not read
     - top-floorplan-3.rst
   * - lane-route-15
     - 6a7bece, ECO again on lane-route-14
     - lane
     - GDS, views and sign-off; netlist and views as lane-route-14
     - +0.180 (extracted)
     - 0
     - +0.053
     - 0
     - sign-off drc clean
     - not read
     - top-floorplan-3.rst
   * - top-route-22
     - f91a3b4, ECO by hand at 88b23f3
     - top
     - routed ECO
     - -0.244 (extracted)
     - -0.842
     - +0.087
     - 0
     - 0 router violations
     - not read
     - top-floorplan-3.rst
   * - flat-12
     - top-route-22 with lane-route-15
     - both, flat
     - timing, mission mode
     - -0.233
     - -0.799
     - +0.030
     - not run
     - not run
     - not read
     - top-floorplan-3.rst
   * - top-route-23
     - d62cd7c, ECO by hand on top-route-22
     - top
     - GDS and sign-off: FAIL on clocks (port skew) and record
     - +0.129 (extracted, lanes as views)
     - 0
     - +0.092
     - 0
     - 0 router violations; sign-off drc clean
     - 9,415,227
     - top-floorplan-3.rst
   * - flat-13
     - top-route-23 with lane-route-15
     - both, flat
     - timing only
     - +0.017
     - 0
     - +0.030
     - not run
     - not run
     - not read
     - top-floorplan-3.rst
   * - top-route-24
     - 90bf18c, from top-route-22's detailed placement
     - top
     - routed ECO; sign-off clocks only
     - -0.145 (extracted, after ECO)
     - -0.145
     - +0.096
     - 0
     - 0 router violations
     - 9,414,578
     - top-route-24.rst
   * - top-route-25
     - 90bf18c and the Metal4 estimate of db4aa1a
     - top
     - routed ECO
     - +0.013 (extracted, after ECO)
     - 0
     - +0.098
     - 0
     - 0 router violations
     - 9,414,662
     - top-route-24.rst
   * - top-route-26
     - top-route-25 with lane scan buffers at repair
     - top
     - stopped in detailed routing (86 violations for 25 minutes)
     - +0.023 (global route)
     - 0
     - +0.101
     - 0
     - not finished
     - not read
     - top-route-24.rst
   * - top-route-27
     - db4aa1a, ECO on top-route-25
     - top
     - GDS; sign-off of the checks that record figures
     - +0.209 (sign-off)
     - 0
     - +0.096
     - 0
     - 0 router violations; drc not run
     - 9,414,883
     - top-route-24.rst
   * - flat-14
     - top-route-27 with lane-route-15
     - both, flat
     - timing, both modes
     - +0.169
     - 0
     - +0.026
     - not run
     - not run
     - not read
     - top-route-24.rst
   * - lane-route-16
     - c2a2c05, clean-5
     - lane
     - GDS, views and sign-off (SIGNOFF PASS); netlist and views as lane-route-15
     - +0.180 (sign-off)
     - 0
     - +0.053
     - 0
     - sign-off drc clean
     - not read
     - clean-5.rst
   * - top-route-28
     - c2a2c05, clean-5
     - top
     - GDS, views and sign-off (SIGNOFF PASS); netlist and DEF as top-route-27
     - +0.209 (sign-off)
     - 0
     - +0.096
     - 0
     - sign-off drc clean
     - 9,414,883
     - clean-5.rst
   * - flat-15
     - top-route-28 with lane-route-16, clean-5
     - both, flat
     - timing, both modes
     - +0.169
     - 0
     - +0.026
     - not run
     - not run
     - not read
     - clean-5.rst
   * - top-route-29
     - ce5f61f, top-clock-2 trial F
     - top
     - routed ECO; sign-off partial
     - +0.383 (flow, extracted)
     - 0
     - +0.101
     - 0
     - 0 router violations; sign-off 2 TopMetal1 spacing
     - not read
     - top-clock-2.rst
   * - flat-16
     - top-route-29 with the rebuilt lane
     - both, flat
     - timing and clock report, both modes
     - +0.139
     - 0
     - +0.056
     - not run
     - not run
     - not read
     - top-clock-2.rst
   * - top-route-30
     - a579015, top-clock-2 trial H
     - top
     - GDS and sign-off (FAIL on record only)
     - +0.358 (sign-off)
     - 0
     - +0.096
     - 0
     - sign-off drc clean
     - not read
     - top-clock-2.rst
   * - lane-route-17
     - 53b73bd
     - lane
     - GDS and sign-off (FAIL on clocks: lockup latch clock slew 179.5 ps)
     - +0.162 (flow)
     - 0
     - +0.027 (flow)
     - 0
     - 0 (router)
     - 1,407,435
     - top-route-31.rst
   * - lane-route-18
     - 659341e
     - lane
     - GDS, views and sign-off (SIGNOFF PASS); strict antenna screen FAIL (222.7)
     - +0.162 (flow)
     - 0
     - +0.050 (flow)
     - 0
     - 0 (router)
     - not read
     - top-route-31.rst
   * - lane-route-19
     - e7aded6
     - lane
     - GDS, views and sign-off (SIGNOFF PASS)
     - +0.188 (sign-off), +0.162 (flow)
     - 0
     - +0.054 (sign-off)
     - 0
     - sign-off drc clean
     - 1,407,974
     - top-route-31.rst
   * - top-route-31
     - 659341e, on lane-route-18
     - top
     - GDS and sign-off (FAIL on port skew 0.517 ns; drc not finished, stopped)
     - +0.373 (flow)
     - 0
     - +0.095 (flow)
     - 0
     - 0 (router)
     - 9,388,455
     - top-route-31.rst
   * - flat-17
     - top-route-31 with lane-route-18
     - both, flat
     - timing, both modes
     - +0.162
     - 0
     - +0.057
     - not run
     - not run
     - not read
     - top-route-31.rst
   * - top-route-32
     - 94a927c, on lane-route-18
     - top
     - GDS and sign-off (SIGNOFF PASS, port skew 0.326 ns)
     - +0.395 (sign-off)
     - 0
     - +0.096
     - 0
     - sign-off drc clean
     - not read
     - top-route-31.rst
   * - top-route-33
     - e7aded6, on lane-route-19
     - top
     - GDS, views and sign-off (SIGNOFF PASS, port skew 0.391 ns)
     - +0.462 (sign-off), +0.443 (flow)
     - 0
     - +0.099
     - 0
     - sign-off drc clean
     - 9,389,405
     - top-route-31.rst
   * - flat-18
     - top-route-33 with lane-route-19
     - both, flat
     - timing, both modes
     - +0.162
     - 0
     - +0.057
     - not run
     - not run
     - not read
     - top-route-31.rst
   * - lane-route-20
     - a27e086 built, signed off at 94cb97c, clean-6
     - lane
     - GDS, views and sign-off (SIGNOFF PASS, corners on the flow's rules)
     - +0.162 (sign-off and flow)
     - 0
     - +0.048
     - 0
     - sign-off drc clean
     - 1,407,974
     - clean-6.rst
   * - top-route-34
     - a27e086 built, signed off at 94cb97c, clean-6
     - top
     - GDS, views and sign-off (SIGNOFF PASS, port skew 0.389 ns)
     - +0.443 (sign-off and flow)
     - 0
     - +0.099
     - 0
     - sign-off drc clean
     - 9,389,405
     - clean-6.rst
   * - flat-19
     - top-route-34 with lane-route-20, clean-6
     - both, flat
     - timing, both modes
     - +0.162
     - 0
     - +0.057
     - not run
     - not run
     - not read
     - clean-6.rst
