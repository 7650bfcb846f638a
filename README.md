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

The figures are those of release 2.1, the metal-only ECO of release 2.0's
layout, from its sign-off runs r33 (`make eco2-signoff SIGNOFF_ARGS=--record`
in a clean checkout of commit `9802d13`) and r34 (the release run at commit
`bfb99b8`, on the same layout), unless a row names another run. Release
2.0's figures (r29, r30) are the same wherever the table gives no other. The
goals of release 2.1 stand in `signoff/hatchetfish_jd_eco2.toml` beside the
locked limits; release 2.0's configuration, `signoff/hatchetfish_jd.toml`,
is unchanged. Later commits add records and documents, none of them an input
of the layout or the sign-off. The runs table and the run records are in
`runs/`, and the release notes (`doc/`) compare every figure with release 2.0.

| target | specification, or goal of release 2.1 | release 2.1 | run |
|---|---|---|---|
| metal-only change | goal: no cell added, removed, resized or moved; masks above Metal3 as drawn | 0, 0, 0, 0; 6 nets rewired; Via3 to TopMetal2 unchanged (frozen 15 of 15) | r34 |
| clock gates' test pins | on `scan_en`, open in shift, following their enables in capture | 234 of 234 reached from `scan_en`; capture test: 234 gates hold with their enable low, 82 seen loading | r34 |
| power on the sustained workload | goal at most 63.70 mW (release 2.0's 63.68) | 63.68 mW | r34 |
| field cycles at 4 lanes, demapper ready | bound 12000 + 48000/LANES = 24,000; goal 23,531 unchanged | 23,531 (`wl_1_15`) | r34 |
| setup, `func` and `shift`, three corners, 5% OCV, 0.22 ns uncertainty | 7.30 ns (`clk`), 16.276 ns (`ctrl_clk`), 20 ns in `shift`; goal release 2.0's 0.17095 ns | +0.171 ns (0.17095, `func`, slow) | r34 |
| hold, three corners | 0 at sign-off; goal release 2.0's +0.089 ns | +0.089 ns (0.089018, 1 fs below release 2.0's) | r34 |
| clock trees, port skew, clock slew | the sign-off's bars | 16 of 16 items; insertion 3.258 ns, skew 0.190 ns, port skew 0.079 ns | r34 |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's | 19 of 19 items; `scan_en` tree at most 8 loads a net | r34 |
| static IR drop | 3% per rail | 0.048% (0.570 mV), worst rail | r34 |
| DRC (kit decks) and LVS | clean | 3 of 3 and 11 of 11 items | r34 |
| DRC with the kit's extra rules, on the GDS handed over | clean | 862 rules, no marker (3 h 37 min) | r32 |
| equivalence, crossings, structure, gate simulation, RTL check | pass, against the patched RTL | all pass | r34 |
| routed netlist against the patched RTL, the project's own proof | every compare point proved | 2,497 of 2,497 | r34 |
| scan shift through every chain | every chain flushes | 8 of 8 chains | r34 |
| control outputs after reset, four states | never unknown | 6 of 6 runs | r34 |
| slice columns | every lane register in its column, in bit order | all in place | r34 |
| outline | fixed, 4,339.20 x 1,084.86 um | unchanged, utilization 51.99% | r34 |
| testbench, on the patched RTL | every run passes | 12 of 12 runs | r34 |
| mutants | 85% overall, 70% in control | 29 of 30, 20 of 20 | r34 |
| coverage | 90% of lines and branches | 99.13% and 98.18% | r34 |
| hand-off views | read back against the RTL and the configuration | 52 of 52 | r34 |
| approximation against exact zero forcing | -30 dB on the test channels | 6 of 29 cases miss | `make model` |
| sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 checks | r34 |

## Closed and open

The sign-off command gives SIGNOFF PASS on release 2.1 with the release
bars, and every goal of the release is met: the clock gates' test pins are
on `scan_en`, so scan capture tests the enable logic, at release 2.0's power
and slack with no cell changed. The GDS handed over passed the kit's extra
DRC rules too (r32). Open or met with a weakness:

- Approximation against exact zero forcing: 6 of the 29 cases miss the
  -30 dB limit (specification, "Approximation error"). The row stays in
  `signoff/pending`, so the exit criterion "nothing pending" does not hold.
- Throughput margin: the worst field meets the bound by 469 cycles (2.0%),
  short of the 5% aim.
- `scan_en` is no longer a static pin: it must settle at every clock gate
  before the capture edge, up to 15.517 ns from the pin at the slow corner
  (integration notes, "Scan"). Neither timing mode times it (design review
  R33).
- The setup goal is release 2.0's recorded 0.17095 ns, which its documents
  round to +0.171; the hold slack is 1 fs below release 2.0's unrounded
  figure (run record r33).
- Clock gating (design review R27 to R30): two enables are deeper than the
  plan's rule and meet timing with +0.35 ns; two functional gates held open
  are seen only by unit benches. `make review` (release 2.1's sources),
  `make review-rtl` (release 2.0's) and `make gates` fail on their listed
  misses; R31's capture miss is left only on release 2.0's sources.
- A surviving mutant of the status hold-off, seen only by the periphery unit
  bench.
- The capture test sees 82 of the 234 gates load; the rest are seen holding
  only.
- Metal density is left to the chip's fill; the scan flush and the capture
  test are zero-delay simulations; the reset check drives idle inputs only.
- Release 2.0's own layout, which is not handed over, has not seen the
  extra DRC rules.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of CI: testbench, coverage and mutants, the model checks, and the flow through placement with its checks, equivalence and the early sign-off |
| `make gds`, `make signoff` | release 2.0: the flow from the RTL to GDS, and its sign-off with the project's equivalence, routed checks, scan flush and reset check |
| `make eco2-gds` | release 2.1: the ECO on release 2.0's routed database (`ECO_BASE`), to GDS |
| `make eco2-signoff` | release 2.1's sign-off, the proof against the patched RTL, the routed checks, the `scan_en` report, the scan flush, the capture test and the reset check |
| `make eco2-handoff`, `make eco2-drc-extra` | release 2.1's hand-off views and their check, and the kit's extra DRC rules on its GDS |
| `make handoff`, `make check-views` | the hand-off views of a sign-off run and their check (integration notes) |
| `make function` | lock, design, testbench, coverage and mutants by the sign-off command |
| `make unit`, `make unit-mutants` | unit benches of the periphery, core and solver, and their own mutants |
| `make gates`, `make review`, `make review-rtl` | every clock gate held open against the testbench, and the review benches of the clock gating on release 2.1's patched sources and on release 2.0's in `rtl/` |
| `make gate-capture NETLIST=...` | one capture edge through the clock gates after scan loads, on a routed netlist |
| `make power-breakdown SIGNOFF_RUN=...`, `make bank-loads` | power by group, unit and bank of a sign-off run, and the loads of each register bank |
| `make clock-branches` | insertion delay and skew of each clock branch of the routed design |
| `make model` | reference model checks and the generated cases |
| `make picture`, `make runs/eco2_nets.png` | `runs/placed.png`, `runs/routed.png` and the nets of release 2.1's ECO |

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
