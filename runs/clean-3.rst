Clean build and sign-off on the new budgets (lane-route-13, top-route-17, flat-10)
==================================================================================

``make signoff THREADS=8`` ran from a fresh clone at commit f1ff510, in an empty build folder, from 07:34 to 13:41 UTC. Commit f1ff510 holds the rebudgeted ports (773730a) and the routed ECO that buffers a single-size
driver (1a3ec2d); later commits add ``make ir-endfed`` and change documents and run records only, and nothing that
``make signoff`` builds or runs.

The lane (lane-route-13) and the top (top-route-17) were built from synthesis to GDS and views. Both reproduced the
levels that had been signed off by parts, lane-route-12 and top-route-16: the final netlists, the DEFs, the lane's
LEF and its three Liberty views are byte for byte the same (``cmp``), and the GDS files differ only in their date
records (a record-by-record comparison found 210 differing BGNLIB and BGNSTR dates in the lane's and 227 in the
top's, and no other differing record). The stage figures are the same as well:

.. code-block:: text

   lane 5_5_ECO: setup WNS 0.180 ns, TNS 0.000 ns (slow), hold WNS 0.054 ns (fast) eco applied antenna_nets 0
   top  5_5_ECO: setup WNS 0.129 ns, TNS 0.000 ns (slow), hold WNS 0.059 ns (fast) eco applied antenna_nets 0

Verdicts of the run:

.. code-block:: text

   SIGNOFF PASS baq_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS baq_top: 31 passed; not applicable: frozen, rebuilt, faults

The figures of both sign-offs equal those of lane-route-12 and top-route-16: lane setup +0.180 ns, hold +0.053 ns,
IR 0.130%, 97.9 mW; top setup +0.129 ns, hold +0.059 ns, IR 0.145%, 414.8 mW (the lanes and the top's banks from
their views, an estimate). The lane's sign-off ended at 10:51 and the top's at about 12:13.

Flat timing (flat-10) gave the same worst slacks as flat-9:

.. code-block:: text

   FLAT func slow max worst_slack 0.0012025936142856398 total_negative_slack 0.0
   FLAT func slow min worst_slack 0.16585555620565284 total_negative_slack 0.0
   FLAT func fast max worst_slack 0.7381913067536312 total_negative_slack 0.0
   FLAT func fast min worst_slack 0.054325323555080775 total_negative_slack 0.0
   FLAT shift slow max worst_slack 5.539320270374842 total_negative_slack 0.0
   FLAT shift slow min worst_slack 0.16585555620565284 total_negative_slack 0.0
   FLAT shift fast max worst_slack 6.644048166361152 total_negative_slack 0.0
   FLAT shift fast min worst_slack 0.05431422132452053 total_negative_slack 0.0

The make then ran the scan shift on the final databases, the four-state run, the strict antenna screen, and the bad
inputs of the scan shift, the four-state run, flat timing and the antenna screen. The scan shift passed through
all four chains at both levels (``SCAN SHIFT PASS``; the top's chains 11,616, 11,620, 11,622 and 1,182 flops with
their lanes), and rejected its bad input; the four-state run passed (``PASS: 65999 output samples, none X or Z``)
and rejected its bad input. The strict antenna screen passed on the lane at 13:17 UTC, after 39 minutes:

.. code-block:: text

   ANTENNA STRICT PASS: 8 markers, 0 failing, in .../clean_build/baq_lane/6_final.gds, 39 rules run

On the top it passed at about 13:38:

.. code-block:: text

   ANTENNA STRICT PASS: 50 markers, 0 failing, in .../clean_build/baq_top/6_final.gds, 81 rules run

The screen's bad input failed as it must (``ANTENNA STRICT FAIL: 6 markers, 6 failing``), and so did flat timing's
(``FLAT FAIL func slow max``, worst slack -1.299 ns with 1.5 ns taken from every setup check). The make ended at
13:41 UTC and printed no error, so every step of ``make signoff`` passed in one piece at commit f1ff510.
