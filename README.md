# HATCHETFISH-JD

HATCHETFISH-JD is the joint detector of a TD-SCDMA handset modem. For each
data field it solves the zero-forcing block linear equalizer for up to 16
codes at spreading factor 16 from a serving and a neighbor cell, takes hard
decisions on the codes whose estimated SNR clears a programmed threshold,
cancels those codes from the received field and solves the remaining codes
again. The lowest threshold for 16QAM codes is programmable (`FLOOR`), and
the register banks are clock gated. The block is hardened flat as
`hatchetfish_jd` on IHP SG13G2 with a 137 MHz core clock (and a 150 MHz
grade on the same layout), a 61.44 MHz
control clock and seven single-port SRAMs, at a fixed outline of
4,339.20 x 1,084.86 um.

![routed layout](runs/routed.png)

The routed design of release 4.0 (run r41), with the Metal2 and Metal3
wiring over the fill: the data, response and residual SRAMs along the north
edge, the symbol and factor SRAMs along the south edge, and the four lanes
with their register columns in the middle band. The one layout signs off as
the 137 MHz block and as the 150 MHz grade. The GDS handed over, for both,
is `build/flow/eco/hatchetfish_jd.gds` from `make gds`.

![scan_en network and spare cells](runs/scan_en_spares.png)

The `scan_en` network of release 4.0 (spine and column roots in green, the
column trees in yellow) and its 107 spare cell groups (pink), over the
cells (r41).

## Targets and results

The figures are those of release 4.0, from its sign-off runs r44 (137 MHz)
and r43 (150 MHz) (`make signoff SIGNOFF_ARGS=--record` in a clean clone of
commit `d0e5320`, with `SIGNOFF_CONFIG=signoff/hatchetfish_jd_150.toml` for
the grade) and the release runs r46 and r45 at commit `333d9b7`, on the
layout of r41, which each rebuilt byte for byte, unless a row names another
run. Later commits change no input of release 4.0's layout or sign-off: the
synthesis script also writes its operator choices, and release 4.0's netlist
and DEF came out the same byte for byte (r48); the scan checks also accept
release 4.1's scan multiplexers and give release 4.0's verdicts (r48).
Both configurations passed again with the release bars at commits `789827e`
(r54, 137 MHz) and `5b400ad` (r55, 150 MHz), and at `e16d6a7` (r58, r59),
whose sign-off configurations list only the response builder's tap arrays
and partial sums under `[[retimed]]` (r56), where all of the builder was
listed before; every figure is as in r46 and r45, and make rebuilt the same
DEF.
The goals of release 4.0 stand in
`signoff/hatchetfish_jd.toml` (137 MHz) and `signoff/hatchetfish_jd_150.toml`
(150 MHz) beside the locked limits. The runs table and the run records are
in `runs/`, and the release notes (`doc/`) compare every figure with release
3.0.

