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
[doc/design_review.rst](doc/design_review.rst). What the chip must provide around the top is in
[doc/integration.rst](doc/integration.rst). [runs/runs.rst](runs/runs.rst) lists every run that decided something,
and [runs/baq_top_final.png](runs/baq_top_final.png) shows the routed top. The pictures are of lane-route-12 and
top-route-16, drawn by scripts/picture.tcl.

## Status

**RTL freeze: commit a3ddfa8.** From there on an RTL change needs a reason from a report, a review or a failing
test; there has been none. Synthesis changed twice after freeze: from commit 0d062e8 registers keep the RTL's names
(runs/rtl-names.rst), and from commit ef200c0 every optimisation runs with -keepdc, so that registers loaded with a
constant stay registers. The lane then has 8,362 flip-flops and 46,997 logic cells (runs/lane-area.rst).

The lane's port budgets were rebudgeted once from flat timing (commit 773730a, runs/rebudget.rst): 4.0 ns outside the
lane on the sample ports, 3.7 ns on budget and credits, 3.8 ns on the coded stream and demand, and 20 ns on the ring,
each halfway between the measured needs of the top and the lane. Figures are from lane-route-12, top-route-16 and
flat-9, on those budgets at commit 1a3ec2d. The lane was built from a fresh clone with `make signoff THREADS=8` up to
its routed ECO, which missed setup by 0.048 ns on a single-size driver (lane-route-11). Commit 1a3ec2d lets the ECO
buffer such a driver, and the ECO was run again on the same routed lane (lane-route-12, +0.180 ns). The top was then
rebuilt from its floorplan on lane-route-12's views with `make views THREADS=8` (top-route-16), and the checks of
`make signoff` were run side by side by hand, with its commands (the lane's `signoff run` with -j 4). **`SIGNOFF PASS
baq_lane`**, 30 checks. **`SIGNOFF PASS baq_top`** on top-route-16, 31 checks, its levels check reading the lane's
PASS, after the top's cell area was recorded again (runs/signoff.csv, commit 13ef6ba). **Flat timing passes** in both
modes at both corners: mission setup +0.001 ns at the slow corner and hold +0.054 ns at the fast one. The scan shift,
the four-state run and the strict antenna screen at both levels passed, and the bad inputs of the scan shift, the
four-state run, flat timing and the antenna screen failed as they must. `make signoff THREADS=8` then ran in one piece
from a fresh clone at commit f1ff510 (runs/clean-3.rst). It rebuilt both levels byte for byte as lane-route-12 and
top-route-16 (their GDS files apart from date records), and gave **`SIGNOFF PASS baq_lane`** and **`SIGNOFF PASS
baq_top`** with the same figures, flat timing passed with the same slacks, and the scan shift and the four-state run
passed, and their bad inputs failed as they must. Its strict antenna screen and the bad inputs of the screen and of
flat timing passed or failed as they must, so **the design is signed off at commit f1ff510: `make signoff` passed in
one piece from a fresh clone**. Commits after f1ff510 add `make ir-endfed` and change documents and run records only.

| target | limit | measured | run |
|---|---|---|---|
| lane throughput (`FIGURE tile_cycles`) | 2,048 cycles a tile | 2,048 | `signoff` bench, both levels |
| coder width (`FIGURE coder_width`) | 4 to 8 | 8 | `signoff` bench |
| tile cycles x coder width | at most 16,384 | 16,384 | goal `lane_tile_cycles` |
| demand to budget, alone / three ahead | 11 / 14 cycles | 11 / 14 | distributor unit simulation; header cycles left 1,462 to 1,459 in `+test=workload` |
| lane logic cells (size check) | at most 48,000 (1.5 x 32,000) | 46,997 | `signoff` size, lane |
| lane setup / hold, extracted, all modes and corners | 0 / 0 | +0.180 ns / +0.053 ns | `signoff` slack, lane-route-12 |
| top setup / hold, extracted, lanes as views | 0 / 0 | +0.129 ns / +0.059 ns | `signoff` slack, top-route-16 |
| flat setup / hold, both levels, both modes and corners | 0 / 0 | +0.001 ns / +0.054 ns | flat-9 on top-route-16, runs/rebudget.rst |
| lane port budgets, rebudgeted once from flat timing | slack per port and instance before and after | before (flat-8) and after (flat-9) in runs/rebudget.rst; lane alone at least +0.92 ns of setup and +0.05 ns of hold at its ports | `scripts/lane_ports.tcl`, `scripts/port_table.py` |
| lane core, fixed at RTL freeze | 54% of the frozen netlist | 1,473.12 x 1,474.20 um; 64.8% as routed | runs/lane-area.rst; `signoff` placement, lane-route-12 |
| top die | not capped | 4,017 x 3,451 um, 400 um keep-out clear | `make check-floorplan` logic |
| static IR drop, lane / top | 1.0% / 1.5% | 0.130% (lane-route-12) / 0.145% (top-route-16), each with its supply pins held ideal; fed only where the supply arrives, the top 0.676% (straps fed at the die edge) and each lane 0.132% (fed at the top's vias), runs/ir-endfed.rst | `signoff` ir; `make ir-endfed` |
| power, typical corner, workload | none | 97.9 mW a lane (lane-route-12); 414.8 mW for the top with its four lanes, of which the views of the lanes and the top's SRAMs give 391.8 mW (top-route-16, an estimate) | `signoff` power |
| routing violations, antennas | none | 0 / 0 at both levels | `signoff` routing, antenna |
| DRC | clean | clean on lane-route-12 and top-route-16, the lanes and the top's SRAMs as black boxes at the top; density checked at neither level, and no metal fill in either GDS | `signoff` drc |
| LVS | clean | clean at both levels, the lanes inside the top included | `signoff` lvs |
| equivalence, final netlist to synthesized | proved | proved at both levels | `signoff` equiv |
| final netlist to RTL | proved | proved at both levels | `signoff` rtl |
| clock slew, typical corner | 150 ps | within at both levels | `signoff` clocks |
| testbench line / branch coverage | 90% / 90% | 100% / 99.7% (lane), 100% / 99.8% (top) | `signoff` coverage |
| mutants caught, all / control | 85% / 70% | lane 90% / 85% (27 of 30, 17 of 20), top 93.3% / 85% (28 of 30, 17 of 20) | `signoff` mutants |
| testbench on the final netlists, 3 random starts and all ones | every run passes | 24 of 24 at each level | `signoff` gatesim |
| scan shift through every chain | pattern out after chain length | 4 of 4 chains at each level on the final databases (lane 2,702 / 2,702 / 2,704 / 254 flops, top with its lanes 11,616 / 11,620 / 11,622 / 1,182) | `scripts/scan_shift.sh --stage 6_final` |
| no unknown control output after reset (four-state) | none | none in 65,999 output samples | `scripts/xcheck.sh +cycles=4000` |
| strict antenna screen (stricter copy of the kit's deck) | ratio at most 110% of the kit's limit | lane 8 markers, top 50 markers, none failing | `scripts/antenna_strict.sh` on lane-route-12 and top-route-16 |

`.ci/run` passed from a clean clone with an empty HOME at commit 3750570 (`ci: 4 passed, 0 failed`, run niced
beside the sign-off runs); later commits change only documents and run records.

Closed: the specification and reference model, the RTL of both levels (frozen), the self-checking testbench with
coverage and mutants, constraints for both modes, the flow from synthesis to GDS and timing views at both levels with
a scripted ECO stage, the hand-off views of both levels and the integration notes, the sign-off of both levels (every
check), the final netlists proved against the RTL at both levels, clock trees within their slew limit at both levels,
IR drop and power, scan shift through every chain, the lane's port budgets rebudgeted once from flat timing, flat
timing in both modes at both corners after the rebudget, the strict antenna screen, IR drop with the supply fed only
where it arrives, and `make signoff` in one piece from a fresh clone at commit f1ff510 with SIGNOFF PASS at both
levels (runs/clean-3.rst).

Open:
- Flat mission setup has +0.001 ns on the top's `scan_out[2]`, a scan path that the functional SDC times with 30% of
  the period. Flat, that budget counts from the mean clock arrival over the registers of both levels, not of the
  top alone.
- The routed ECO's `repair_design` sees no wire on the nets that it creates (EST-0027). On top-route-12 it put a
  buf_1 600 um from a lane pin and left 0.54 ns of slew there. The top now repairs slews to 65% of each limit before
  routing, so that the ECO finds nothing electrical to repair, but the hazard stays in the ECO.
- In the ECO, `repair_timing -hold` can stop after an undone move (RSZ-0064) and read global-route estimates from
  then on. The ECO therefore puts delay cells at the endpoints that it leaves short (6 on top-route-16).
- The lane's test_mode input presents 0.15 pF, most of it the lane's own wire from its east edge, since the lane's
  flow gives a port under case analysis no buffer; the top buffers it with a buf_8 beside each lane's pin.
- Lane area: the lane's core is fixed from the frozen netlist at 54%. Measured on the routed lane the same core is at
  64.8%. Which measure the 54% rule means is open with the customer.
- The lane is about three times the plan's estimate of 16,000 cells, because the azimuth pass runs 24 lifting step
  units every cycle. The top die is 4,017 x 3,451 um against the plan's 2,760 x 2,740 um, since the lanes are larger
  and the spine had to widen to 1,000 um for the output buffer banks.
- Mutants that survive are listed in [runs/testbench.rst](runs/testbench.rst).

## Use

The project needs the machine's OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog 13, KLayout,
Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT` and ORFS under `$FLOW_HOME` (only its platform files are
read), and the sign-off command `signoff`, which judges every level.

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: quick sign-off groups (lock, design, bench, coverage, and mutants at the top), the lane through global placement, the early checks of both levels, and the floorplan check with its bad input |
| `make cts` | both levels through synthesis, floorplan, placement with scan, repair and clock tree |
| `make signoff` | every level to GDS and its hand-off views, `signoff` at each level, flat timing, the scan shift on the final databases, the four-state run and the strict antenna screen; run from a clean checkout as the Status says |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, abstract LEF, Liberty at three corners, netlist, DEF, parasitics and both modes' SDC (doc/interface.rst, Hand-off views) |
| `make antenna-strict` | the stricter antenna screen on both levels' GDS (`make antenna-strict-bad` is its bad input) |
| `make ir-endfed` | static IR drop fed where the supply arrives: the top's TopMetal2 straps only at the west and east die edges, each lane instance only at the top's vias onto its pins (runs/ir-endfed.rst) |
| `make flat` | flat timing of the top with its four lanes, both modes, slow and fast corners (`make flat-bad` is its bad input) |
| `make xcheck` | the four-state run (`make xcheck-bad` is its bad input) |
| `make cells` | each unit synthesized alone, for its cell count |
| `scripts/lane_ports.tcl` | the lane alone at each port against its own budgets, the lane's side of the rebudget (runs/rebudget.rst) |
| `scripts/xcheck.sh` | four-state Icarus run of `baq_top`; fails on any unknown control output after reset |
| `python3 model/gen_cases.py` | regenerates the testbench cases in tests/cases/ from the reference model |

`build/` is made by hand as a link to a folder under `/var/cache`, so that a checkout laid anew finds its earlier
databases; CI makes its own empty folder.
