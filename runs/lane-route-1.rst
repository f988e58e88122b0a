Lane routing, first attempt (lane-route-1)
==========================================

lane-route-1 took the lane of lane-synth-2 (commit 65c85ca, setup -0.277 ns after the clock tree) through global
route, repair on the global routes, antenna repair and detailed routing at eight threads.

Global route
------------

With the layer adjustments that IHP's large blocks usually route with (0.65 on Metal2, 0.5 on Metal3, 0.15 above),
global routing left 10,845 overflow, all in the gcells over the banks, whose capacity is zero below Metal5. About
1,100 nets crossed a bank. 510 of them were tie nets of the banks' BIST and delay pins and of the capture
registers, whose tie cells the placer had left on the far side of a bank. Two changes followed, both in
flow/common/global_route.tcl:

- every tie cell is moved next to the pin it holds before routing, a bank's tie cells into the channel its pins
  face;
- the adjustments became 0.5 on Metal2, 0.35 on Metal3 and 0.1 above, since the first values still overflowed at
  the channels' mouths.

.. list-table::
   :header-rows: 1

   * - stage
     - overflow
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - other
     - time, peak memory
   * - global route
     - 0
     - -3.184 / -347.3
     - -0.231
     - 269 slew misses, 124 antenna nets
     - 2 min 05 s, 1.29 GB
   * - repair on global routes
     - 0
     - -0.923 / -68.2
     - -0.042
     - 11 slew misses
     - 15 min 36 s, 0.97 GB
   * - antenna repair
     - 0
     - -0.925
     - -0.030
     - 102 antenna nets to 0 (161 diodes)
     - 58 s, 1.14 GB

Slack here rests on global-route parasitics, which read worse than extraction on this kit.

Detailed route
--------------

The router's own lines, after each pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29618.
   [INFO DRT-0199]   Number of violations = 13661.
   [INFO DRT-0199]   Number of violations = 11637.
   [INFO DRT-0199]   Number of violations = 5160.
   [INFO DRT-0199]   Number of violations = 4298.
   Viol/Layer      Metal2   Via2 Metal3 Metal4   Via4 Metal5
   Metal Spacing      534      0     70    141      0     10
   Short             1837      0    699    508      1    327
   [INFO DRT-0199]   Number of violations = 4128.

Passes 3 to 5 took about 13 minutes each and gained little, so the run was stopped after 83 minutes, before any
DRC, GDS or sign-off. Metal2 carried a third of the 3.1 m of wire and most of the violations. The moved tie cells
stood in one packed row at each bank's edge, right in front of the bank's Metal2 pins, and the lowered Metal2
adjustment probably let global routing put more on Metal2 than detailed routing could use. The first cause is the
one the second attempt tests.

The second attempt spreads the banks' tie cells 20 to 35 um into the channels over four rows, and the Makefile now
stops at global route on any overflow, keeping that database for a look at the congestion. Its global route has no
overflow, setup -2.862 ns and hold -0.184 ns before repair, and -1.217 ns and +0.032 ns after repair and antenna
diodes. Its detailed route left 27,050 violations after pass 0, against 29,618 in the first attempt, and had not
gone further when this record was written, so whether the spread helps beyond the first pass is still open. The
setup shortfall, about 1.2 ns in the azimuth lifting with about 0.6 ns of clock skew where clock nets detour
around the banks, means neither attempt meets the rule of starting detailed routing with timing nearly met.
