Top to GDS on the routed lane (top-route-2)
===========================================

top-route-2 is the top of the frozen RTL from synthesis to GDS at eight threads, with the flow of commit 92ad494's
parent (the output buffer banks tapped ahead of the registers), on the LEF, Liberty and GDS of lane-route-4. The
die is 4,017.12 x 3,451.14 um on the routed lane's outline of 1,488.48 x 1,489.32 um.

A trial of the same top on the views of an earlier lane (top-route-1, not kept) stopped twice in its ECO: once on
diagonal wires that in-session extraction had left (DRT-1010), then on a cloned clock gate whose parasitics could not
be found. Both are fixed in the flow. The scan stitcher also stopped on it, on a ring synchronizer whose two stages
fell into two stripes of a clock, which is fixed as well.

Clock tree
----------

The tree builder taps each lane about 2.2 ns ahead of the top's registers (lanes at 2.31 to 2.43 ns against a mean
of 4.59 ns at the slow corner), which is the lane's insertion delay in its views. The four output buffer banks were
first clocked with the registers (4.4 to 4.9 ns); they now take the tree net nearest to 0.5 ns ahead of the mean,
within 0.04 to 0.15 ns of that target.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - other
     - time
   * - clock tree
     - +0.072 / 0
     - +0.036
     -
     - 44 s
   * - global route
     - -0.450 / -2.402
     - -0.032
     - overflow 0 (5.1% of the resources), 141 antenna nets
     - 14 s
   * - repair on global routes
     - +0.052 / 0
     - +0.038
     -
     - 22 s
   * - detailed route
     - +0.277 / 0
     - +0.038
     - 0 violations, three antenna rounds, 1.36 m of wire, 102,296 vias
     - 7 min
   * - ECO on extracted wires
     - +0.248 / 0
     - -0.093 to +0.051
     - hold repair, 102 nets rerouted
     - 4 min
   * - final, extracted
     - +0.248 / 0
     - +0.051
     - no slew or capacitance miss
     - 61 s

Detailed routing passes, violations: 3,978, 305, 165, 4, 1, 1, 0, then 73, 1, 0 and 32, 0 and 11, 0 for the
antenna rounds.

The slack here is the top's own, with the lanes as their Liberty views. The flat run of both levels is in
runs/flat-1.rst.
