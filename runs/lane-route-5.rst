Lane with RTL register names (lane-route-5)
===========================================

lane-route-5 is the lane from synthesis to its routed ECO with the flow of commit e910e8c: synthesis that keeps the
RTL's register names (runs/rtl-names.rst, variant E), lockup latches of clk chains at their ports and the ring_clk
chain's beside its last flop, slew margin 25%, and a routed ECO aiming 0.10 ns past zero. It ran from a clean
checkout by ``make signoff`` at eight threads, in a build folder of its own. The RTL is the frozen one.

Two earlier starts of the same build were stopped:

- At commit 9c5eda8 every lockup latch stood beside its chain's last flop, and the stitcher wired the wrong port to
  each latch (a variable left over from the chain heads). ``make check-floorplan`` in CI failed on it: no scan output
  driven by a lockup latch, 0 of 8,195 flops on chains. Fixed in 0d35c93.
- At commit 0d35c93 the latches stood beside their last flops and were wired right, but after placement repair the
  lane's ``scan_out[0]`` missed its 2.15 ns func-mode output budget by 0.896 ns: the latch launches on the falling
  edge and the wire to the port was 1.4 mm long. Commit e910e8c keeps clk chains' latches at their ports.

Stages
------

Slack at the slow corner for setup and at the fast corner for hold, as the flow's stage reports give them. Up to
detailed routing they rest on placement or global-route parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - placement repair
     - +0.037 / 0
     - -0.093 (before hold repair)
   * - clock tree
     - -0.203 / -3.280
     - +0.047
   * - global route
     - -0.784 / -166.9
     - -0.001
   * - repair on global routes
     - -0.613 / -55.5
     - +0.050
   * - detailed route (0 violations, 1,223 s)
     - -0.141 / -1.429
     - +0.047
   * - ECO on extracted wires, start
     - -0.411 / -17.5
     - -0.029
   * - ECO, end
     - -0.304 / -10.0
     - +0.052

Every failing path at the end runs from the one-hot subband select (``u_subband_stats/sum_select``) through the
16-way select of the sums of squares and the 27-bit accumulate into ``update_sumsq`` and the accumulators. The worst
one's capture clock arrived 0.297 ns ahead of its launch clock: the select sits behind the sum gate, whose branch
came late, and the captures behind the update gate, whose leaf came early.

What it decided
---------------

Commit 7e89c84 takes the sum gate's clock from a tree net 0.30 ns earlier (the paths into the select come from a
decoder and have slack to spare) and raises the placement and clock-tree repair margin to 0.30 ns, since the
extracted lane read up to 0.6 ns worse than the placed one. On lane-route-5's placement alone, the clock tree stage
with the early sum gate gave -0.158 / -0.240 ns instead of -0.203 / -3.280 ns. A copy of lane-route-5 from its
placement with the 0.30 ns margin alone reached -0.502 / -40.6 ns after repair on global routes (against -0.613 /
-55.5 ns); it was stopped during detailed routing.

The build went on to the lane's GDS and timing views, and the top's build on them was stopped in detailed
routing. No sign-off ran on it.
