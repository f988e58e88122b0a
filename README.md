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
something, and [runs/baq_top_final.png](runs/baq_top_final.png) shows the routed top.

## Status

**RTL freeze: commit a3ddfa8.** From there on an RTL change needs a reason from a report, a review or a failing
test. The lane was laid out from commit 3191625, whose synthesized lane netlist is byte-identical to the frozen one.

Figures are from the sign-off runs of both levels on the databases of lane-route-4 and top-route-2 (flow of commit
f30552e and, for the top's bank clocks, 92ad494's parent), unless a row names another run. Neither level is signed
off: the lane misses by 4 ps of setup, 3 ps of slew at one SRAM pin, and the register-level part of the RTL proof,
and the top waits on the lane. Every miss stands in [signoff/pending](signoff/pending).

| target | limit | measured | run |
|---|---|---|---|
| lane throughput (`FIGURE tile_cycles`) | 2,048 cycles a tile | 2,048 | `signoff` bench, both levels |
| coder width (`FIGURE coder_width`) | 4 to 8 | 8 | `signoff` bench |
| tile cycles x coder width | at most 16,384 | 16,384 | goal `lane_tile_cycles` |
| demand to budget, alone / three ahead | 11 / 14 cycles | 11 / 14 | distributor unit simulation; header cycles left 1,462 to 1,459 in `+test=workload` |
| lane logic cells (size check) | at most 48,000 (1.5 x 32,000) | 44,071 (46,987 with buffers and ties) | `signoff` size, lane |
| top's own logic cells | at most 36,000 (1.5 x 24,000) | 9,885 with buffers and ties | `signoff` size, top |
| lane setup / hold, extracted, all modes and corners | 0 / 0 | -0.004 ns (1 endpoint) / +0.052 ns | `signoff` slack, lane |
| top setup / hold, extracted, lanes as views | 0 / 0 | +0.248 ns / +0.051 ns | `signoff` slack, top |
| flat setup / hold, both levels, both modes and corners | 0 / 0 | -0.004 ns (the lane's path, in all four) / -0.003 ns (top input ports, fast corner) | runs/flat-1.rst |
| lane core, fixed at RTL freeze | 54% of the frozen netlist | 1,473.12 x 1,474.20 um; 61.5% as routed | runs/lane-area.rst |
| top die | not capped | 4,017 x 3,451 um, 400 um keep-out clear | `make check-floorplan` logic, top-route-2 |
| static IR drop, lane / top | 1.0% / 1.5% | 0.144% / 0.136% (supplies fed over the block pins) | `signoff` ir |
| power, typical corner, workload | none | 85.6 mW a lane, 19.7 mW the top's own | `signoff` power |
| routing violations, antennas | none | 0 / 0 at both levels | `signoff` routing, antenna |
| DRC | clean | lane clean (862 rules, banks as black boxes); top run killed for memory in its last part, see below | `signoff` drc |
| LVS | clean | lane clean; top clean outside the lanes, lanes not yet shown clean | `signoff` lvs |
| equivalence, final netlist to synthesized | proved | proved at both levels | `signoff` equiv |
| final netlist to RTL | proved | outputs and bank inputs proved; 1,645 lane registers unmatched | `signoff` rtl |
| testbench line / branch coverage | 90% / 90% | 100% / 99.8% (top), 100% / 99.7% (lane) | `signoff` coverage |
| mutants caught, all / control | 85% / 70% | 90% / 85% at both levels | `signoff` mutants |
| testbench on the final netlists, 3 random starts and all ones | every run passes | 12 of 12 at each level | `signoff` gatesim |
| scan shift through every chain | pattern out after chain length | 4 of 4 chains at each level on the final databases | `scripts/scan_shift.sh --stage 6_final` |
| no unknown control output after reset (four-state) | none | none in 8,250 cycles | `scripts/xcheck.sh +cycles=8000` at a3ddfa8 |

Closed: the specification and reference model, the RTL of both levels (frozen), the self-checking testbench with
coverage and mutants, constraints for both modes, the flow from synthesis to GDS and timing views at both levels with
a scripted ECO stage, the lane's DRC and LVS, IR drop and power at both levels, and flat timing of both levels.

Open:
- Lane timing: one path misses setup by 4 ps and one bank input misses slew by 3 ps after one ECO round. A second
  plain round on a copy made setup -0.073 ns, so the ECO needs more setup margin; the top must then be rebuilt on
  the new lane views.
- Lane RTL proof: sign-off proves all outputs and bank inputs equal to the RTL, but 1,645 registers' next states stay
  unproved, because register names of one-element arrays and merged equal registers differ between the RTL and the
  netlist, and one register's reset differs (probably a merged register; not traced yet). Synthesis that keeps the
  RTL's names needs a new layout.
- Top: the ring_clk chain's lockup latch stands at its port, so its clock pin sees 206 ps of slew against 150 ps at
  the typical corner. Its LVS inside the lanes and its levels check wait for the lane to pass. Its DRC run was
  killed for memory in its last part (other runs beside it). The metal rules that finished gave 12,288
  metal1_pin_Offgrid markers, all inside the kit's 256x48 SRAMs within the lanes, which the lane's own run keeps as
  black boxes and the top's run does not; if a clean run confirms that, it is a row for the sign-off tool. The well
  rules found two NW.b1 markers (well width under 1.8 um) along the top edges of the
  two lower output buffer banks, where the first row stood 2 um away. The flow now keeps rows two rows (7.56 um)
  above and below every macro. That change came after top-route-2; in top-route-3 the top routed clean with it and
  met setup and hold after its ECO, but the ECO stage then stopped on a cloned clock gate
  (`clonenet_1_u_buffer3/capture_clk`) whose parasitics its session could not find. The clone exists before the
  clock tree, although no repair command is allowed to clone gates any more; where it comes from is not yet found.
- Lane area: the lane's core is fixed from the frozen netlist at 54%. Measured on the routed lane the same core is at
  61.5%; taken at 54% of the routed area it would be about 1,572 um square. Which measure the 54% rule means is
  open with the customer.
- The lane is about three times the plan's estimate of 16,000 cells, because the azimuth pass runs 24 lifting step
  units every cycle. The top die is 4,017 x 3,451 um against the plan's 2,760 x 2,740 um, since the lanes are larger
  and the spine had to widen to 1,000 um for the output buffer banks.
- Flat, the top's input ports are 3 ps short of hold at the fast corner, since the port budgets then count from the
  mean clock arrival of every register, the lanes' included. The top alone has +0.051 ns there.
- Six mutants survive at each level; the reasons are in [runs/testbench.rst](runs/testbench.rst).
- `make signoff` has not run through from a clean checkout; this session's runs were made stage by stage.

## Use

The project needs the machine's OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog 13, KLayout,
Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT` and ORFS under `$FLOW_HOME` (only its platform files are
read), and the sign-off command `signoff`, which judges every level.

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: quick sign-off groups (lock, design, bench, coverage, and mutants at the top), the lane through global placement, the early checks of both levels, and the floorplan check with its bad input |
| `make cts` | both levels through synthesis, floorplan, placement with scan, repair and clock tree |
| `make signoff` | every level to GDS and its hand-off views, `signoff` at each level, flat timing, the scan shift on the final databases and the four-state run; it has not run through from a clean checkout yet |
| `make cells` | each unit synthesized alone, for its cell count |
| `scripts/xcheck.sh` | four-state Icarus run of `baq_top`; fails on any unknown control output after reset |
| `python3 model/gen_cases.py` | regenerates the testbench cases in tests/cases/ from the reference model |

`build/` is made by hand as a link to a folder under `/var/cache`, so that a checkout laid anew finds its earlier
databases; CI makes its own empty folder.
