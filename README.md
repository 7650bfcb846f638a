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

The routed design of release 3.0 (run r36), with the Metal2 and Metal3
wiring over the fill: the data, response and residual SRAMs along the north
edge, the symbol and factor SRAMs along the south edge, and the four lanes
with their register columns in the middle band. The GDS handed over is
`build/flow/eco/hatchetfish_jd.gds` from `make gds`.

![scan_en network and spare cells](runs/scan_en_spares.png)

The `scan_en` network of release 3.0 (spine and column roots in green, the
column trees in yellow) and its 107 spare cell groups (pink), over the
cells (r36).

## Targets and results

The figures are those of release 3.0, from its sign-off runs r38 (`make
signoff SIGNOFF_ARGS=--record` in a clean clone of commit `e988bf1`) and
r39 (the release run at commit `9f18400`), on the layout of r36, which both
rebuilt byte for byte, unless a row names another run. Later commits add
records and documents, none of them an input of the layout or the
sign-off. The goals of release 3.0 stand in `signoff/hatchetfish_jd.toml`
beside the locked limits. The runs table and the run records are in
`runs/`, and the release notes (`doc/`) compare every figure with release
2.1.

| target | specification, or goal of release 3.0 | release 3.0 | run |
|---|---|---|---|
| clock gates' test pins | on `scan_en` in the RTL, open in shift, following their enables in capture | 234 of 234; capture test: every gate seen holding with its enable low and loading with it high | r38 |
| `scan_en` network | designed and built by its own stage, timed in `shift` against the 8.0 ns budget at 20 ns | 2,083 buffers, at most 8 loads a net; 0.694 to 3.124 ns to the scan enables and 0.805 to 3.122 ns to the test pins (slow); slew at most 0.418 ns; setup slack 6.642 ns, hold 0.135 ns | r36 |
| spare cells | 1 to 2% of the placed cells, in groups for a small fix, denser over the lanes and the solver's control | 107 groups, 1,391 cells (1.25% of 111,431) | r36, r38 |
| power on the sustained workload | goal at most 64.0 mW (release 2.1's 63.68) | 63.26 mW | r38 |
| field cycles at 4 lanes, demapper ready | bound 12000 + 48000/LANES = 24,000; goal 23,531 unchanged | 23,531 (`wl_1_15`) | r38 |
| setup, `func` and `shift`, three corners, 5% OCV, 0.22 ns uncertainty | 7.30 ns (`clk`), 16.276 ns (`ctrl_clk`), 20 ns in `shift`; goal release 2.1's 0.17095 ns | +0.223 ns (`func`, slow); `shift` +1.264 ns | r38 |
| hold, three corners | goal at least 0 after uncertainty | +0.050 ns (fast, both modes) | r38 |
| synthesized cells | goal at most 93,474 (release 2.0) | 93,101 | r38 |
| clock trees, port skew, clock slew | the sign-off's bars | 16 of 16 items; insertion 3.196 ns, skew 0.163 ns, port skew 0.086 ns | r38 |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's | 19 of 19 items | r38 |
| static IR drop | 3% per rail | 0.079% (0.946 mV), worst rail | r38 |
| DRC (kit decks) and LVS | clean | 3 of 3 and 11 of 11 items | r38 |
| DRC with the kit's extra rules, on the GDS handed over | clean | 862 rules, no marker (3 h 5 min) | r37 |
| equivalence, crossings, structure, gate simulation, RTL check | pass | all pass | r38 |
| routed netlist against the RTL, the project's own proof | every compare point proved | 2,497 of 2,497 | r38 |
| scan shift through every chain | every chain flushes | 8 of 8 chains; 107 spare flip-flops named | r38 |
| control outputs after reset, four states | never unknown | 6 of 6 runs | r38 |
| slice columns | every lane register in its column, in bit order | all in place | r38 |
| outline | fixed, 4,339.20 x 1,084.86 um | unchanged, utilization 52.58% | r38 |
| testbench | every run passes | 12 of 12 runs | r38 |
| mutants | 85% overall, 70% in control | 29 of 30, 20 of 20 | r38 |
| coverage | 90% of lines and branches | 99.13% and 98.18% | r38 |
| hand-off views | read back against the RTL and the configuration | 52 of 52 | r39 |
| approximation against exact zero forcing | -30 dB on the test channels | 6 of 29 cases miss | `make model` |
| sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 checks | r39 |

## Closed and open

The sign-off command gives SIGNOFF PASS on release 3.0 with the release
bars, and every goal of the release is met: the clock gates' test pins are
on `scan_en` in the RTL, `scan_en` has a designed network that `shift`
times at every scan enable and test pin, the block holds 107 spare groups,
and the capture test sees every gate hold and load, at lower power and more
setup slack than release 2.1. The GDS handed over passed the kit's extra DRC rules too (r37). Open or met with a weakness:

- Approximation against exact zero forcing: 6 of the 29 cases miss the
  -30 dB limit (specification, "Approximation error"). The row stays in
  `signoff/pending`, so the exit criterion "nothing pending" does not hold.
- Throughput margin: the worst field meets the bound by 469 cycles (2.0%),
  short of the 5% aim.
- Clock gating (design review R27 to R30): two enables are deeper than the
  plan's rule and meet timing with margin; two functional gates held open
  are seen only by unit benches. `make review` and `make gates` fail on
  their listed misses.
- A metal fix with a spare group was reasoned and tried on a scratch copy
  (design review R40), not signed off; release 2.1's ECO scripts, at its
  commit, cannot create the net that a spare's output needs.
- The sign-off's timing checks would not flag a functional flip-flop whose
  clock were tied (R38); the project's timed and scan checks do.
- A surviving mutant of the status hold-off, seen only by the periphery unit
  bench; `make bank-loads` stops on a stale enable table.
- Metal density is left to the chip's fill; the scan flush and the capture
  test are zero-delay simulations; the reset check drives idle inputs only.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of CI: testbench, coverage and mutants, the model checks, and the flow through placement with its checks, equivalence and the early sign-off |
| `make gds`, `make signoff` | the flow from the RTL to GDS, and its sign-off with the project's equivalence, routed checks, `scan_en` report, scan flush, capture test and reset check |
| `make scan-en`, `make scan-en-report` | the `scan_en` network stage, and its figures on the routed design |
| `make handoff`, `make check-views` | the hand-off views of a sign-off run and their check (integration notes) |
| `make drc-extra` | the kit's extra DRC rules on the GDS, by the sign-off command |
| `make function` | lock, design, testbench, coverage and mutants by the sign-off command |
| `make unit`, `make unit-mutants` | unit benches of the periphery, core and solver, and their own mutants |
| `make gates`, `make review` | every clock gate held open against the testbench, and the review benches of the clock gating |
| `make gate-capture NETLIST=...` | one capture edge through the clock gates after each scan load, random and solved to open every gate, on a routed netlist |
| `make power-breakdown SIGNOFF_RUN=...`, `make bank-loads` | power by group, unit and bank of a sign-off run, and the loads of each register bank |
| `make clock-branches` | insertion delay and skew of each clock branch of the routed design |
| `make model` | reference model checks and the generated cases |
| `make picture` | `runs/placed.png`, `runs/routed.png` and `runs/scan_en_spares.png` |

`.ci/run` installs the Python packages that the model needs and runs
`make ci`. Releases 1.2, 2.0 and 2.1 are rebuilt from their own commits, as
the release notes describe.

## Tools

The project needs the sign-off command `signoff`, which judges every target,
and the team's synthesis, layout, simulation and equivalence tools, whose
versions and steps are listed in the Tools document in `tools/`. Everything
that names those tools stands there. OpenROAD (extraction, pictures),
KLayout (GDS), Verilator and Yosys (unit and review benches), Z3 (the
capture test's states) and Python 3 with NumPy and pytest (model) are used
besides them.
