# Lynchet-BAQ

Lynchet-BAQ is the four-channel wavelet-packet block-adaptive quantizer of an InSAR payload, on IHP SG13G2 at
140 MHz. Each receive channel has a lane (`baq_lane`, hardened once and placed four times) that cuts its samples into
tiles of 16 lines by 64 range samples, runs a two-level 9/7 wavelet packet along range and azimuth, measures the 16
subbands and bit-plane codes the tile against a budget. The subsystem top (`baq_top`) shares the downlink rate among
the lanes every tile, buffers each lane's coded words and merges them into one 32-bit stream of segments with CRC-16.
A register ring on its own 25 MHz clock reaches the top and every lane.

<img src="runs/baq_top_final.png" width="480" alt="Routed top: four lanes in two columns around the spine, the output buffer banks across it">

The routed top of top-route-16 with its four lanes, drawn by scripts/picture.tcl.

The design is specified in the [Lynchet-BAQ specification](doc/spec.rst), its ports and registers in the [Lynchet-BAQ
interface](doc/interface.rst), the review findings in the [Lynchet-BAQ design review](doc/design_review.rst), and what the chip
must provide around the top in the [Lynchet-BAQ integration notes](doc/integration.rst).
[runs/runs.rst](runs/runs.rst) lists every run that decided something, and [runs/history.rst](runs/history.rst) tells
how the design reached sign-off.

## Results

The layouts are lane-route-12 and top-route-16, built at commit 1a3ec2d and rebuilt byte for byte by `make signoff`
from a fresh clone at commit f1ff510 (runs/clean-3.rst). The sign-off figures are from release-1, which judged the
same databases under the current limits at commits 99d8b71 to a95c0f2 (runs/release-1.rst).

