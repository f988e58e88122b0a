Compact top, port registers and scan links (top-route-24 to top-route-27, flat-14)
=================================================================================

top-route-23 failed sign-off's port skew at the slow corner (0.632 ns against 0.5 ns) and kept only 17 ps of flat
mission setup at ``scan_out[2]`` (flat-13, runs/top-floorplan-3.rst). These runs restarted the top from its detailed
placement of top-route-22 (the same placement as a build from commit c2a2c05: the floorplan and placement keys of that
commit equal those of the database) with the lane views of lane-route-15, at eight threads. Each ran the committed
stage scripts outside make, stage by stage, in a folder of its own. The clock changes are in the top's clock script,
section Port registers; the scan link buffers in the routed ECO, section Block outputs.

What set the two misses
-----------------------

Clock arrivals at the slow corner on top-route-23's extracted wires, read with the flow's SDC and no derate:

.. code-block:: text

   u_downlink/dl_valid, spare_valid_q, stalled   4.983 ns   clkbuf_leaf_71, beside the trunk in the spine
   scan_lockup_0/GATE_N                          4.982 ns
   scan_lockup_1/GATE_N, scan_lockup_2/GATE_N    5.634, 5.636 ns   through clones of the input stage's lane 2 and
                                                                   lane 3 clock gates
   u_input_stage/port_data_q[*] (front end)      5.653 to 6.064 ns   behind 3 mm of repeated clock wire over lane 0
   u_lane0/clk to u_lane3/clk                    2.920 to 3.423 ns

