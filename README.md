# Lynchet-BAQ

Lynchet-BAQ is the four-channel wavelet-packet block-adaptive quantizer of an InSAR payload, on IHP SG13G2 at
140 MHz. Each receive channel has a lane (`baq_lane`, hardened once and placed four times) that cuts its samples into
tiles of 16 lines by 64 range samples, runs a two-level 9/7 wavelet packet along range and azimuth, measures the 16
subbands and bit-plane codes the tile against a budget. The subsystem top (`baq_top`) shares the downlink rate among
the lanes every tile, buffers each lane's coded words and merges them into one 32-bit stream of segments with CRC-16.
A register ring on its own 25 MHz clock reaches the top and every lane.

<img src="runs/baq_top_route_33.png" width="480" alt="Routed top on main: four lanes in two columns, the four output buffer banks in one column in the 540 um spine">

The routed top on main (top-route-33) with its four lanes, drawn by scripts/picture.tcl with the signal wires.

The design is specified in the [Lynchet-BAQ specification](doc/spec.rst), its ports and registers in the [Lynchet-BAQ
interface](doc/interface.rst), the review findings in the [Lynchet-BAQ design review](doc/design_review.rst), and what the chip
must provide around the top in the [Lynchet-BAQ integration notes](doc/integration.rst).
[runs/runs.rst](runs/runs.rst) lists every run that decided something, and [runs/history.rst](runs/history.rst) tells
how the design reached sign-off.

## Results

The figures of main come from clean-6 (runs/clean-6.rst): `make views THREADS=8` from a fresh clone of a27e086 in an
empty build folder (lane-route-20, top-route-34), and `make signoff THREADS=8` in that clone at commit 94cb97c, whose
changes touch no stage's inputs. Both levels gave SIGNOFF PASS, and flat timing (flat-19), scan shift, the four-state
run and the strict antenna screen passed. The flow's final figures equal those of lane-route-19 and top-route-33,
which were built from the same inputs in the working checkout, so the edge-fed IR, clock report and hand-off figures
of those runs (runs/top-route-31.rst) stand for main. They were not run again in clean-6. `.ci/run` passed at f3aa5b5
from a fresh clone with an empty environment (`ci: 5 passed, 0 failed`, 16 min 32 s). Main is not a release. Release
1.1 is commit c2a2c05, whose figures come from one `make signoff` from a fresh clone (clean-5, runs/clean-5.rst), and
release 1.0's are those of runs/release-1.rst and clean-3.

