Testbench: coverage and mutants at commit 35801a6
=================================================

The twelve runs of ``tb/baq_top_tb.sv`` pass at both levels under ``signoff run --only lock,design,bench``. The
lane is tested where it stands, by the top's bench through ``dut.u_lane0`` and its three copies. All runs together
take 16.6 s of simulation in sign-off's top bench.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - top
     - 100% (1,262 of 1,262)
     - 99.785% (465 of 466)
     - 27 of 30
     - 17 of 20
   * - lane
     - 100% (930 of 930)
     - 99.705% (338 of 339)
     - 27 of 30
     - 17 of 20

Before this round the top failed mutants at 25 of 30 and the lane's control score was 15 of 20. The bench gained a
ring reset whose frame runs across the release, short tiles that end a window in the cycle the budget arrives,
a downlink held low until the tile-end queues fill, a quarter-rate ``dl_ready``, a tile start after the input
hold-off but before the lanes are configured, and a ring reset in test mode.

The one uncovered branch at each level is the ``else`` of ``FRONT_ALLOCATE: if (alloc_done)`` in
``rtl/baq_tile_control.sv``. The state is entered only on ``alloc_start``, and ``alloc_done`` is ``alloc_start``
one cycle later, so no input reaches it. No exclusion is configured.

Survivors
---------

Each survivor was analysed by reading the RTL and the run logs; none is proved equivalent.

- Top 11: an azimuth hold-register clock gate clocked on the inverted edge. The register loads half a cycle early
  from data that is already stable and is read cycles later, which a zero-delay simulation does not show.
- Top 14: the status handshake captures while the synchronized request is 1 rather than on each toggle. Every word
  is still captured, a few ring edges apart, and no ring read can be timed to one cycle across the crossing.
- Top 17: a bank's read enable is also high on write cycles. Only the SRAM output after a write changes, and no read
  uses it. Sign-off's set-aside analysis did not finish at this size.
- Top 94: a subband's demand term is refreshed every cycle. It rewrites an unchanged value.
- Top 103: the coder's "all groups issued" flag is never set. The extra reads it allows are dropped by the final
  take or by a rewind.
- Top 105: a valid flop in range lifting loses its reset. It reloads every clock from a stage that is reset, so it
  differs only in the first clock of a reset.
- Lane 11: the lane's ring input loses the reset of its frame-boundary flag. A lane's ring input never sees a frame
  running across the release, because everything upstream is in the same reset. Reaching it needs a bench that
  drives a lane's ring input directly.
- Lane 16: one bit of the stream label in the azimuth flush is inverted. The label and the data read with it change
  together.
- Lane 17: the flush valid shift register loses its reset. It empties within 5 clocks of any reset, and the bench's
  resets are longer. A shorter reset was not tried.
- Lane 90 and 110: an extra gamma step for the first pair. It is probably overwritten by the end-of-line flush; this
  was not analysed to the end.
- Lane 100: range lifting's tile-done fires without a write. This happens only after a tile's last write, when the
  tile control no longer waits for it.

A later look at the survivors (commit d6610a3, ``--only lock,design,bench,coverage,mutants`` at both levels,
the same scores) read each mutation against a copy of the RTL with every lane output compared each cycle:

- Lane 90 is range lifting's ``u_level2.beta_gamma`` stuck at 1. Its extra step writes columns 15, 31, 47 and 63
  early in a line, and the line's own end-of-line writes overwrite them. Its tile-done pulse comes at least about
  110 cycles before the tile's last sample, when the tile control does not yet wait for it. Sample gaps of 1 to
  13 cycles left every output equal. No allowed input shows it.
- Lane 11: the ring input ahead of a lane is 0 in the first cycle after release, so the original sets the flag
  at the same edge. No input from the top reaches it.
- Lane 16, lane 17 and lane 110 were argued to change no output but were not simulated to the end, and the short
  reset for lane 17 was not run. Top 17 reads as ``write`` stuck at 0 in one bank's ``read_data`` logic.
- The bench has 12 runs, its limit, so a new test must go into an existing run. No bench change was made.

Gate-level runs
---------------

``signoff run signoff/baq_lane.toml --only gatesim`` at commit ad3a964 ran all twelve runs on the lane's synthesized
netlist (lane-synth-2) from three random starts and from all ones, and every one passed. The same check on the
final netlist could not run, because the lane has no routed database yet, so the check as a whole failed. At the
top (``signoff run signoff/baq_top.toml --only gatesim``, same commit) the twelve runs also passed on the top's
synthesized netlist from all four starts, with the lanes as RTL, and the final netlist was likewise missing.