Sign-off's mean over the 110 port registers of ``clk`` was 5.377 ns with its early derate, so the three downlink
registers lay 0.632 ns ahead of it and the front-end registers up to about 0.4 ns after it. The latch at
``scan_out[2]`` took its clock from its chain's last flop, through a clone of a gated branch. Flat timing counts the
port's 2.15 ns budget from a lane register, clocked earlier than the top's own port registers, and took the latch's
launch late by its derate, which left 17 ps.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - run
     - change
     - result
   * - top-route-24
     - Port registers of ``clk`` more than 0.25 ns from their mean move to an ungated tree net within 300 um whose
       arrival lies nearest the mean; lockup latches to one 0.5 ns ahead of it. Estimates with the kit's default
       clock wire.
     - Sign-off ``--only clocks``: port skew 0.397 ns at the slow corner (front-end register), passes. The downlink
       registers came out at 5.942 ns, at the mean, and took ``dl_ready``'s hold budget with them: the routed ECO
       put two delay cells on ``dl_ready`` ahead of its fanout (1.18 and 0.65 ns), and the path from it to the
       downlink's head clock gate, clocked 0.4 ns early, ended at -0.145 ns of setup.
   * - top-route-25
     - Arrivals estimated with clock wires at Metal4's resistance and capacitance; registers more than 0.35 ns away
       go to a net 0.25 ns from the mean on their own side; lockups 0.4 ns ahead.
     - After the ECO +0.013 / +0.098 ns. The worst path was the half-cycle scan link from ``u_lane2/scan_out[1]``
       to ``u_lane3/scan_in[1]``: the lane's pin drove a repair buf_16 and its wire, 0.085 pF with a 0.54 ns edge.
       Flat (func, slow) -0.036 ns on the same link, from ``u_lane2/scan_lockup_1``.
   * - top-route-26
     - top-route-25 with a buf_4 at each lane scan output, put in at the repair stage.
     - Global route and repair improved (repair on global routes +0.023 ns against -0.308 ns), but detailed routing
       stood for 25 minutes at 50% of a guide-tile iteration with 86 violations, nearly all TopMetal1 spacing and
       shorts, after its first antenna round. Stopped.
   * - top-route-27
     - The routed ECO on top-route-25's routed database, which now gives every lane scan output a buf_4 at its pin
       (``eco_block_outputs`` in the top's setup).
     - 16 scan outputs buffered, 126 hold buffers, no router violation, after the ECO +0.215 / +0.096 ns.

The ECO of top-route-27 also buffered ``u_lane2/scan_out[0]`` once more as a single-size driver (its search ran on
the estimates of the new nets, EST-0027), so that pin drives two buf_4 in a row. This was left as it is.

The mean and the estimate
-------------------------

At the clock-tree stage the placement estimate of the kit's default clock wire, about four times Metal4's resistance,
reads long clock wires slow. Arrivals of top-route-24 at the tree stage, on the default wire and at Metal4, against
the extracted wires after routing (slow corner, ns):

.. code-block:: text

                                  default   Metal4   extracted
   port_data_q[50] (front end)     6.569     5.955     6.049
   port_data_q[8]  (front end)     5.953     5.565     5.643
   dl_data[0]                      6.001     5.759     5.851
   u_head_gate (clock gate)        5.372     5.130     5.214
   scan_lockup_2                   5.642     5.376     5.467
   u_lane3/clk                     3.487     3.233     3.284
   dl_valid (300 um from its tap)  5.965     5.675     5.942

On the default wire the mean of the port registers read 6.119 ns and the retapped downlink registers were sent past
the real mean; at Metal4 every arrival but the retapped register's read 0.05 to 0.09 ns early.

top-route-27
------------

The tree stage moved the downlink's three registers from 4.985 to a tap at 5.438 ns (Metal4 estimate; mean 5.688 ns)
and the three lockup latches to taps 0.40 to 0.52 ns ahead of the mean, and removed the two clock gate clones that had
driven only the latches of chains 1 and 2. On the extracted wires:

.. code-block:: text

   u_downlink/dl_valid, spare_valid_q, stalled   5.750 ns   (top-route-23: 4.983)
   scan_lockup_0/GATE_N                          5.253 ns   (4.982)
   scan_lockup_1/GATE_N, scan_lockup_2/GATE_N    5.364 ns   (5.634, 5.636)
   u_input_stage/port_data_q[50]                 6.017 ns   (6.059)

Sign-off with ``--record`` on the checks whose figures the compact top moves (bench, gatesim, placement, routing,
power, slack, clocks, constrained, exceptions), in a checkout holding commit db4aa1a's flow and constraints with
tb/pending emptied. Power was recorded again by ``--only power --record`` with the lane's own sign-off report of
lane-route-15 beside the top's, from which the lanes' power comes:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   port_skew/func/slow_1p08V_125C/clk | 0.36527 ns (at most 0.5), u_input_stage/port_data_q[43]$_DFF_P_/CLK at
       5.735, mean 5.37; 0 of 110 port registers over
   figures: die_area_um2=1.2277e+07 core_area_um2=1.2157e+07 cell_area_um2=3.4964e+05 wire_length_um=1.3351e+06
       power_mw=414.77 setup_slack_ns=0.2093 hold_slack_ns=0.096387 timed_endpoints=11794 exceptions=37
       excepted_endpoints=300

Without the lane's report beside it, the record run had written 23.36 mW, the top's cells alone; that figure was
replaced by the power-only run.
The figures were committed in runs/signoff.csv (commit c2a2c05). The excepted endpoints (300 against release 1.0's
296) were not traced to their exceptions.

flat-14
-------

Both netlists and extracted parasitics of top-route-27 and lane-route-15, timed flat (``scripts/flat_timing.tcl``):

.. code-block:: text

   FLAT func slow max worst_slack 0.168848051430861 total_negative_slack 0.0
   FLAT func fast min worst_slack 0.02590727705694079 total_negative_slack 0.0
   FLAT shift slow max worst_slack 5.819053847927641 total_negative_slack 0.0
   FLAT shift fast min worst_slack 0.02590727705694079 total_negative_slack 0.0

The top's scan outputs in the mission mode, from the same runs:

.. code-block:: text

   port          slow setup   slow hold   fast setup   fast hold
   scan_out[0]   +0.391       +4.181      +0.904       +3.771
   scan_out[1]   +0.270       +4.290      +0.852       +3.818
   scan_out[2]   +0.262       +4.297      +0.849       +3.820

``scan_out[2]`` went from +0.017 to +0.262 ns. The least hold, +0.026 ns at the fast corner, is the front-end input
``fe0_data[3]`` into ``u_input_stage/port_data_q[3]`` (flat-13: +0.030 ns on the same kind of path); its budget counts
from the flat mean, which the lanes' registers set, while the front-end registers are clocked later.

Scan shift on the final database (``scripts/scan_shift.sh --stage 6_final --level baq_top``) passed through all four
chains: 11,618, 11,618, 11,622 and 1,182 flops.