| target | limit | measured | run |
|---|---|---|---|
| lane throughput | 2,048 cycles a tile | 2,048 | `signoff` bench, release-1 |
| coder width, tile cycles x width | 4 to 8, at most 16,384 | 8, 16,384 | `signoff` bench and goals, release-1 |
| lane logic cells | at most 48,000 | 46,997 | `signoff` size, release-1 |
| lane outline, aspect ratio | 2,216,700 to 2,216,900 um2, 0.95 to 1.05 | 2,216,824 um2 (1,488.48 x 1,489.32 um), 0.9994 | `signoff` goals, release-1 |
| lane core at freeze, routed fill | 54% of the frozen netlist | 53.9%; routed 64.8% | runs/lane-area.rst; lane-route-12 |
| lane setup / hold, all modes and corners | 0 / 0 | +0.180 / +0.053 ns | `signoff` slack, release-1 |
| top setup / hold, lanes as views | 0 / 0 | +0.129 / +0.059 ns | `signoff` slack, release-1 |
| flat setup / hold, both modes and corners | 0 / 0 | +0.001 / +0.054 ns | flat-10 (clean-3) |
| static IR drop, lane / top | 1.0% / 1.5% | 0.130% / 0.145% with ideal supply pins; 0.132% / 0.676% fed only where the supply arrives | `signoff` ir, release-1; `make ir-endfed` (runs/ir-endfed.rst) |
| power, typical corner, workload | none | 97.9 mW a lane, 414.8 mW for the top with its lanes, both estimates (the banks' power from the kit's Liberty views, and at the top the lanes' from their own views) | `signoff` power, release-1 |
| DRC, LVS, antennas | clean | clean at both levels (SRAMs and, at the top, lanes as black boxes for DRC) | `signoff` drc, lvs, antenna, release-1 |
| final netlist to synthesized and to RTL | proved | proved at both levels | `signoff` equiv, rtl, release-1 |
| line / branch coverage | 90% / 90% | 100% / 99.7% lane, 100% / 99.8% top | `signoff` coverage, release-1 |
| mutants caught, all / control | 85% / 70% | lane 90% / 85%, top 93.3% / 85% | `signoff` mutants, release-1 |
| testbench on the final netlists | every run passes | 24 of 24 at each level | `signoff` gatesim, release-1 |
| scan shift through every chain | pattern out after chain length | 4 of 4 chains at each level | `scripts/scan_shift.sh --stage 6_final`, clean-3 |
| no unknown control output after reset | none | none in 65,999 output samples | `make xcheck`, clean-3 |
| strict antenna screen | at most 110% of the kit's ratio | none failing at either level | `make antenna-strict`, clean-3 |

## Status

**Release 1.1** is in progress and not signed off. This commit builds the compact top: a 540 um spine with the
four output buffer banks in one column, on a die of 3,557.28 x 3,451.14 um (12.28 mm2, against 13.86 mm2), held by
the floorplan check in CI (Lynchet-BAQ specification, Top die). Its best layout so far, top-route-23, was assembled
stage by stage (its routed ECO run by hand with the committed scripts), not by one run of `make signoff`, and is
drawn in [runs/baq_top_compact.png](runs/baq_top_compact.png):

| target | limit | release 1.0 | compact top | run |
|---|---|---|---|---|
| spine, die | at most 540 um, 12.3 mm2 | 1,000 um, 13.86 mm2 | 540 um, 12.28 mm2 | `make check-floorplan`, top-route-23 |
| top setup / hold after the routed ECO, lanes as views | 0 / 0 | +0.129 / +0.059 ns | +0.129 / +0.092 ns | top-route-16, top-route-23 |
| flat setup / hold, mission mode | 0 / 0, 0.020 ns aimed | +0.001 / +0.054 ns | +0.017 / +0.030 ns | flat-11, flat-13 |
| scan shift through every chain | pattern out after chain length | 4 of 4 | 4 of 4 (11,618, 11,618, 11,622 and 1,182 flops) | `scripts/scan_shift.sh`, top-route-23 |
| IR drop fed where the supply arrives, top / each lane | 1.5% / 1.0% | 0.676% / 0.132% | 0.681% / 0.132% | `make ir-endfed` steps, top-route-23 |
| top sign-off, lanes as views | SIGNOFF PASS | PASS | FAIL on port skew (0.632 ns against 0.5) and record; DRC and LVS clean | `signoff`, top-route-23 |

The run records are runs/top-floorplan-3.rst. The signed-off release remains 1.0.1; `make signoff` at this commit
builds the compact top.

**Release 1.0.1** is commit 15b30a7, tagged `v1.0.1`, where `.ci/run` passed from a clean clone with an empty HOME
(`ci: 5 passed, 0 failed`). It changes the hand-off views only. `make handoff` now also delivers each level's SDCs resolved, one
file a level, mode and corner, with every port budget's reference pin written out and nothing sourced, so a timer
without the sign-off command's `sdc.tcl` can read them. A check in `make handoff` times the delivered netlists and
parasitics with the resolved and the source SDC and finds them within 1 ps at both levels, modes and the slow and
fast corners (runs/resolved-sdc-1.rst, Lynchet-BAQ integration notes, Resolved constraints). The databases and the
sign-off figures are release 1.0's. They were rebuilt for the hand-off from a fresh checkout with the same stage and
flat figures (runs/clean-4.rst).

**Release 1.0** is commit 574d31b, tagged `v1.0`, and `.ci/run` passed there from a clean clone with an empty HOME
(`ci: 5 passed, 0 failed`). Both levels give SIGNOFF PASS with `signoff run --release` under the current limits, on
the databases that `make signoff` rebuilds from a clean checkout (release-1). A later `make signoff THREADS=8` from a
fresh clone of 574d31b in an empty build folder ended with exit 0 and gave every figure of the table above
(release-1, Release check at 574d31b).

Closed: specification and reference model, the frozen RTL of both levels, the self-checking testbench with coverage
and mutants, constraints for both modes, the flow from synthesis to GDS and timing views, sign-off of both levels,
flat timing, scan shift, the four-state run, the strict antenna screen, IR drop fed where the supply arrives, and the
hand-off folder with resolved constraints; the compact top's floorplan, held by the floorplan check in CI on the
placed lane's abstract and by `make check-floorplan-top` with its chains once placed.

Open:
- Release 1.1: one `make signoff` from a fresh clone that signs off the compact top, `signoff run --record` for the
  top's moved figures, the hand-off of the new top views with the integration notes' outline, pins and keep-out
  brought up to date, the strict antenna screen on the compact top, and the release itself. Until then the
  integration notes describe the release 1.0.1 block.
- The compact top's downlink port registers are clocked 0.63 ns before the top's mean, over sign-off's 0.5 ns, and
  its record check fails on the moved die, core and wire length. Both stand in tb/pending.
- Flat mission setup at `scan_out[2]` has +0.017 ns on the compact top, under the 20 ps aimed at. Its lockup latch is
  clocked through the input stage's gated branch, 0.63 ns after the flat mean clock arrival that the port's 2.15 ns
  budget counts from (runs/top-floorplan-3.rst). The latch can take an ungated clock at the top's mean instead.
- The compact top's edge-fed IR drop (0.681%) did not fall below release 1.0's (0.676%) as the plan expected.
- The compact top's routed ECO reroutes a bank's whole pin field once one of its nets is touched, because the
  incremental router found no access point to a bank pin otherwise (DRT-1231).
- Release 1.0's flat mission setup has only +0.001 ns on the top's `scan_out[2]`, whose functional budget counts from
  the mean clock arrival over the registers of both levels when timed flat.
- The routed ECO's `repair_design` sees no wire on the nets that it creates (EST-0027), and its hold repair can stop
  after an undone move (RSZ-0064), so it places delay cells at the endpoints left short (6 on top-route-16).
- The lane's `test_mode` input presents 0.15 pF, which the top buffers beside each lane's pin.
- The lane is about three times the plan's 16,000 cells and the top die 4,017 x 3,451 um (3,557 x 3,451 um compact) against the plan's
  2,760 x 2,740 um (Lynchet-BAQ specification, Cells and Top die).
- Mutants that survive are listed in [runs/testbench.rst](runs/testbench.rst).
- Density and metal fill are left to the chip (Lynchet-BAQ integration notes, Checks left to the chip).
- The resolved SDCs were read by OpenSTA and OpenROAD only, and their typical-corner files were written but not timed.
  The source SDCs, read with `sdc.tcl` in OpenSTA alone, choose other reference pins at the top and move its slack by
  up to 18 ps (runs/resolved-sdc-1.rst).
- At `CODER_WIDTH` = 4 the liftings' and statistics' cell counts moved by up to 44 cells, though they take no
  parameter from the width. The cause was not traced (runs/cells.rst).

## Use

The project needs OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog 13, KLayout, Python 3 with NumPy,
the IHP SG13G2 kit under `$PDK_ROOT`, ORFS under `$FLOW_HOME` (only its platform files are read), and the sign-off
command `signoff`, which judges every level.

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: quick sign-off groups, the lane through global placement, the early checks of both levels, the floorplan check of the lane and of the top's floorplan on the placed lane's abstract, both checks' bad inputs and the hand-off manifest's bad input |
| `make signoff` | every level to GDS and views, `signoff` at each level, flat timing, scan shift, the four-state run and the strict antenna screen; at eight threads 6 h 07 min in clean-3 and 3 h 08 min in the release check of 574d31b |
| `make handoff` | gathers the hand-off files of both levels, their resolved SDCs and the flat timing reports in `build/handoff/` with a manifest, and checks the resolved SDCs against the source SDCs (Lynchet-BAQ integration notes, Hand-off); `make handoff-sdc-bad` shows the check refusing a changed budget |
| `make views` | each level's views in `build/views/` |
| `make flat`, `make ir-endfed`, `make antenna-strict`, `make xcheck` | flat timing, IR drop fed at the edges, the strict antenna screen and the four-state run, each with a `-bad` input where it has one |
| `make cells`, `make coder-width-4` | each unit synthesized alone, and the lane at `CODER_WIDTH` = 4, for cell counts |
| `python3 model/gen_cases.py` | regenerates the testbench cases in tests/cases/ from the reference model |

`build/` is made by hand as a link to a folder under `/var/cache`, so that a checkout laid anew finds its earlier
databases. CI makes its own empty folder.
