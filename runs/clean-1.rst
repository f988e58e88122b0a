Clean build and sign-off of both levels (lane-route-9, top-route-11, flat-6)
===========================================================================

``make signoff THREADS=8`` ran from a fresh clone at commit d6610a3, in an empty build folder on a new
machine. The lane (lane-route-9) and the top (top-route-11) were built from synthesis to GDS and views, and
then the make ran ``signoff`` at each level, flat timing, the scan shift on the final databases, the four-state
run and the strict antenna screen with their bad inputs. Both levels reached GDS and views in about an hour,
and the make had ended when it was next looked at, at 16:14 UTC.

Both levels reproduced the stage figures of the previous builds exactly. The only change of flow against
lane-route-8 and top-route-10 is the routed ECO (commits 0cdc998 and 0c9358b), which now repairs hold below the
level's hold margin and, where setup is met, repairs hold alone.

.. list-table::
   :header-rows: 1

   * - stage
     - lane setup WNS / TNS (ns)
     - lane hold (ns)
     - top setup WNS / TNS (ns)
     - top hold (ns)
   * - placement repair
     - +0.187 / 0
     - +0.025
     - +0.053 / 0
     - -0.277
   * - clock tree
     - -0.133 / -0.215
     - +0.035
     - +0.017 / 0
     - +0.093
   * - global route
     - -0.327 / -19.0
     - +0.040
     - -0.413 / -2.6
     - -0.325
   * - repair on global routes
     - -0.238 / -5.4
     - +0.050
     - -0.217 / -0.2
     - -0.071
   * - detailed route (0 violations at both levels)
     - +0.090 / 0
     - +0.034
     - +0.378 / 0
     - -0.077
   * - extracted, ECO start
     - +0.201 / 0
     - +0.017
     - +0.161 / 0
     - -0.095
   * - final, after the ECO
     - +0.201 / 0
     - +0.054
     - +0.181 / 0
     - +0.084

The lane's ECO inserted 11 hold buffers and nothing else (``Inserted 11 hold buffers``, 13 endpoints below the
0.05 ns margin), so the lane's fast-corner hold went from +0.017 to +0.054 ns. The top's ECO started with two
slew and one capacitance miss and ran electrical, setup and hold repair. It ended at +0.084 ns of hold, short of
its 0.10 ns aim but met.

Results
-------

.. code-block:: text

   SIGNOFF PASS baq_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS baq_top: 31 passed; not applicable: frozen, rebuilt, faults
   FLAT func slow max worst_slack -0.14899548683225494 total_negative_slack -0.19824231706216328
   FLAT func fast min worst_slack 0.003682276809916157 total_negative_slack 0.0
   SCAN SHIFT PASS
   PASS: 65999 output samples, none X or Z
   ANTENNA STRICT PASS: 10 markers, 0 failing, in .../baq_lane/6_final.gds, 41 rules run
   ANTENNA STRICT PASS: 10 markers, 0 failing, in .../baq_top/6_final.gds, 41 rules run

The bad inputs of the scan shift and of the strict antenna screen failed, as they must. The shift-mode flat
runs met setup and hold (+5.806 / +0.067 ns at the slow corner, +6.647 / +0.004 ns at the fast one).

Flat timing misses setup (flat-6)
---------------------------------

Flat, the mission mode misses setup at the slow corner by 0.149 ns, on four paths. Each is a scan link between
two lanes: the lockup latch at the end of a lane's chain launches on the falling edge, and the first flop of the
next lane's chain captures on the next rising edge. The worst runs from ``u_lane2/scan_lockup_2`` through the
top's ``place5586`` (sg13g2_buf_2) into ``u_lane3/scan_in[2]``, where the lane's own hold buffer
``hold21598`` (sg13g2_dlygate4sd3_1) takes 1.24 ns. The lane-to-lane links of the other chains are near zero as
well (+0.002 ns into lane 1, +0.036 ns into lane 3 on chain 0). flat-5 had +0.211 ns on the same link.

The top's sign-off passed because it times the lanes by their views, and read +0.432 ns for the same path. The
views' setup and hold constraints are scalars, written with an ideal edge at every lane input, while the top
drives ``u_lane3/scan_in[2]`` with a 1.34 ns edge (0.401 pF on a sg13g2_buf_2). Timed alone with its extracted
wires, the lane loses 0.51 ns of setup slack at that input when the edge goes from 0 to 1.34 ns, and 0.14 ns at
0.25 ns. Of the 204 lane input pins at the top, 26 see an edge above 1.0 ns (the slowest 2.05 ns, at
``u_lane3/ring_in_data[1]``), so the views are optimistic wherever the top leaves a long wire on a small driver.

The fix that follows, not yet run: the slow views are written with the largest edge allowed at every data input
(0.25 ns), so that their setup constraints hold for any edge up to it, the fast views keep an ideal edge, which
is the worst case for hold, and every data input of the views carries that limit as ``max_transition``, so
that the top's repair buffers the long wires and sign-off's slew check holds the top to it. The change touches
only the lane's views and so rebuilds the top from its floorplan. Neither that run nor its flat timing has been
made.

``scripts/flat_timing.tcl`` prints the slack and does not fail on a negative one, so ``make signoff`` finished
with this miss and did not report it as a failure. The miss stands in signoff/pending.
