Top placement: which lane view the top is placed on (top-place-1 against top-place-2)
=====================================================================================

The first placement of the top (top-place-1) read the lane's abstract written from the lane's detailed placement,
before the lane had a clock tree. The top's timing then read:

.. code-block:: text

   stage 3_3_detail
   setup_tns_slow_ns -1383.464
   hold_wns_fast_ns -16.358

The lane view had an unbuffered clock input, so its Liberty gave the clock pin about 15 pF and each arc a clock
path of 16 to 22 ns. Every path between the top and a lane was off by that much in one direction or the other,
and repair could not act on it.

The abstract is now written from the lane's database after its clock tree (``4_cts.odb``), one corner per session.
top-place-2 on that view:

.. list-table::
   :header-rows: 1

   * - run
     - lane view
     - setup WNS / TNS at detailed placement (ns)
     - hold WNS at detailed placement (ns)
     - setup WNS / TNS after the clock tree (ns)
     - hold WNS after the clock tree (ns)
   * - top-place-1
     - lane after detailed placement
     - not read / -1383.464
     - -16.358
     - not run
     - not run
   * - top-place-2
     - lane after its clock tree
     - +0.562 / 0.000
     - -0.492
     - -0.067 / -0.12
     - -0.041

The top's figures rest on an abstract of an unrouted lane, so they are estimates. The worst path after the top's
clock tree was the scan link from lane 2's lockup latch into lane 3, a half-cycle path. The top's own tree does not
yet allow for the lanes' insertion delay from their views, which the routing stage takes up.