| target | limit | release 1.0 | release 1.1 | main | run (main) |
|---|---|---|---|---|---|
| lane throughput | 2,048 cycles a tile | 2,048 | 2,048 | 2,048 | `signoff` bench, lane-route-20 |
| coder width, tile cycles x width | 4 to 8, at most 16,384 | 8, 16,384 | 8, 16,384 | 8, 16,384 | `signoff` bench and goals, lane-route-20 |
| lane logic cells | at most 48,000 | 46,997 | 46,997 | 47,072 | `signoff` size, lane-route-20 |
| lane outline, aspect ratio | 2,216,700 to 2,216,900 um2, 0.95 to 1.05 | 2,216,824 um2 (1,488.48 x 1,489.32 um), 0.9994 | the same | the same | `signoff` goals, lane-route-20 |
| top die | at most 12.3 mm2 (release 1.1) | 4,017.12 x 3,451.14 um, 13.86 mm2 | 3,557.28 x 3,451.14 um, 12.28 mm2 | the same as 1.1 | `make check-floorplan-top`, top-route-34 |
| top spine, between the lane columns | at most 540 um (release 1.1) | 1,000 um | 540 um | 540 um | `make check-floorplan-top`, top-route-34 |
| lane setup / hold, all modes and corners | 0 / 0 | +0.180 / +0.053 ns | +0.180 / +0.053 ns | +0.162 / +0.048 ns | `signoff` slack, lane-route-20 |
| top setup / hold, lanes as views | 0 / 0 | +0.129 / +0.059 ns | +0.209 / +0.096 ns | +0.443 / +0.099 ns | `signoff` slack, top-route-34 |
| port registers within the mean clock arrival, top | 0.5 ns | passed | 0.365 ns (a front-end input register) | 0.389 ns (a lockup latch, which leads on purpose) | `signoff` clocks, top-route-34 |
| flat setup / hold, both modes and corners | 0 / 0, 0.020 ns aimed | +0.001 / +0.054 ns | +0.169 / +0.026 ns | +0.162 / +0.057 ns | flat-19 |
| static IR drop, lane / top | 1.0% / 1.5% | 0.130% / 0.145% with ideal supply pins; 0.132% / 0.676% fed only where the supply arrives | 0.130% / 0.179% with ideal supply pins; 0.132% / 0.684% fed only where the supply arrives | 0.146% / 0.149% with ideal supply pins; 0.148% / 0.674% fed only where the supply arrives | `signoff` ir, lane-route-20 and top-route-34; `make ir-endfed` on lane-route-19 and top-route-33 |
| power, typical corner, workload | none | 97.9 mW a lane, 414.8 mW for the top with its lanes | 97.9 mW a lane, 414.8 mW for the top with its lanes | 97.2 mW a lane, 406.7 mW for the top with its lanes | `signoff` power, lane-route-20 and top-route-34 |
| DRC, LVS, antennas | clean | clean at both levels | clean at both levels | clean at both levels | `signoff` drc, lvs, antenna |
| final netlist to synthesized and to RTL | proved | proved at both levels | proved at both levels | proved at both levels | `signoff` equiv, rtl |
| line / branch coverage | 90% / 90% | 100% / 99.7% lane, 100% / 99.8% top | 100% / 99.7% lane, 100% / 99.8% top | 100% / 99.7% lane, 100% / 99.8% top | `signoff` coverage |
| mutants caught, all / control | 85% / 70% | lane 90% / 85%, top 93.3% / 85% | lane 90% / 85%, top 93.3% / 85% | lane 90% / 85%, top 93.3% / 85% | `signoff` mutants |
| testbench on the final netlists | every run passes | 24 of 24 at each level | 24 of 24 at each level | 24 of 24 at each level | `signoff` gatesim |
| scan shift through every chain | pattern out after chain length | 4 of 4 chains at each level | 4 of 4 chains at each level (top: 11,618, 11,618, 11,622 and 1,182 flops) | 4 of 4 chains at each level (top: 11,619, 11,617, 11,622 and 1,182 flops) | `scripts/scan_shift.sh --stage 6_final`, top-route-34 |
| no unknown control output after reset | none | none in 65,999 output samples | none in 65,999 output samples | none in 65,999 output samples | `make xcheck` |
| strict antenna screen | at most 110% of the kit's ratio | none failing at either level | none failing at either level (top: 22 markers) | none failing (lane: 10 markers, top: 10 markers) | `make antenna-strict` |

Power figures rest on the kit's SRAM Liberty views and, at the top, on the lanes' own views, so they are estimates.

## Status

**Main** holds release 1.1 with these changes, and is signed off at both levels (lane-route-20, top-route-34):

- The top's `clk` has a placed distribution (Lynchet-BAQ specification, Clocks and the SRAM read path): a trunk and
  matched branches to the four lane pins, with the tree builder only below its taps, padded to the lanes' registers'
  mean. runs/top-clock-1.rst traces release 1.1's late clock and runs/top-clock-2.rst the trials. It was planned as
  release 1.2, which has not been declared.
- A tile start that the lane accepts in the cycle of the older tile's last range write now drops that tile without
  starting its azimuth pass, which had run over the new tile's range writes. An allocation in the cycle of its
  successor's start now takes that start's window (`cycles_left` 2,047, not 4,095). The testbench's `early` and
  `aligned` runs fail on the earlier RTL at these two cases.
- Each corner's extraction scales resistance and capacitance per layer and pattern as the kit's minimum and maximum
  rule sets do, in place of capacitance alone (runs/top-route-31.rst). On the same lane database this took 26 ps of
  setup at the slow corner and 5 ps of hold at the fast one.
- A second bench of the top, `tests/status/baq_status_tb.sv`, reads every node's registers after power-on, through
  the lane's running flag being set and cleared, and after a core reset and a ring reset alone, before any tile
  start, where the top's bench never reads them (runs/testbench.rst, Status bench). It counts for coverage and
  mutants at both levels, and sign-off's faults check plants the lane's running flag set out of reset and sees
  `make status-bench` fail on it.
- Sign-off's slow and fast corners take the flow's own extraction rules (`[[corner]]` with `rcx`), which move wire
  resistance as well as capacitance, in place of its default of capacitance alone scaled by 1.12 and 0.88. The lane's
  sign-off slack is now the flow's own, +0.162 / +0.048 ns (runs/clean-6.rst).
