Testbench: coverage and mutants
==============================

The twelve runs of ``tb/baq_top_tb.sv`` pass at both levels under ``signoff run --only lock,design,bench``. The
lane is tested where it stands, by the top's bench through ``dut.u_lane0`` and its three copies. Twelve runs is the
limit, so every new test goes into an existing run.

The figures below are from commit 36a040c, run with
``signoff run -j 3 signoff/baq_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/top`` and the
same with ``signoff/baq_lane.toml`` and ``--out build/signoff/lane``. The runs take 28 s of wall time together in
sign-off's top bench, on a loaded machine.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - top
     - 100% (1,269 of 1,269)
     - 99.786% (466 of 467)
     - 28 of 30
     - 17 of 20
   * - lane
     - 100% (937 of 937)
     - 99.706% (339 of 340)
     - 27 of 30
     - 17 of 20

At commit 3d52eed, with the status bench below in coverage and mutants, the same commands (the top's with
``faults`` too) gave the same figures and the same survivors. Sign-off's notes give the design's own bench alone
these scores as well, which is what binds at a release.

The same command at commit 06c8b88, before this round, gave 27 of 30 and 17 of 20 at both levels, with the same
line and branch figures. The mutant draw did not move, since no RTL changed. The top gains top 14, and the lane's
scores are unchanged, because none of its survivors shows at a port (see below).

The one uncovered branch at each level is the ``else`` of ``FRONT_ALLOCATE: if (alloc_done)`` in
``rtl/baq_tile_control.sv``. The state is entered only on ``alloc_start``, and ``alloc_done`` is ``alloc_start``
one cycle later, so no input reaches it. No exclusion is configured.

Status bench
------------

