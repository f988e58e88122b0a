Lane routing with the banks in rows (lane-route-3)
==================================================

lane-route-3 is the first lane route after the banks moved to rows along the north and south edges (commit fb15ae6,
with the RTL of commit 15e929b). It ran from the flow's database after repair on global routes through antenna repair,
detailed routing, fill and GDS in a scratch folder at six threads, and then through a sign-off run of the layout and
timing checks (``--only`` without the function, size, equivalence and project checks).

Global route and repair
-----------------------

The adjustments are back at 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. Global routing left no overflow:

.. code-block:: text

   Metal2          172040        113682           66.08%             0 /  0 /  0
   Metal3          299107        153350           51.27%             0 /  0 /  0
   Metal4          424182        103172           24.32%             0 /  0 /  0
   Metal5          508299         25171            4.95%             0 /  0 /  0

Setup was -1.972 ns after the clock tree, -2.292 ns on global routes and -2.112 ns after repair, all on the demand's
one-cycle sum of sixteen terms (fixed since, see L-2 in the design review). Repair on global routes strung chains of up
to 33 single-fanout rebuffer cells onto side paths, one of them 3.9 ns long in the azimuth lifting; the chains are
removed in the flow since.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations, banks in rows
     - 15,693
     - 3,071
     - 2,235
     - 47
     - 1
     - 1
     - 0
   * - violations, banks in a column (lane-route-1)
     - 29,618
     - 13,661
     - 11,637
     - 5,160
     - 4,298
     - 4,128
     - stopped

Antenna diodes on the global routes took 105 nets to none. Three rounds after detailed routing left one net, each
round rerouting in about 3 minutes. The stage took 34.7 min at six threads and 3.9 GB (pass 6 alone 15 min for its
last violation). The lane has 2.90 m of signal wire and 402,662 vias.

Sign-off of the layout
----------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, structure, crossings, grid, parasitics, corners, routing, macros, exceptions, constrained, clocks,
       sdc
     - pass
   * - lvs, drc (37 min)
     - pass, with the banks as black boxes
   * - slack
     - fail: setup -2.767 ns at the slow corner, the demand sum; hold +0.022 ns
   * - electrical
     - fail: the roots of two gated trees drive 16 sinks (limit 8), one bank data input at 0.614 ns of slew (limit
       0.595)
   * - antenna
     - fail: one net at a ratio of 432 (limit 200)
   * - power, ir
     - not judged: the workload ran on this netlist with a testbench that already expected the demand one cycle
       later

The slack that the flow's final stage reads on its own extraction (-2.766 ns) equals sign-off's. Setup on global
routes was no more pessimistic than on the extracted wires here, so the flow judges global routes at face value.

What followed
-------------

- The demand's sum takes two cycles (L-2), and the allocation table's count is registered before it is added.
- Rebuffer chains are removed after repair, and repair on global routes sizes only.
- Gated clock branches are balanced against the ungated registers, and over-wide clock nets are split.