| target | specification at 137 MHz, or goal of release 4.0 | 137 MHz | run | 150 MHz grade (goal) | run |
|---|---|---|---|---|---|
| core period | 7.30 ns (`clk`); 16.276 ns (`ctrl_clk`), 20 ns in `shift` | 7.30 ns | r44 | 6.667 ns (at most 6.667) | r43 |
| setup, `func` and `shift`, three corners, 5% OCV, 0.22 ns uncertainty | goal release 3.0's 0.22296 ns | +0.679 ns (`func`, slow); `shift` +1.954 ns | r44 | +0.046 ns (at least 0); `shift` +1.321 ns | r43 |
| hold, three corners | goal at least 0 after uncertainty | +0.049 ns (fast, both modes) | r44 | +0.049 ns (at least 0) | r43 |
| power on the sustained workload | goal at most 65.8 mW (release 3.0's 63.26 plus 4%) | 64.57 mW | r44 | 70.61 mW (at most 72.0), `clk` at 6.667 ns | r43 |
| energy of the worst field | recorded | 11.09 uJ | r44 | 11.08 uJ | r43 |
| field cycles at 4 lanes, demapper ready | bound 12000 + 48000/LANES = 24,000; goal 23,531 unchanged | 23,531 (`wl_1_15`); back to back at most 23,553 with the start gap, 447 below the bound | r44 | 23,531; back to back at most 23,554 | r43 |
| synthesized cells | goal at most 97,756 (release 3.0 plus 5%) | 94,867 | r44 | the same netlist | r43 |
| static IR drop | 3% per rail | 0.051% (0.608 mV), worst rail | r44 | 0.055% (0.665 mV) | r43 |
| clock trees, port skew, clock slew | the sign-off's bars | 16 of 16 items; insertion 3.206 ns, skew 0.233 ns, port skew 0.145 ns | r44 | 16 of 16 items | r43 |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's | 19 of 19 items | r44 | 19 of 19 items | r43 |
| clock gates' test pins | on `scan_en` in the RTL, open in shift, following their enables in capture | 234 of 234; capture test: every gate seen holding and loading | r43, r44 | | |
| `scan_en` network | designed and built by its own stage, timed in `shift` against the 8.0 ns budget at 20 ns | 2,079 buffers, at most 8 loads a net; 0.736 to 3.158 ns to the scan enables and 0.828 to 3.165 ns to the test pins (slow); slew at most 0.383 ns; setup slack 6.806 ns, hold 0.148 ns | r43 | | |
| spare cells | 1 to 2% of the placed cells, in groups for a small fix | 107 groups, 1,391 cells (1.21% of 114,573) | r41, r43 | | |
| DRC (kit decks) and LVS | clean | 3 of 3 and 11 of 11 items | r44 | the same | r43 |
| DRC with the kit's extra rules, on the GDS handed over | clean | 862 rules, no marker (3 h 23 min) | r42 | the same GDS | r42 |
| equivalence, crossings, structure, gate simulation, RTL check | pass | all pass | r44 | all pass | r43 |
| equivalence and RTL check, the builder compared by next state | pass | equivalence 14,072 of 14,072 registers; RTL check 12,711 of 14,073 proved, 1,362 of 44,014 points on random cycles | r58 | the same | r59 |
| routed netlist against the RTL, the project's own proof | every compare point proved | 2,497 of 2,497 | r43 | | |
| scan shift through every chain | every chain flushes | 8 of 8 chains; 107 spare flip-flops named | r43, r44 | | |
| control outputs after reset, four states | never unknown | 6 of 6 runs | r43, r44 | | |
| slice columns | every lane register in its column, in bit order | all in place | r43, r44 | | |
| outline | fixed, 4,339.20 x 1,084.86 um | unchanged, utilization 53.09% | r44 | | |
| testbench | every run passes | 16 of 16 items | r44 | 16 of 16 items | r43 |
| mutants | 85% overall, 70% in control | 29 of 30, 20 of 20 | r44 | | |
| coverage | 90% of lines and branches | 99.13% and 98.18% | r44 | | |
| hand-off views | read back against the RTL and the grade's configuration | 60 of 60 | r46 | 60 of 60 | r45 |
| approximation against exact zero forcing | -30 dB on the test channels | 6 of 29 cases miss | `make model` | | |
| sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 checks | r46, r58 | SIGNOFF PASS, 30 checks | r45, r59 |

## Closed and open

The sign-off command gives SIGNOFF PASS on release 4.0 at both grades, and
every goal of the release is met: the one layout, closed at 6.667 ns by
synthesis and layout at the grade's period with release 3.0's RTL and
scripts, keeps release 3.0's floorplan, scan chains, `scan_en` network and
spare groups. The GDS handed over passed the kit's extra DRC rules too
(r42), and each grade's hand-off views passed their check. Open or met with
a weakness:

- Approximation against exact zero forcing: 6 of the 29 cases miss the
  -30 dB limit (specification, "Approximation error"). The row stays in
  `signoff/pending`, so the exit criterion "nothing pending" does not hold.
- The 150 MHz grade's setup margin is 0.046 ns (floorplan document, "Speed
  grade", for the nearest paths and the fixes held in reserve).
- Throughput margin: the worst field meets the bound by 469 cycles (2.0%),
  and back-to-back worst fields, with the start gap that the interface
  document bounds ("Field buffers"), by at least 447 (1.9%), short of the 5%
  aim.
- Clock gating (design review R27 to R30): two enables are deeper than the
  plan's rule and meet timing with margin; two functional gates held open
  are seen only by unit benches. `make review` and `make gates` fail on
  their listed misses.
- Release 4.1 (register revision 3, a metal-only ECO with spare groups
  101, 92 and 102 on release 4.0's base layers; `make eco3-gds`) is not
  signed off. The sign-off command ends OPEN at both grades (r49, r50)
  because its equivalence check leaves 27 registers of lane 1 undecided, a
  `tool:` row of `signoff/pending`. The project's two proofs of the ECO's
  routed netlist (`make eco3-equivalence`) stand in and decide every compare
  point (r48). Tried again in r53 with the sign-off command as installed,
  with every operator synthesized as release 4.0's choices tell (`make
  eco3-synth-carried`) and with time-outs four times as long: the same 27
  registers stay undecided, since synthesis still plans one 17 x 16 product
  anew. r57, r60 and r61 found the same 27, and no other, with the
  narrowed `[[retimed]]` entry, and every other check passed. No release run was made; the hand-off views of both grades
  passed their check (r52). The section
  below gives its figures.
- The sign-off's timing checks would not flag a functional flip-flop whose
  clock were tied (R38); the project's timed and scan checks do.
- A surviving mutant of the status hold-off, seen only by the periphery unit
  bench.
- Metal density is left to the chip's fill; electromigration is estimated
  (R49), not analysed; the scan flush and the capture test are zero-delay
  simulations; the reset check drives idle inputs only.

## Release 4.1

![release 4.1's rerouted nets](runs/eco3_nets.png)

The 49 nets that release 4.1's metal ECO routed on Metal1 to Metal4, over the
cells of the register block's corner (the layout of r49). Release 4.1 adds the overrun
flag `IRQ_STATUS[1]` and its enable `IRQ_ENABLE[1]` (revision 3, `ID[15:8]`
reads 3) with 23 spare cells, two of them flip-flops on scan chain 7. The
GDS is `build/flow/eco3/layout/hatchetfish_jd.gds` from `make eco3-gds`. Its
figures come from the record runs r49 (137 MHz) and r50 (150 MHz) at commit
`cd9d2e9` in a clean clone, from r48 and from r51.

| target | 137 MHz | run | 150 MHz | run |
|---|---|---|---|---|
| sign-off | SIGNOFF OPEN, 29 checks pass, equivalence row open (`tool:`) | r49 | SIGNOFF OPEN, 29 checks pass, the same row open | r50 |
| sign-off, the builder compared by next state | SIGNOFF OPEN, 30 checks pass (the record check now compares with r49's rows), the same row open; RTL check 12,714 of 14,074 proved | r57, r60 | the same, 30 checks | r57, r61 |
| metal only, frozen against release 4.0's DEF | 0 cells added, removed, resized or moved; Via4 and up unchanged; 51 nets rerouted | r49 | the same | r50 |
| setup, hold (goals: release 4.0's) | +0.679 ns, +0.049 ns | r49 | +0.046 ns, +0.049 ns | r50 |
| power (goal: release 4.0's plus 0.1 mW) | 64.58 mW | r49 | 70.62 mW | r50 |
| routed netlist against the patched RTL, project's proofs | 2,497 of 2,497 and 44,719 of 44,719 | r48, r49 | | |
| scan flush, capture test, reset check, scan check | 8 of 8 chains (chain 7 of 179), 234 of 234 gates and both new flip-flops loading, 6 of 6, pass | r49 | | |
| coverage, mutants | 99.13% and 98.18%; 29 of 30, 20 of 20 | r49 | | |
| DRC with the kit's extra rules | 862 rules, no marker | r51 | the same GDS | r51 |
| hand-off views | 60 of 60; register port setup margin 2.363 ns | r52 | 60 of 60 | r52 |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of CI: testbench, coverage and mutants, the model checks, and the flow through placement with its checks, equivalence and the early sign-off |
| `make gds`, `make signoff` | the flow from the RTL to GDS (at `CORE_PERIOD`, 6.667 ns), and its sign-off (`SIGNOFF_CONFIG`, the 137 MHz configuration unless the 150 MHz one is given) with the project's equivalence, routed checks, `scan_en` report, scan flush, capture test and reset check |
| `make scan-en`, `make scan-en-report` | the `scan_en` network stage, and its figures on the routed design |
| `make handoff`, `make check-views` | the hand-off views of one grade (`SIGNOFF_CONFIG`) from a sign-off run, and their check (integration notes) |
| `make grade-timing` | the endpoint slack histogram and the path classes of the routed design at `CORE_PERIOD` |
| `make drc-extra` | the kit's extra DRC rules on the GDS, by the sign-off command |
| `make function` | lock, design, testbench, coverage and mutants by the sign-off command |
| `make unit`, `make unit-mutants` | unit benches of the periphery, core and solver, and their own mutants |
| `make gates`, `make review` | every clock gate held open against the testbench, and the review benches of the clock gating |
| `make gate-capture NETLIST=...` | one capture edge through the clock gates after each scan load, random and solved to open every gate, on a routed netlist |
| `make power-breakdown SIGNOFF_RUN=...`, `make bank-loads` | power by group, unit and bank of a sign-off run, and the loads of each register bank |
| `make clock-branches` | insertion delay and skew of each clock branch of the routed design |
| `make model` | reference model checks and the generated cases |
| `make picture` | `runs/placed.png`, `runs/routed.png` and `runs/scan_en_spares.png` |
| `make eco3-gds`, `make eco3-signoff` | release 4.1's metal ECO on release 4.0's layout, and its sign-off (`ECO3_CONFIG`, the 137 MHz configuration unless the 150 MHz one is given) with the project's proofs and checks |
| `make eco3-equivalence`, `make eco3-scan-mutants`, `make eco3-drc-extra` | release 4.1's proofs, the scan checks on bad inputs, and the kit's extra DRC rules on its GDS |
| `make eco3-synth-carried`, `make eco3-like-mutants` | a second synthesis of the patched RTL with every operator built as release 4.0's choices tell (for study; the sign-off does not take it), and the carrying over of those choices on five bad inputs |

`.ci/run` installs the Python packages that the model needs and runs
`make ci`. Releases 1.2, 2.0, 2.1 and 3.0 are rebuilt from their own commits, as
the release notes describe.

## Tools

The project needs the sign-off command `signoff`, which judges every target,
and the team's synthesis, layout, simulation and equivalence tools, whose
versions and steps are listed in the Tools document in `tools/`. Everything
that names those tools stands there. OpenROAD (extraction, pictures),
KLayout (GDS), Verilator and Yosys (unit and review benches), Z3 (the
capture test's states) and Python 3 with NumPy and pytest (model) are used
besides them.
