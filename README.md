# HATCHETFISH-JD

HATCHETFISH-JD is the joint detector of a TD-SCDMA handset modem. For each
data field it solves the zero-forcing block linear equalizer for up to 16
codes at spreading factor 16 from a serving and a neighbor cell, takes hard
decisions on the codes whose estimated SNR clears a programmed threshold,
cancels those codes from the received field and solves the remaining codes
again. It is hardened as one flat block, `hatchetfish_jd`, on IHP SG13G2
with a 137 MHz core clock, a 61.44 MHz control clock and seven single-port
SRAMs. The design is at the trial-netlist stage: it is placed, not yet
routed, and it is not signed off.

![placed layout](runs/placed.png)

The placed design of run r12 (commit `7076406`): the data, response and
residual SRAMs along the north edge, the symbol and factor SRAMs along the
south edge, and the four lanes' register columns in the middle band under
them.

## Targets and results

Synthesis and layout figures come from commit `7076406`, whose RTL is that
of commit `d2a9a5f`, the last change of the RTL. Testbench, coverage and
mutant figures come from commit `04d0a2b`, which changes only the testbench,
the model and the cases. The runs table and the run records are in `runs/`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| setup at the slow corner, 5% OCV, 0.22 ns uncertainty | 7.30 ns | WNS +0.428 ns, TNS 0, placed, ideal clocks | r12 | met at placement; sign-off timing not run |
| hold at the slow and fast corners | 50 ps | -0.743 ns at placement, before any hold repair | r12 | open |
| field cycles at 4 lanes | 12000 + 48000/LANES = 24,000 | 27,867 (`wl_1_15`) | bench `workload` | open |
| lanes | 3 to 6 | 4 | bench `workload` | met |
| cells | about 31,000; the sign-off's size bar is 1.5 times the locked 62,000 | 89,594 synthesized | r12, `signoff --only size` | size check passes; far above the estimate |
| utilization counting SRAM halos | 53% | 52.98% at the floorplan | r12 | met |
| outline | 4:1, long edges north and south | die 4,158.24 x 1,039.50 um | r12 | met; fixed at RTL freeze |
| slice columns | every lane register in its column, in bit order | all in place after placement | r12 | met at placement |
| testbench | every run passes, field cycles equal to the schedule | 11 of 11 runs | `signoff --only bench` | met |
| mutants | 85% overall, 70% in control | 28 of 30, 20 of 20 | `signoff --only mutants` | met |
| coverage | 90% of lines and branches | 99.3% of lines, 99.0% of branches | `signoff --only coverage` | met |
| approximation error against exact zero forcing | -30 dB on the test channels | 6 of 28 cases miss, down to 0 dB | `pytest model` | open |
| netlist checks (crossings, structure, equivalence, gate simulation, RTL) | pass | all pass on the placed design | r11, r12 | met at placement |
| layers | Metal1 to TopMetal1 | settings checked, nothing routed | r12 | open |
| static IR drop | 3% per rail | not run | | open |
| sign-off | SIGNOFF PASS | not run on a routed design | | open |

## What is closed and what is open

Closed at this stage: the specification with its memory maps and schedule,
the interface and register map, the bit-exact reference model and its cases,
the full-size RTL (bit-exact on every case), the testbench with its mutants,
one SDC for each mode, synthesis, the floorplan, power grid, scan insertion,
slice placement and placement, and equivalence of the placed netlist with
the RTL.

Open, each with its figure in `signoff/pending` where the sign-off command
judges it:

- Throughput. The worst field takes 27,867 cycles against 24,000. Factor and
  solve read four factor entries a cycle whatever `LANES` is, and the
  operations that the worst field issues add up to 23,640 cycles even without
  a stall, so the bound needs a change of architecture, not scheduling.
- Size. The design synthesizes to 89,594 cells, about 2.9 times the
  estimate. `LANES` is 4, the smallest count that the matrix engine supports,
  so no lane count comes nearer to 31,000. The lanes' register files, the
  decision unit and the cancel unit's own multipliers are the largest parts.
- Approximation. With two block rows computed exactly, 16 codes from two
  cells miss the -30 dB limit; the floating-point version of the same
  algorithm misses it too, and on those fields the 16-bit storage of `R`
  alone limits an exact solve to about -24 to -29 dB.
- Decision. At the reset threshold a 16QAM code that carries only noise is
  taken as detected in most trials, because the amplitude estimate follows
  the noise. The model check `test_noise_16qam_not_detected` shows it
  (about 80% of 500 noise-only blocks detected) and stays in as an expected
  failure.
- Test mode. With `test_mode` at 1 the builder's tap register shifts in
  every cycle, so fields are not processed exactly; resets and registers
  work. The interface document states it.
- Mutants. Two survive: a shortened status hold-off after a core reset,
  which only the periphery's unit bench shows, and a clock gate enable
  stuck at 1, which changes only power.
- Clock tree, hold repair, routing, GDS and the full sign-off are not done
  yet.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of CI: testbench, coverage and mutants, model checks, and the flow through placement with checks, equivalence and the early sign-off |
| `make function` | `signoff run signoff/hatchetfish_jd.toml --only lock,design,bench,coverage,mutants` |
| `make model` | model self-checks and the comparison of regenerated cases with `tests/cases` |
| `make layout` | synthesis, floorplan, placement, the floorplan, scan and slice checks, equivalence, early sign-off |
| `make unit` | unit benches of the periphery, the core and the solver |
| `make unit-counts` | cells of each unit, from a synthesis that keeps the main modules apart |
| `make picture` | `runs/placed.png` from the placed design |

`.ci/run` installs the Python packages that the model needs and runs
`make ci` (8 min 9 s from a clean clone on this machine).

## Tools

The project needs the sign-off command `signoff`, which judges every target,
and the team's synthesis, layout, simulation and equivalence tools, whose
versions and steps are listed in the Tools document in `tools/` (sections
Versions and Steps). Everything that names
those tools stands in `tools/`. The open tools used besides them are
OpenROAD (pictures), Verilator (unit benches) and Python 3 with NumPy and
pytest (model).

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated test vectors |
| `tests/unit/` | unit benches of the periphery, core and solver |
| `constraints/` | one SDC for each mode |
| `flow/` | layout scripts |
| `scripts/` | floorplan, scan and slice checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | runs table, run records and the layout picture |
| `tools/` | tool-specific make include, synthesis script and versions |

The design is flat, so no flat-timing script across a hierarchy is needed.