``tb/baq_top_tb.sv`` reads the status bytes only after tiles have run, so a lane whose running flag came out of
reset set (``running <= 1'b1`` in the reset branch of ``rtl/baq_tile_control.sv``) passed all twelve runs. The top's
bench is kept as it stands since release 1.0, so the test that was missing is a second bench of the top,
``tests/status/baq_status_tb.sv``, written from the specification's register tables and its rules for flags and
resets. It drives the front-end ports directly, reuses the bench's ring master, and runs once in about 0.5 s:

- After power-on, with the core still in reset and then released, every readable register of the five nodes holds
  its reset value, FLAGS waits for fresh status from a configured core, and the lanes' STATE reads 0x01.
- The running flag is set by an accepted tile start, stays set when the enable is cleared, is cleared by a start
  that the disabled lane refuses, and stays clear when the lane is enabled again until its next start.
- A core reset alone keeps the ring's configuration and the last status copy, with FLAGS at 0, and after it STATE
  reads 0x01 and the counters 0. A ring reset alone clears the frozen bytes and the configuration, and the next copy
  brings back each core's running flag and counters.

The bench is signoff's ``[[extra_bench]]`` in both levels' configurations, so coverage and mutants run it. At a
release those two checks count the design's own bench alone. The fault ``running_reset``
(``tests/cases/faults/running_reset.patch``) is the change above, planted by signoff's faults check, which runs
``scripts/status_bench.sh`` (``make status-bench``) on a clean copy and on the faulted one. At commit 3d52eed:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 108 s
   running_reset: the command exited with 1 and printed 'STATUS BENCH FAIL'

With the fault the bench reads STATE 0x03 where 0x01 is expected on all four lanes, once after power-on and once
after the core reset (8 mismatches). In a copy of the project with the fault planted by hand,
``signoff run -j 4 signoff/baq_top.toml --only design,bench`` passed all 16 items, the twelve runs of the top's bench
among them. The drawn mutants do not include this fault, so the scores did not move.

Tests added in this round
-------------------------

- ``test=core_reset`` now has a second, short core reset after the long one. ``rst_n`` is sampled low at a single
  rising edge. It falls two cycles after the lanes take the last sample of line 2 of the third tile, when range
  lifting's end-of-line flush for that line is under way, and while the second tile is in its azimuth pass. The
  first tile must have reached the downlink whole by then. As after the long reset, the first cycle after the
  release carries a tile start (captured at E1 and dropped by the input hold), a change of ``dl_ready`` and a ring
  read, and the case is then played again and checked word by word, cycles_left and the status registers included.
- ``test=ring_access`` ends with 16 status timing trials, four per lane. Each trial queues a read of the lane's
  TILES_LO, a read of the top's ID and a second read of TILES_LO, and then drives a lone tile start so that the tile
  count changes 112 to 119 ns before the ring edge at which the first read is sampled. That edge is the third ring
  edge after the change. The count crosses to the node through a two-flop synchronizer, so the first read must
  return the old count. The second read is sampled more than 8 ring cycles after the change and must return the new
  one.

The tile starts of the timing trials are driven from a rising edge of ``clk``. A tile start driven from a ring
edge is shorter than a core cycle and was lost at the port register in a first version of the short reset phase,
so every new phase starts on a rising edge of ``clk``.

The status timing trials kill top 14, whose status destination captures while the synchronized request is 1. It
takes the word loaded at the falling toggle one or two ring edges after the load, before the request has crossed
the synchronizer. In a hand-made copy of that mutation in all four lanes, five of the 16 trials read the new
count early, on every lane.

Survivors
---------

Except where noted, each survivor was also simulated with the new bench, as a hand-made copy of the mutation in a
copy of the RTL under ``build/dev`` (``+dev_mutant=N`` selects it). All 12 runs pass with each of them unless stated
otherwise.
Where the draw names one instance, the copy mutates every instance of the same parameters, which is a superset.

- Top 11: an azimuth hold-register clock gate clocked on the inverted edge. The register loads half a cycle early
  from data that is already stable. The write-back takes a hold word at least four cycles before the next column
  pair reloads it, so the early load never changes a written word. Not simulated.
- Top 17: a tile-buffer bank's ``A_REN`` is also high on writes, so the SRAM writes through to its output. The
  capture flop takes that value, but the read return selects the bank that was read two cycles earlier, and a bank
  serves one request per cycle, so no read ever returns it. Simulated with ``A_REN`` high on writes in every bank of
  every lane.
- Top 94: a subband's demand term is rewritten in every cycle. After its last update it is rewritten with the same
  sum and floor. Between a clear and the tile's first write it takes a value from the previous tile, which the
  tile's own writes replace before the close, because every pass writes all 16 subbands.
- Top 103: the coder's "all groups issued" flag is never set. The reads it lets through after the last group are
  killed at the second read stage by the final take, or thrown away by a rewind to the last group.
- Top 105: range lifting's level-1 ``low_valid`` loses its reset. It reloads from ``delta_valid``, which the reset
  clears at once, and every flop that reads it is held in reset through the first edge. A synchronized reset holds
  the logic for at least two edges, so both designs are equal from the first edge on. Only a reset pulse with no
  clock edge in it, which needs ``test_mode`` = 1, keeps the stale valid, and then it only leads to a range write
  that the next tile of that pair overwrites before anything reads it. Simulated with the short reset.
- Lane 11: the lane's ring input loses the reset of its frame-boundary flag. The ring input ahead of a lane is 0 in
  the first cycle after release, so the original sets the flag at the same edge. No input from the top reaches it.
  Not simulated.
- Lane 16: bit 1 of the stream label in the flush shift of azimuth level 2 is inverted. The draw names the shift's
  read port, not the stage. The copy inverts it at the first stage only, and the label and the data read with it
  still change together.
- Lane 17: the flush valid shift register of azimuth level 2 loses its reset. After a short reset a pending flush
  still fires, but it only loads azimuth hold registers and ``gamma_last``. The next azimuth pass cannot start until
  a complete tile has been taken, at least 2,046 cycles later, and it loads every hold word from its own lifting
  before writing it back. The stale ``gamma_last`` is used again only as the left neighbour of pair 0, where delta
  takes 2 d[0]. Simulated with the short reset, which hits range and azimuth flushes in progress.
- Lane 90: range lifting's ``u_level2.beta_gamma`` stuck at 1. Its extra step writes columns 15, 31, 47 and 63
  early in a line, and the line's own end-of-line writes overwrite them. Its tile-done pulse comes about 110 cycles
  before the tile's last sample, when the tile control does not yet wait for it.
- Lane 100: range lifting's tile-done fires without a write. The write registers show line 15 and column 15 without
  a write only after a tile's last write, when the tile control no longer waits for it.
- Lane 110: ``alpha_index >= 4`` stuck at 1 in ``beta_gamma`` of azimuth level 1 adds a gamma step for pair 0. In
  the copy every run stops on the RTL's own assertion "flush meets a gamma step" in ``baq_lift_line``. Sign-off
  simulates mutants without assertions, and there the lane's outputs do not change.

No check was weakened or removed, and no new check fails on the design.

Earlier rounds
--------------

Before the round at commit 35801a6 the top failed mutants at 25 of 30 and the lane's control score was 15 of 20.
The bench then gained a ring reset whose frame runs across the release, short tiles that end a window in the cycle
the budget arrives, a downlink held low until the tile-end queues fill, a quarter-rate ``dl_ready``, a tile start
after the input hold-off but before the lanes are configured, and a ring reset in test mode.

Gate-level runs
---------------

``signoff``'s gate-level check runs the twelve runs on a level's synthesized and final netlists, each from three
random starts and from all ones. In the sign-off of lane-route-12 (commit 1a3ec2d) all 24 items passed at the lane.
In the sign-off of top-route-16 (commit f1ff510) all 24 passed at the top, where the check reads the top's gates with
the four lanes as RTL. The first runs, at commit ad3a964, had passed on both synthesized netlists and could not run
on the final ones, which did not exist yet.