# HATCHETFISH-JD

HATCHETFISH-JD is the joint detector of a TD-SCDMA handset modem. For each
data field it solves the zero-forcing block linear equalizer for up to 16
codes at spreading factor 16 from a serving and a neighbor cell, takes hard
decisions on the codes whose estimated SNR clears a programmed threshold,
cancels those codes from the received field and solves the remaining codes
again. The lowest threshold for 16QAM codes is programmable (`FLOOR`), and
the register banks are clock gated. The block is hardened flat as
`hatchetfish_jd` on IHP SG13G2 with a 137 MHz core clock, a 61.44 MHz
control clock and seven single-port SRAMs, at a fixed outline of
4,339.20 x 1,084.86 um.

![routed layout](runs/routed.png)

The routed design of release 2.0 (run r29), with the Metal2 and Metal3
wiring over the fill: the data, response and residual SRAMs along the north
edge, the symbol and factor SRAMs along the south edge, and the four lanes
with their register columns in the middle band. Release 2.1 is a metal-only
ECO of this layout that puts the clock gates' test pins on `scan_en`
(`runs/eco2_nets.png` shows the six nets that it rewired). Its GDS,
`build/flow/eco2/layout/hatchetfish_jd.gds` from `make eco2-gds`, is the one
handed over.

## Targets and results

The figures are those of release 2.0, from the sign-off runs r29 (`make
signoff SIGNOFF_ARGS=--record` in a clean checkout of commit `332cd3e`) and
r30 (the release run at commit `7f8891a`, the same layout), unless a row
names another run. Later commits add records, documents, tests and a
mended view script (`e8d0b6f`), none of them an input of the layout or the
sign-off. The goals of release 2.0 stand in `signoff/hatchetfish_jd.toml`
beside the locked limits.
The runs table and the run records are in `runs/`, and the release notes
(`doc/`) compare every figure with release 1.2.

| target | specification, or goal of release 2.0 | release 2.0 | run |
|---|---|---|---|
| power on the sustained workload | goal at most 90.0 mW, 15% below release 1.2's 106.38 mW | 63.68 mW, 40% below | r29 |
| synthesized cells | goal at most 110,605, release 1.2's RTL with the same settings (r27) | 93,474 | r29 |
| field cycles at 4 lanes, demapper ready | bound 12000 + 48000/LANES = 24,000; goal 23,531 unchanged | 23,531 (`wl_1_15`) | r29 |
| setup, `func` and `shift`, three corners, 5% OCV, 0.22 ns uncertainty | 7.30 ns (`clk`), 16.276 ns (`ctrl_clk`), 20 ns in `shift`; goal at least +0.054 ns | +0.171 ns (`func`, slow) | r29 |
| hold, three corners | 0 at sign-off, 50 ps in the flow; goal at least +0.030 ns | +0.089 ns (fast) | r29 |
| clock trees, port skew, clock slew | the sign-off's bars | 16 of 16 items; insertion 3.258 ns, skew 0.190 ns, port skew 0.079 ns | r29 |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's | 19 of 19 items | r29 |
| static IR drop | 3% per rail | 0.048% (0.570 mV), worst rail | r29 |
| DRC (kit decks) and LVS | clean | 3 of 3 and 11 of 11 items | r29 |
| equivalence, crossings, structure, gate simulation, RTL check | pass | all pass; structure after `fa129ca` | r29, r30 |
| routed netlist against the RTL, the project's own proof | every compare point proved | 2,497 of 2,497 | r29 |
| scan shift through every chain | every chain flushes | 8 of 8 chains | r29 |
| control outputs after reset, four states | never unknown | 6 of 6 runs | r29 |
| slice columns, now with the multiplier operand registers | every lane register in its column, in bit order | 1,366 registers a lane in 44 columns, all in place after routing | r29 |
| outline | fixed, 4,339.20 x 1,084.86 um | unchanged, utilization 51.99% | r29 |
| testbench | every run passes | 12 of 12 runs | r29 |
| mutants | 85% overall, 70% in control | 29 of 30, 20 of 20 | r29 |
| coverage | 90% of lines and branches | 99.13% and 98.42% | r29 |
| approximation against exact zero forcing | -30 dB on the test channels | 6 of 29 cases miss | `make model` |
| sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 29 checks | r30 |

## Closed and open

The sign-off command gives SIGNOFF PASS on release 2.0 with the release
bars, and every goal of the release is met: power is 40% below release 1.2,
with fewer cells and more setup and hold slack. Open or met with a weakness:

- Approximation against exact zero forcing: 6 of the 29 cases miss the
  -30 dB limit (specification, "Approximation error"). The row stays in
  `signoff/pending`, so the exit criterion "nothing pending" does not hold.
- Throughput margin: the worst field meets the bound by 469 cycles (2.0%),
  short of the 5% aim.
- Clock gating (design review R27 to R31): two enables are deeper than the
  plan's rule and meet timing with +0.35 ns; with `test_mode` on the gates'
  test pins, scan capture can't test the enable logic; two functional gates
  held open are seen only by unit benches, not by the top-level testbench.
  `make review` and `make gates` fail on these listed misses.
- A surviving mutant of the status hold-off, seen only by the periphery unit
  bench.
- The kit's extra DRC rules, which the configuration leaves out at this
  size, last ran on the layout of release 1.1 (r23, no marker), not on
  release 2.0's.
- Metal density is left to the chip's fill; the scan flush is a zero-delay
  simulation; the reset check drives idle inputs only.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of CI: testbench, coverage and mutants, the model checks, and the flow through placement with its checks, equivalence and the early sign-off |
| `make signoff` | the flow from the RTL to GDS, the sign-off command, the equivalence of the routed netlist with the RTL, the routed floorplan, scan and slice checks, the scan flush and the reset check |
| `make gds` | synthesis, floorplan, placement, clock trees, routing, the ECO stage and the GDS, each stage redone only when its inputs change |
| `make handoff`, `make check-views` | the hand-off views of a sign-off run and their check (integration notes) |
| `make function` | lock, design, testbench, coverage and mutants by the sign-off command |
| `make unit`, `make unit-mutants` | unit benches of the periphery, core and solver, and their own mutants |
| `make gates`, `make review` | every clock gate held open against the testbench, and the review benches of the clock gating |
| `make power-breakdown SIGNOFF_RUN=...`, `make bank-loads` | power by group, unit and bank of a sign-off run, and the loads of each register bank |
| `make clock-branches` | insertion delay and skew of each clock branch of the routed design |
| `make model` | reference model checks and the generated cases |
| `make picture` | `runs/placed.png` and `runs/routed.png` |

`.ci/run` installs the Python packages that the model needs and runs
`make ci`. Release 1.2 is rebuilt from its own commit, as the release notes
describe.

## Tools

The project needs the sign-off command `signoff`, which judges every target,
and the team's synthesis, layout, simulation and equivalence tools, whose
versions and steps are listed in the Tools document in `tools/`. Everything
that names those tools stands there. OpenROAD (extraction, pictures),
KLayout (GDS), Verilator and Yosys (unit and review benches) and Python 3
with NumPy and pytest (model) are used besides them.
