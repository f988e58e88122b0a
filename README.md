# Lynchet-BAQ

Lynchet-BAQ is the four-channel wavelet-packet block-adaptive quantizer of an InSAR payload, built on IHP SG13G2
at 140 MHz. Each receive channel has a lane (`baq_lane`, a hardened partition placed four times) that cuts its
samples into tiles of 16 lines by 64 range samples, runs a two-level 9/7 wavelet packet along range and azimuth,
measures the 16 subbands and bit-plane codes the tile against a budget. The subsystem top (`baq_top`) splits the
downlink rate across the lanes every tile, buffers each lane's coded words and merges them into one 32-bit stream
of segments with CRC-16. A register ring on its own 25 MHz clock reaches the top and every lane.

![Top level after its clock tree: four lanes, the spine with the output buffers, the band above for the front-end buses](runs/baq_top_cts.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their fixes are in
[doc/design_review.rst](doc/design_review.rst). [runs/runs.rst](runs/runs.rst) lists every run that decided
something.

## Status

Figures are from commit 43d1976 unless the row names another run. Timing before routing rests on placement
parasitics and is an estimate. The design is **not signed off**: no level has been routed to GDS and the full
`signoff` run has not been made at either level.

| target | limit | measured | run |
|---|---|---|---|
| lane throughput (`FIGURE tile_cycles`) | 2,048 cycles a tile | 2,048 | testbench `+test=workload`, `signoff --only bench` |
| coder width (`FIGURE coder_width`) | 4 to 8 | 8 | testbench `+test=workload` |
| tile cycles x coder width | at most 16,384 | 16,384 | goal `lane_tile_cycles` |
| demand to budget, alone / three ahead | 11 / 14 cycles | 11 / 14 | distributor unit simulation; header cycles left 1,462 to 1,459 in `+test=workload` |
| lane logic cells (size check) | at most 48,000 (1.5 x 32,000) | 44,118 | lane-synth-2 |
| lane cells against the plan's estimate | 16,000 (estimate) | 44,118 | lane-synth-2, see below |
| top's own logic cells | at most 36,000 (1.5 x 24,000) | 9,887 | top-place-2 |
| lane setup slack after the clock tree, slow corner | 0 (issue target -0.36 ns before routing) | -0.277 ns | lane-synth-2 |
| top setup slack after the clock tree, slow corner | 0 (issue target -0.36 ns before routing) | -0.067 ns (estimate, lane abstract) | top-place-2 |
| lane utilization at global placement | 54% | 56.0% of a 1,471 x 1,474 um core | lane-synth-2, `make check-floorplan` |
| testbench line / branch coverage | 90% / 90% | 100% / 99.8% (top), 100% / 99.7% (lane) | `signoff --only coverage` at 35801a6 |
| mutants caught, all / control | 85% / 70% | 90% / 85% at both levels | `signoff --only mutants` at 35801a6 |
| keep-out, pin sides, macro orientation, scan chains | floorplan rules | pass | `make check-floorplan` |
| scan shift through every chain, lane / top | pattern out after chain length | pass, 4 of 4 chains at each level (after the clock tree) | `make scan-shift` at 6d48c5f |
| testbench on each level's synthesized netlist, 3 random starts and all ones | every run passes | 12 of 12 runs pass at each level; no final netlist yet | `signoff --only gatesim` at ad3a964 |
| no unknown control output after reset (four-state) | none | none in 8,250 cycles | `scripts/xcheck.sh +cycles=8000` |
| lane setup / hold on global routes, after repair | 0 | -0.925 / -0.030 ns (estimate) | lane-route-1 |
| lane detailed routing | no violation | stopped at 4,128 router violations after pass 5 | lane-route-1 |
| setup and hold, both modes, routed and extracted | 0 | not run | |
| static IR drop, lane / top | 1.0% / 1.5% | not run | |
| DRC, LVS, antennas | clean | not run | |

Closed: the specification and reference model, the full RTL of both levels, the self-checking testbench with
coverage and mutants, constraints for both modes, and the flow through the clock tree at both levels.

Open:
- Routing, GDS, extraction and the full sign-off at both levels, flat timing across both levels and the port
  slack table, the power grid's IR drop, DRC and LVS. The lane's first detailed route stalled at about 4,000
  violations, mostly on Metal2 in front of the banks' pins ([runs/lane-route-1.rst](runs/lane-route-1.rst)), and
  setup on the global routes is still about 1 ns short in the azimuth lifting, with about 0.6 ns of clock skew
  where clock nets run around the banks. Each bank channel admits only its capture registers, so every other net
  into it enters at its 80 um east end; wider channels, or tie cells made inside the channel, are the next
  floorplan change. At the top, the output-buffer banks fill 417 um of the 460 um spine, and a trial global route
  of the top overflowed by 923 at the upper pair. scripts/flat_timing.tcl is written for the flat timing and the
  port slack table but has not run, since no level has extracted parasitics yet.
- The lane is about three times the plan's estimate of 16,000 cells, because the azimuth pass runs 24 lifting step
  units every cycle to finish in 545 cycles. The lane core is therefore about 1,470 um square at 54% utilization
  and the top die about 3,510 x 3,480 um (as floorplanned on the first lane), against the plan's 1,140 um and 2,760 x 2,740 um. The specification
  carries the corrected sizes as estimates.
- After scan stitching the top kept each old `scan_out[k]` net, driven by two dead placement buffers and no longer
  on its port, so a netlist written from the top's database showed two drivers on every `scan_out[k]`. The top's
  repair stage now removes such buffers (11 on the current placement); the top has not been placed again since, so
  the scan shift result above still rests on the script renaming those nets in its own copy.
- Six mutants survive at each level; the reasons are in [runs/testbench.rst](runs/testbench.rst).

## Use

The project needs the machine's OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog 13, KLayout,
Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT` and ORFS under `$FLOW_HOME` (only its platform files are
read), and the sign-off command `signoff`, which judges every level.

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: quick sign-off groups (lock, design, bench, and mutants at the top), the lane through global placement, the early checks of both levels, and the floorplan check with its bad input |
| `make cts` | both levels through synthesis, floorplan, placement with scan, repair and clock tree |
| `make signoff` | every level to GDS and its hand-off views, `signoff` at each level, flat timing, the scan shift on the final databases and the four-state run; written, but it has not run through yet |
| `make cells` | each unit synthesized alone, for its cell count |
| `scripts/xcheck.sh` | four-state Icarus run of `baq_top`; fails on any unknown control output after reset |
| `python3 model/gen_cases.py` | regenerates the testbench cases in tests/cases/ from the reference model |

`build/` is made by hand as a link to a folder under `/var/cache`, so that a checkout laid anew finds its earlier
databases; CI makes its own empty folder.
