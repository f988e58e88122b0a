Lane to GDS (lane-route-4)
==========================

lane-route-4 is the lane of the RTL of commit 3191625 from synthesis to GDS and its timing views, with the flow of
commit f30552e. The frozen RTL (commit a3ddfa8) synthesizes to the same netlist, byte for byte. Placement ran at four threads, routing and the ECO at eight. The scan chains were stitched before
commit 819f747, whose change to the stitcher only matters where a synchronizer's stages fall into two stripes; the
lane's did not, or stitching would have stopped.

Clock tree
----------

Against the previous build (lane-route-3's fixes without the clock changes):

.. list-table::
   :header-rows: 1

   * - after the clock tree
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - tree as built
     - -0.425 / -4.153
     - +0.047
   * - gated branches balanced (139 buffers), the table's count registered
     - -0.033 / -0.164
     - +0.047

Every gate's registers now lie within 0.08 ns of the ungated registers' mean (2.379 ns). One gated root with 16
sinks got two buffers of eight.

Routing
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - other
     - time
   * - global route
     - -0.855 / -123.7
     - +0.023
     - overflow 0, 101 antenna nets
     - 69 s
   * - repair on global routes (sizing only)
     - -0.562 / -46.4
     - +0.051
     -
     - 151 s
   * - antenna diodes
     - -0.562 / -46.4
     - +0.051
     - 103 nets to 0
     -
   * - detailed route
     - -0.004 / -0.004
     - +0.047
     - 0 violations after six passes and two antenna rounds, 2.84 m of wire, 397,351 vias
     - 26 min, 4.1 GB
   * - ECO on extracted wires, start
     - -0.047 / -0.067
     - +0.038
     -
     -
   * - ECO, end
     - -0.004 / -0.004
     - +0.052
     - 24 nets rerouted, one slew miss left
     - 13 min
   * - final, extracted
     - -0.004 / -0.004
     - +0.052
     - 1,334,823 um2 of cells and banks
     - 150 s

The figures before the ECO rest on placement and global-route parasitics. Global routes read setup 0.56 ns worse
than the extracted wires here, while in lane-route-3 they read the demand path 0.65 ns better, so a global-route
figure alone does not tell whether the lane will close.

Detailed routing passes, violations: 15,056, 2,178, 1,613, 27, 0, then 133, 7, 5, 0 and 42, 5, 5, 0 for the two
antenna rounds.

GDS and views
-------------

The GDS took 10 s. The LEF and the Liberty views (slow, fast, typical) were written one corner per session from the
final database and its extraction, and the top was built on them (top-route-2).

A second ECO round
------------------

A second round of the same ECO stage, on a copy of the final database, resized cells on the path and rerouted
8 nets, and left setup at -0.073 ns (TNS -0.116 ns) instead of -0.004 ns: the rerouted nets came out slower than
the extraction that the sizing was judged on. A plain second round is therefore no fix. Not tried yet: more setup
margin in the ECO's repair, or sizing alone without rerouting where the footprint is unchanged.
