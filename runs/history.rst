Sign-off history
================

The RTL froze at commit a3ddfa8. From there on an RTL change needs a reason from a report, a review or a failing
test, and there has been none. Synthesis changed twice after freeze. From commit 0d062e8 registers keep the RTL's
names (rtl-names.rst), and from commit ef200c0 every optimisation runs with -keepdc, so that registers loaded with a
constant stay registers. The lane then has 8,362 flip-flops and 46,997 logic cells (lane-area.rst).

The lane's port budgets were rebudgeted once from flat timing (commit 773730a, rebudget.rst): 4.0 ns outside the
lane on the sample ports, 3.7 ns on budget and credits, 3.8 ns on the coded stream and demand, and 20 ns on the ring,
each halfway between the measured needs of the top and the lane.

The lane was built from a fresh clone with ``make signoff THREADS=8`` up to its routed ECO, which missed setup by
0.048 ns on a single-size driver (lane-route-11). Commit 1a3ec2d lets the ECO buffer such a driver, and the ECO was
run again on the same routed lane (lane-route-12, +0.180 ns). The top was then rebuilt from its floorplan on
lane-route-12's views with ``make views THREADS=8`` (top-route-16), and the checks of ``make signoff`` were run side
by side with its commands (the lane's ``signoff run`` with -j 4). Both levels reached SIGNOFF PASS, the lane with 30
checks and the top with 31, its levels check reading the lane's PASS, after the top's cell area was recorded again
(signoff.csv, commit 13ef6ba). Flat timing passed in both modes at both corners (flat-9), and the scan shift, the
four-state run and the strict antenna screen at both levels passed, with their bad inputs failing as they must.

``make signoff THREADS=8`` then ran in one piece from a fresh clone at commit f1ff510 (clean-3.rst). It rebuilt both
levels byte for byte as lane-route-12 and top-route-16 (their GDS files apart from date records) and gave SIGNOFF PASS
at both levels with the same figures. Flat timing passed with the same slacks, the scan shift, the four-state run and
the strict antenna screen passed, and every bad input failed as it must. The design was signed off at f1ff510.

Commits after f1ff510 added ``make ir-endfed`` (ir-endfed.rst), which judges IR drop with the supply fed only where
it arrives, and ``.ci/run`` passed from a clean clone with an empty HOME at commit 3750570.

For release 1.0 the lane's limits gained its fixed outline (2,216,700 to 2,216,900 um2) and aspect ratio (0.95 to
1.05), the lane was synthesized once at ``CODER_WIDTH`` = 4 for its cell count (cells.rst), and ``make handoff``
gathers the hand-off files. Both levels were judged again on the same databases (release-1.rst).

Release 1.0.1 added SDCs resolved for a timer without ``sdc.tcl`` to the hand-off (resolved-sdc-1.rst). Release 1.1
rebuilt the top around a 540 um spine with the four banks in one column (top-floorplan-3.rst). Its first full layout
missed port skew on three downlink registers, which the clock script now moves onto tree nets nearer the port
registers' mean, together with the scan lockup latches, and the routed ECO buffers every lane scan output
(top-route-24.rst). One ``make signoff`` from a fresh clone of c2a2c05 then signed off both levels (clean-5.rst).

After release 1.1 the top's ``clk`` got a placed distribution (top-clock-1.rst, top-clock-2.rst). Two faults then
needed both levels laid out again (top-route-31.rst): a tile start in the cycle of a tile's last range write started
that tile's azimuth pass on the reused pair, and the slow and fast extractions scaled capacitance alone. On the way,
the routed ECO gained a buffer beside far clock pins and an antenna diode beside each SRAM input that climbs above
Metal3, and the top's lockup latches a smaller lead. lane-route-19 and top-route-33 signed off at both levels.

The top's bench reads the status bytes only after tiles have run, so a lane whose running flag came out of reset set
passed it. A second bench of the top now reads every node's registers before the first tile start and after each
reset, and sign-off's faults check plants that fault and sees the bench fail (testbench.rst, Status bench). Sign-off's
slow and fast corners were given the flow's own extraction rules. One ``make signoff`` in a fresh clone then signed
off both levels on main (clean-6.rst).