- The routed ECO puts a buffer beside any register clock pin whose edge is over 0.2 ns at the slow corner (a lockup
  latch had 179.5 ps at the typical corner against sign-off's 150), an antenna diode beside each SRAM input whose
  net climbs above Metal3 (the strict screen read 222.7 against its 220 on a bank's address gate), and the top's
  lockup latches lead the reference by 0.25 ns, not 0.4 (sign-off's port skew read 0.517 ns against 0.5, and
  reads 0.389 ns on top-route-34).

Clock arrivals of `clk` in flat timing without derate, slow / fast corner, on the flow's corner extractions:

| figure | target of the distribution | release 1.1 (rebuilt) | top-route-33 |
|---|---|---|---|
| `clk` pin to the lanes' clock pins, slow | at most 1.8 ns | 2.44 to 2.76 ns | 1.43 to 1.45 ns |
| spread of the lane pins | at most 0.15 ns | 0.33 / 0.15 ns | 0.02 / 0.02 ns |
| top's own registers, mean, slow | at most 4.2 ns | 4.77 ns | 3.38 ns (1.43 ns fast) |
| top's registers against the lanes' mean, listed offsets out | within 0.25 ns | -0.51 to +0.50 / -0.25 to +0.20 ns | -0.18 to +0.37 / -0.13 to +0.10 ns, 27 registers over 0.25 ns at the slow corner |

**Release 1.1** is commit c2a2c05, tagged `v1.1`. It narrows the top's spine from 1,000 to 540 um and stands the four output buffer
banks in one column in it, which takes the top die from 13.86 to 12.28 mm2 (Lynchet-BAQ specification, Top die). The
lane, its layout and every constraint set are release 1.0's. `make signoff THREADS=8` from a fresh clone of that
commit in an empty build folder ended with exit 0 after 2 h 57 min: SIGNOFF PASS at both levels, and flat timing,
scan shift, the four-state run and the strict antenna screen passed, with each `-bad` input rejected (clean-5). Its
netlists and DEFs equal those of lane-route-15 and top-route-27 byte for byte. `.ci/run` passed at c2a2c05 from a
clean clone with an empty HOME (`ci: 5 passed, 0 failed`), and `signoff run --release` on top-route-27 gave SIGNOFF
PASS. `make handoff` delivers the new top's views with resolved SDCs that agree with sign-off's reading within 1 ps,
and the integration notes give its outline, pins, keep-out, supply and clock figures. Later commits change the
documents, the run records and the `make ir-endfed` guard only, and `.ci/run` passed again at 211f689.

**Release 1.0.1** is commit 15b30a7, tagged `v1.0.1`, with release 1.0's databases and the resolved hand-off SDCs
(runs/resolved-sdc-1.rst).

**Release 1.0** is commit 574d31b, tagged `v1.0`, signed off with `signoff run --release` at both levels
(runs/release-1.rst), on a top die of 4,017.12 x 3,451.14 um with a 1,000 um spine.

Closed: specification and reference model, the frozen RTL of both levels, the self-checking testbench with coverage
and mutants, constraints for both modes, the flow from synthesis to GDS and timing views, sign-off of both levels,
flat timing, scan shift, the four-state run, the strict antenna screen, IR drop fed where the supply arrives, the
hand-off folder with resolved constraints, the compact top of release 1.1 with its floorplan held by the floorplan
check in CI, the top's placed `clk` distribution with its flat clock report (`make clock-report`,
`make clock-report-bad`), the tile start in the cycle of a range-done and in the cycle of an allocation, the
corner extractions with the kit's ratios in the flow and in sign-off, the status bench with its fault, and
`make signoff` from a fresh clone on main (clean-6).

Open:
- At the slow corner with the flow's corner extraction, 27 of the top's 2,423 registers of `clk` lie more than 0.25 ns
  after the lanes' registers' mean (to +0.37 ns, most in the ring node, the budget distributor and the core
  reset synchronizer), against the distribution's target (`make clock-report` reports the miss). The fast corner is within
  0.13 ns. The distribution is padded on estimates with the clock wires at Metal4's resistance, and the lane's
  insertion is the view's clock-tree path less 0.18 ns, calibrated on flat timing (runs/top-clock-1.rst).
- Port skew of `clk` is 0.389 ns (limit 0.5, aim 0.25), at a lockup latch that leads on purpose. Its lead of 0.25 ns
  is set on estimates, and sign-off reads it 0.14 ns larger.
- The banks' clock pins come 0.18 to 0.34 ns ahead of the reference at the slow corner against 0.5 aimed at, since
  they take the nearest tree net by arrival; the banks' own buffers at their pin edges stalled detailed routing
  (top-clock-2, trial G). Inside the trees below the taps the long-wire, far-sink and fanout corrections still act on
  `clk`, ahead of the padding, which counts them.
- The routed ECO's `repair_design` sees no wire on the nets that it creates (EST-0027), and its hold repair can stop
  after an undone move (RSZ-0064), so it places delay cells at the endpoints left short. At the top it also reroutes a
  bank's whole pin field once one of its nets is touched (DRT-1231 otherwise).
- The lane's `test_mode` input presents 0.15 pF, which the top buffers beside each lane's pin.
- The lane is about three times the plan's 16,000 cells and the top die 3,557 x 3,451 um against the plan's
  2,760 x 2,740 um (Lynchet-BAQ specification, Cells and Top die).
- Mutants that survive are listed in [runs/testbench.rst](runs/testbench.rst).
- At a release, sign-off's coverage and mutants count the top's own bench alone, which reads no status before the
  first tile start and passes with the lane's running flag set out of reset. There the status bench acts only through
  the faults check.
- Density and metal fill are left to the chip (Lynchet-BAQ integration notes, Checks left to the chip).
- The resolved SDCs were read by OpenSTA and OpenROAD only, and their typical-corner files were written but not timed.
  The source SDCs, read with `sdc.tcl` in OpenSTA alone, choose other reference pins and move the slack by up to
  1.7 ps on top-route-33 (15.7 ps in clean-5).
- At `CODER_WIDTH` = 4 the liftings' and statistics' cell counts moved by up to 44 cells, though they take no
  parameter from the width. The cause was not traced (runs/cells.rst).
- The top's excepted endpoints are 296 (300 in release 1.1): the bounds from `rst_n` and `ring_rst_n` each cover one
  endpoint more on the stock tree (runs/top-clock-2.rst). Sign-off does not list those endpoints, so they were not
  named.
- `signoff run --release` has not been run on main, and `make handoff`, `make ir-endfed` and `make clock-report`
  were not run again in clean-6. Runs repeat at a fixed thread count on one machine, not across machines: the lane
  rebuilt from release 1.1's commit on a later machine differed from lane-route-15.

## Use

The project needs OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog 13, KLayout, Python 3 with NumPy,
the IHP SG13G2 kit under `$PDK_ROOT`, ORFS under `$FLOW_HOME` (only its platform files are read), and the sign-off
command `signoff`, which judges every level.

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: quick sign-off groups (the top's with mutants and faults), the lane through global placement, the early checks of both levels, the floorplan check of the lane and of the top's floorplan on the placed lane's abstract, both checks' bad inputs and the hand-off manifest's bad input |
| `make signoff` | every level to GDS and views, `signoff` at each level, flat timing, scan shift, the four-state run and the strict antenna screen; at eight threads 2 h 57 min in clean-5 (release 1.1), 3 h 08 min in the release check of 574d31b, and 3 h 16 min on main in clean-6 (`make views`, then `make signoff`) |
| `make handoff` | gathers the hand-off files of both levels, their resolved SDCs and the flat timing reports in `build/handoff/` with a manifest, and checks the resolved SDCs against the source SDCs (Lynchet-BAQ integration notes, Hand-off); `make handoff-sdc-bad` shows the check refusing a changed budget |
| `make views` | each level's views in `build/views/` |
| `make flat`, `make ir-endfed`, `make antenna-strict`, `make xcheck` | flat timing, IR drop fed at the edges, the strict antenna screen and the four-state run, each with a `-bad` input where it has one |
| `make clock-report`, `make clock-picture` | `clk` across the flat top at each corner against the lanes' registers' mean, held to the distribution's targets (`make clock-report-bad` shows it refusing a late lane), and a picture of a database's clock nets |
| `make status-bench` | the top's second bench, on the status registers after each reset, which sign-off's coverage, mutants and faults also run |
| `make cells`, `make coder-width-4` | each unit synthesized alone, and the lane at `CODER_WIDTH` = 4, for cell counts |
| `python3 model/gen_cases.py` | regenerates the testbench cases in tests/cases/ from the reference model |

`build/` is made by hand as a link to a folder under `/var/cache`, so that a checkout laid anew finds its earlier
databases. CI makes its own empty folder.
