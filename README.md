# Lynchet-BAQ

Lynchet-BAQ is the four-channel wavelet-packet block-adaptive quantizer of an InSAR payload, built on IHP SG13G2
at 140 MHz. Each receive channel has a lane (`baq_lane`, a hardened partition placed four times) that cuts its
samples into tiles of 16 lines by 64 range samples, runs a two-level 9/7 wavelet packet along range and azimuth,
measures the 16 subbands and bit-plane codes the tile against a budget. The subsystem top (`baq_top`) splits the
downlink rate across the lanes every tile, buffers each lane's coded words and merges them into one 32-bit stream
of segments with CRC-16. A register ring on its own 25 MHz clock reaches the top and every lane.

![Routed lane: the banks in rows along the north and south edges, all ports on the east edge](runs/baq_lane_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their fixes are in
[doc/design_review.rst](doc/design_review.rst). [runs/runs.rst](runs/runs.rst) lists every run that decided
something, and [runs/baq_top_final.png](runs/baq_top_final.png) shows the routed top. Both pictures are of lane-route-7
and top-route-5, drawn by scripts/picture.tcl.

## Status

**RTL freeze: commit a3ddfa8.** From there on an RTL change needs a reason from a report, a review or a failing
test; there has been none. Synthesis changed after freeze (commit 0d062e8) so that registers keep the RTL's names,
which gives the lane 8,195 flip-flops instead of 7,892 (runs/rtl-names.rst).

Figures are from lane-route-7 and top-route-5 (flow of commit 656ff3c, runs/lane-route-7.rst and runs/top-route-5.rst)
and from `signoff` run on them (the lane's run at commit b1df7fe, the top's at 656ff3c), unless a row names another
run. `make signoff` built both from a clean checkout of commit e910e8c in one build folder; each later commit to the
flow was taken up by running `make signoff` again there, which redid the stages whose inputs had changed (the lane
from placement repair, then from its clock tree, and the top). Its sign-off steps were then run by hand with the two
levels side by side, the same commands as the Makefile's. Neither level is signed off: the lane misses setup by 0.043
ns and part of the RTL proof, and the top waits on the lane and on a DRC run of its own. Every miss stands in
[signoff/pending](signoff/pending).

| target | limit | measured | run |
|---|---|---|---|
| lane throughput (`FIGURE tile_cycles`) | 2,048 cycles a tile | 2,048 | `signoff` bench, both levels |
| coder width (`FIGURE coder_width`) | 4 to 8 | 8 | `signoff` bench |
| tile cycles x coder width | at most 16,384 | 16,384 | goal `lane_tile_cycles` |
| demand to budget, alone / three ahead | 11 / 14 cycles | 11 / 14 | distributor unit simulation; header cycles left 1,462 to 1,459 in `+test=workload` |
| lane logic cells (size check) | at most 48,000 (1.5 x 32,000) | 44,892 | `signoff` size, lane |
| lane setup / hold, extracted, all modes and corners | 0 / 0 | -0.043 ns (3 endpoints) / +0.050 ns | `signoff` slack, lane |
| top setup / hold, extracted, lanes as views | 0 / 0 | +0.320 ns / +0.045 ns (flow's final report; the sign-off's slack check passes) | `signoff` slack, top |
| flat setup / hold, both levels, both modes and corners | 0 / 0 | -0.043 ns (the lane's path) / -0.028 ns (top input ports, fast corner) | runs/flat-2.rst |
| lane core, fixed at RTL freeze | 54% of the frozen netlist | 1,473.12 x 1,474.20 um; 63.1% as routed | runs/lane-area.rst, lane-route-7 |
| top die | not capped | 4,017 x 3,451 um, 400 um keep-out clear | `make check-floorplan` logic |
| static IR drop, lane / top | 1.0% / 1.5% | 0.153% / 0.18% (the top's from its VSS analysis log) | `signoff` ir |
| power, typical corner, workload | none | 95.5 mW a lane | `signoff` power |
| routing violations, antennas | none | 0 / 0 at both levels | `signoff` routing, antenna |
| DRC | clean | lane clean (banks as black boxes); top: no marker in the well, front-end and metal rules and three of six extra-rule parts except 12,288 metal1_pin_Offgrid inside the kit's 256x48 SRAMs in the lanes (a tool row, `make drc-in-macros` stands in); three extra-rule parts killed for memory | `signoff` drc |
| LVS | clean | lane clean; top clean outside the lanes, lanes not shown clean | `signoff` lvs |
| equivalence, final netlist to synthesized | proved | proved at both levels | `signoff` equiv |
| final netlist to RTL | proved | top proved; lane: every register matched, 100 undecided and one reset differing | `signoff` rtl |
| clock slew, typical corner | 150 ps | within at both levels | `signoff` clocks |
| testbench line / branch coverage | 90% / 90% | 100% / 99.7% (lane) | `signoff` coverage |
| mutants caught, all / control | 85% / 70% | passes at both levels (figures not read in these runs) | `signoff` mutants |
| testbench on the final netlists, 3 random starts and all ones | every run passes | 24 of 24 at each level | `signoff` gatesim |
| scan shift through every chain | pattern out after chain length | 4 of 4 chains at each level on the final databases | `scripts/scan_shift.sh --stage 6_final` |
| no unknown control output after reset (four-state) | none | none in 4,251 cycles | `scripts/xcheck.sh +cycles=4000` |

`.ci/run` passed from a clean clone with an empty HOME at commit 649355b (about 15 min at eight threads); later
commits change only this file.

Closed: the specification and reference model, the RTL of both levels (frozen), the self-checking testbench with
coverage and mutants, constraints for both modes, the flow from synthesis to GDS and timing views at both levels with
a scripted ECO stage, `make signoff` from a clean checkout, the lane's DRC and LVS, the top's RTL proof, clock trees
within their slew limit at both levels, IR drop and power, and flat timing of both levels.

Open:
- Lane setup: three endpoints miss by up to 0.043 ns, on the subband statistics' sums of squares (accumulator, 16-way
  select, 27-bit add). The select is clocked 0.42 ns early already. The routed ECO made setup worse (-0.019 to
  -0.043 ns), because the nets it rerouted came out slower than its repair judged. Not tried yet: delaying the update
  gate's branch, and keeping the database from before the ECO when the ECO makes setup worse.
- Lane RTL proof: every register now has a partner, but one register's reset differs
  (`u_range_lift.u_level2.prepare_stream[1]`, whose upper bit is a constant that synthesis does not keep as a
  register), and while it does, 100 undecided registers count as errors instead of resting on random runs.
- Top: LVS inside the lanes and the levels check wait for the lane to pass. The top's DRC ran 1.9 h; its well,
  front-end and metal rules and three of its six extra-rule parts finished, and the other three extra-rule parts were
  killed for memory while the lane's sign-off and other runs stood beside it. It must run alone. The metal rules gave
  12,288 metal1_pin_Offgrid markers, 768 inside each of the sixteen kit 256x48 SRAMs in the lanes and none
  elsewhere: the top's run reads those SRAMs as drawn, while the lane's own run and the top's keep the kit's macros
  as black boxes. That stays open as a `tool:` row in signoff/pending, and `make drc-in-macros` (part of
  `make signoff`) stands in: it checks that every marker of the metal rules lies inside a kit SRAM, and
  `make drc-in-macros-bad` sees it fail when one SRAM's box is left out.
- Sign-off verdicts of these runs: the lane OPEN (27 checks pass; rtl and slack open, a run at commit b1df7fe). The
  top FAIL: 25 checks pass; drc, lvs and levels are open; clocks failed only on a pending row for the clock slew that
  this build no longer needs (the row is gone since commit 3bae9ec), and record on the top's power, 20.15 mW against
  19.66 mW recorded from top-route-2.
- Lane area: the lane's core is fixed from the frozen netlist at 54%. Measured on the routed lane the same core is at
  63.1%. Which measure the 54% rule means is open with the customer.
- The lane is about three times the plan's estimate of 16,000 cells, because the azimuth pass runs 24 lifting step
  units every cycle. The top die is 4,017 x 3,451 um against the plan's 2,760 x 2,740 um, since the lanes are larger
  and the spine had to widen to 1,000 um for the output buffer banks.
- Flat, the top's input ports `fe3_data` are up to 0.028 ns short of hold at the fast corner, since the port budgets
  then count from the mean clock arrival of every register, the lanes' included. The top alone meets hold there.
- Mutants that survive are listed in [runs/testbench.rst](runs/testbench.rst).
- `runs/signoff.csv` holds lane-route-7's figures, renewed by `signoff run --only ... --record` for the checks that
  give them (placement, power, slack, size, constrained, routing), and still top-route-2's for the top, so the top's
  `record` check fails until a full run of the top records top-route-5's. (A run of the power check alone gave
  402 mW for the top, lanes included, not the full run's 20.15 mW, so it was not recorded.)

## Use

The project needs the machine's OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog 13, KLayout,
Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT` and ORFS under `$FLOW_HOME` (only its platform files are
read), and the sign-off command `signoff`, which judges every level.

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: quick sign-off groups (lock, design, bench, coverage, and mutants at the top), the lane through global placement, the early checks of both levels, and the floorplan check with its bad input |
| `make cts` | both levels through synthesis, floorplan, placement with scan, repair and clock tree |
| `make signoff` | every level to GDS and its hand-off views, `signoff` at each level, flat timing, the scan shift on the final databases and the four-state run; run from a clean checkout as the Status says |
| `make drc-in-macros` | the stand-in for the top DRC's markers inside the kit's SRAMs in the lanes, on the top's sign-off DRC report |
| `make cells` | each unit synthesized alone, for its cell count |
| `scripts/xcheck.sh` | four-state Icarus run of `baq_top`; fails on any unknown control output after reset |
| `python3 model/gen_cases.py` | regenerates the testbench cases in tests/cases/ from the reference model |

`build/` is made by hand as a link to a folder under `/var/cache`, so that a checkout laid anew finds its earlier
databases; CI makes its own empty folder.
