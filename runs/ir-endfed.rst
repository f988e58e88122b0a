IR drop fed where the supply arrives (top-ir-endfed-1, lane-ir-fed-1)
=====================================================================

The top's supply pins are horizontal TopMetal2 straps, and TopMetal2 is the kit's highest metal, so a chip can
feed them only from its own TopMetal2 at the block's west and east edges. Sign-off's IR check holds every strap at
the supply over its whole length. This run judged the stricter case.

Run on top-route-16 (``build/baq_top/6_final.odb``) with the two commands of ``make ir-endfed``, which was committed
with this record (the sign-off run here with -j 4):

::

   openroad -no_init -exit scripts/strap_ends.tcl
   signoff run -j 4 build/signoff_cfg/baq_top_endfed.toml --only ir --out build/signoff/top_endfed

scripts/strap_ends.tcl found 118 strap ends on VDD and 117 on VSS within 20 um of the west or east die edge and
wrote them as ``power.sources`` of a configuration that includes ``signoff/baq_top.toml`` unchanged. The PLL
keep-out cuts two VDD straps in two, and each piece is fed at its outer end only; one short VSS strap, from x = 3,575
um to the east edge, is fed at its east end only.

Excerpt of the report (``ir`` items):

::

   PASS  ir           2 of 2 items passed, 399 s
           note: static, with ideal supplies: VSS at the 117 points of power.sources; VDD at the 118 points of power.sources
   drop/VSS  0.65542 % (at most 1.5), 7.87 mV at clkbuf_leaf_14_clk (2500.08, 869.789)
   drop/VDD  0.6755 % (at most 1.5), 8.11 mV at clkbuf_leaf_21_clk (1530.96, 766.832)

With the straps held ideal, sign-off of the same database gave 0.145%. The worst points lie about 1,500 um from the
nearer of the west and east edges, 770 and 870 um from the south edge. The lane's own 0.130% (lane-route-12) adds to either figure, which stays
within the 2.5% a rail of the requirements.

With ``EDGE_UM=-100`` the script finds no strap end and stops with "only 0 feed points on VDD" and exit status 1,
as it must.

Each lane fed at the top's vias (lane-ir-fed-1)
-----------------------------------------------

The lane's sign-off holds its TopMetal1 supply pins ideal over their whole length. At the top they are fed only at
the top's TopMetal1-to-TopMetal2 vias over them, one row every 60 um a net. scripts/lane_feeds.tcl (the second
command of ``make ir-endfed``) takes the centre of each such via of top-route-16 inside each lane instance, turns it
into the lane's own coordinates (u_lane0 and u_lane1 are placed R0, u_lane2 and u_lane3 MY), and writes one
configuration a lane instance that includes ``signoff/baq_lane.toml`` unchanged. Each got 475 feed points on VDD and
480 on VSS, and was run on lane-route-12 with
``signoff run -j 3 build/signoff_cfg/baq_lane_fed_u_laneN.toml --only ir --out build/signoff/lane_fed_u_laneN``:

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
   * - pins ideal (sign-off of lane-route-12)
     - 0.130%
     - 0.123%
   * - u_lane0, R0
     - 0.13167%
     - 0.12467%
   * - u_lane1, R0
     - 0.13175%
     - 0.124%
   * - u_lane2, MY
     - 0.13175%
     - 0.124%
   * - u_lane3, MY
     - 0.13167%
     - 0.12467%

The worst points stay where they were with ideal pins (clkbuf_leaf_17_clk_regs on VDD, clkload290 on VSS), so the
lane's own grid, not the feed, sets its drop. With each lane's worst added to the top's edge-fed worst, a rail drops
at most 0.676% + 0.132% = 0.81%, within the 1.0% and 1.5% shares of the requirements' 2.5%.

With ``VIA_PATTERN=nomatch`` the script finds no via and stops with "only 0 feed points on VDD over u_lane0" and
exit status 1, as it must.
