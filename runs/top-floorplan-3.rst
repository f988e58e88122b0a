Compact top, first floorplan (top-floorplan-3, top-route-19 to top-route-21)
============================================================================

The compact top narrows the spine from 1,000 to 540 um and stands the four output buffer banks in one column down its
middle, two beside each pair of stream ports (Lynchet-BAQ specification, Top die). The die is 3,557.28 x 3,451.14 um,
12.28 mm2, against 4,017.12 x 3,451.14 um in release 1.0. Every run here used the lane views of lane-route-14 and the
top's synthesis of commit d858515, which release 1.0 also has.

.. image:: top_floorplan_3.png
   :width: 360
   :alt: Cell density of top-floorplan-3 after repair on global routes, banks in blue

Placement and global route
--------------------------

top-floorplan-3 ran from the floorplan to repair on global routes at four threads (commit 34d8565). Global routing
had no overflow and 1,696,111 um of wire (top-floorplan-2, the 1.0 spine: 1,687,536 um):

.. code-block:: text

   Metal2          281293         47210           16.78%             0 /  0 /  0
   Metal3          490427         72270           14.74%             0 /  0 /  0
   Metal4          695021         49372            7.10%             0 /  0 /  0
   Total          2443274        187961            7.69%             0 /  0 /  0

The worst setup path after repair on global routes lay inside the budget distributor's division (-0.137 ns, as in
release 1.0), not on a wire that the floorplan sets. top-route-19 repeated it at eight threads as the first stage of
a full build and gave the same figures to the last digit.

Clock port wire
---------------

In top-route-19 the antenna stage moved setup from -0.137 to -0.452 ns and hold from +0.096 to -0.262 ns. The
placement had not changed. The tree's root, ``clkbuf_0_clk``, stood at the middle of its sinks, (1511, 1633), about
1,630 um from the ``clk`` pin at the spine's foot, and the port alone drove that wire. The wire took four diodes and a
new route, and its load went from 0.243 to 0.362 pF. One branch of ``clk`` arrived 0.6 ns later and the other, which
leaves the same port net close to the pin, did not:

.. code-block:: text

   5_2_repair   0.318    0.318 ^ clk (in)            (to the root)
   5_3_antenna  0.921    0.921 ^ clk (in)            (to the root)

Release 1.0's top has the same long port net (root at 1,622 um from the pin) and did not need diodes on it. The top's
clock script now puts a buf_16 10 um inside each clock pin that drives the whole port net (commit 404335f,
top-route-20). With it the antenna stage left the figures as repair had them (-0.124 ns, hold +0.093 ns).

Front-end inputs and the long clock leaf
----------------------------------------

top-route-20 routed with no violation, but on extracted wires the ECO started at -0.384 ns of setup (TNS -7.5 ns) on
the front-end inputs, and hold was met there with 0.83 ns to spare at the fast corner:

.. code-block:: text

   fe3_data[9] -> u_input_stage/port_data_q[57]   slow, setup   -0.384 ns (five dlygate4sd3 cells, 3.47 ns)
                                                   fast, hold    +0.827 ns

One level of the register tree, at (1511, 1603), drove five leaf buffers at the west end of the band, 3 mm away over
lane 0, through 0.6 pF. The tree builder places no buffers over the lanes. Placement estimates read that wire short,
so hold repair at the clock tree (hold -0.576 ns there) buried the input paths under delay cells, which the extracted
wires then showed to be too many. The routed ECO sizes only, so it can't take them out. The ECO then stopped in its
incremental detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_buffer3/u_sram.u_sram/A_DIN[28] does not have access point

That pin's net had lost its wires to the ECO, and its neighbours' wires were kept. The full detailed route had reached
the same pin without a violation.

top-route-21 (commit 7aa5530) runs ``repair_clock_nets -max_wire_length 600`` after the tree (32 buffers on 18 nets). The clock tree
stage then had hold +0.067 ns instead of -0.576 ns, and global route -0.694 ns instead of -1.392 ns, before repair.
It routed with no violation, and on extracted wires the ECO started at -0.044 ns of setup and -0.098 ns of hold,
against -0.384 and -0.064 ns in top-route-20. The ECO then stopped again on DRT-1231, at bank 3's ``A_DIN[31]``.

Routed ECO and read capture registers (top-route-22)
----------------------------------------------------

The routed ECO of top-route-21 was run again by hand on a copy of its routed database, with every net on a bank whose
pins had lost a wire routed again (725 nets in place of 176, the pin fields of banks 0, 2 and 3). It routed with no
violation and ended at +0.029 ns of setup and +0.097 ns of hold, but with seven slew misses and one capacitance miss:

.. code-block:: text

   u_buffer2/u_sram.u_sram/A_DIN[9]        0.60    1.17   -0.58 (VIOLATED)
   u_lane1/scan_in[0]                      0.25    0.58   -0.33 (VIOLATED)
   u_buffer1/u_sram.u_sram/A_DOUT[6]       0.06    0.07   -0.00 (VIOLATED)

The ECO's ``repair_design`` had put ``sg13g2_buf_1`` repeaters on wires of 300 to 560 um, which it could not see
(EST-0027). ``A_DOUT[6]`` of bank 1 drove its capture register behind the bank, at (1648, 132) against a pin at
(1649, 266). Three changes followed, all for the top alone (commits 6a7bece and the one after):

- The routed ECO bars ``sg13g2_buf_1`` and ``sg13g2_buf_2`` from ``repair_design`` (``eco_dont_use``) and routes a
  bank's whole pin field again once one of its nets loses its wires (``eco_reroute_bank_pins``). The lane sets
  neither, so its ECO runs as before: rerun on lane-route-14's routed database, it gave the same netlist, DEF, LEF and
  three Liberty views (``cmp``).
- The registers on each bank's read data move in front of their pins before the first legalisation. A placement
  region for them, as in the lane, made global placement diverge (GPL-0305).
