Top IR drop with the straps fed at the die edge (top-ir-endfed-1)
================================================================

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
