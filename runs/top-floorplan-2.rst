Top floorplan, second version (top-floorplan-2)
===============================================

top-floorplan-2 took the top from its synthesis (commit 15e929b) through global routing on the lane views written from
the lane's clock-tree database, at four threads. The lane's outline and ports did not change since.

Cause
-----

The first floorplan centred each 416.64 um output buffer bank in a 460 um spine, two banks facing each other across
80 um, which left 22 um beside each bank. The upper pair stood right in front of the upper lanes' demand, budget and
clock ports, and its trial global route took 17 min 35 s and stopped with overflow:

.. code-block:: text

   Metal2          367195         71603           19.50%             1 /  2 / 224
   Metal4          677423         68850           10.16%             1 /  2 / 258
   TopMetal1         112061         12804           11.43%             0 /  2 / 246
   Total          2580469        326487           12.65%             5 /  8 / 923

All 839 entries of the congestion report lie within the upper pair, its channel mouths and the lane edges beside
them. The top's logic gathers around the channel between the lane rows, where the downlink leaves, and the spine's
through traffic is modest (150 to 450 nets across any horizontal cut). The problem was local: banks in the busiest
place with no room to pass them.

Fix
---

The spine is 1,000 um wide and holds two rows of two banks, 80 um apart, with about 43 um beside each lane. The banks
of lanes 1 and 2 stand at the spine's foot with their pins up towards those lanes' stream ports. The banks of lanes 0
and 3 stand about 12 um above the upper lanes' stream ports with their pins down, so the path from lane to buffer to
merger to downlink crosses no bank. The channel between the lanes of a column went from 30.24 um to 26.46 um, within
the 30 um limit that the floorplan check now holds. The die is 4,048 x 3,481 um (14.09 mm2) on those lane views, against 3,508 x 3,481 um; on the routed lane's views
(top-route-2) it is 4,017 x 3,451 um.

Four other bank places were tried through placement, three of them through global routing. The band above lane 0
broke the scan stitcher (see below). The banks at the top of the band overflowed by 140 on the placement. A row level
with the upper lanes' bottom edge routed without overflow but put a bank between buffer 0's write and read sides
(-0.82 ns at global route).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
     - other
   * - clock tree
     - +0.170 / 0
     - +0.035 / 0
     - 57 s
   * - global route
     - -0.097 / -0.110
     - -0.273 / -7.283
     - overflow 0 (Metal2 13.3% used), 1,687,536 um of wire, router 3 s
   * - repair on global routes
     - +0.090 / 0
     - -0.063 / -0.119
     - 27 s

Slack here rests on placement and global-route parasitics and on lane views from the lane's clock tree, so it is an
estimate. The hold misses at global route are scan-shift links with 0.5 to 0.65 ns of skew on the routed tree.

Not checked, and open
---------------------

- Nothing past repair on global routes was run.
- The scan stitcher stopped on the band trial with "synchronizer stage u_ring_node/u_config_transfer.u_request_sync.
  stage1_q$_DFF_PN0_ has no second stage on its chain": flops are striped by x, and the two stages of a synchronizer
  can land in different stripes. The chosen floorplan does not hit it, but another placement at either level could.
