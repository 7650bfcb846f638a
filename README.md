# HATCHETFISH-JD

HATCHETFISH-JD is the joint detector of a TD-SCDMA handset modem. For each
data field it solves the zero-forcing block linear equalizer for up to 16
codes at spreading factor 16 from a serving and a neighbor cell, takes hard
decisions on the codes whose estimated SNR clears a programmed threshold,
cancels those codes from the received field and solves the remaining codes
again. It is hardened as one flat block, `hatchetfish_jd`, on IHP SG13G2
with a 137 MHz core clock, a 61.44 MHz control clock and seven single-port
SRAMs. The block is routed to GDS and has been through the whole sign-off
once. It is not signed off: the sign-off command gives SIGNOFF OPEN on the
routed design of run r15, with every check passed but the throughput goal,
which `signoff/pending` lists.

![routed layout](runs/routed.png)

The routed design of run r15 (commit `ace9b03`), with the Metal2 and
Metal3 wiring over the fill: the data, response and residual SRAMs along
the north edge, the symbol and factor SRAMs along the south edge, and the
four lanes in the middle band under them. `runs/placed.png` shows the cells
of the placed design of r12.

## RTL freeze

The RTL is frozen at commit `d2a9a5f`, the last change to `rtl/`. The runs
of the clock tree, routing and sign-off called for no change to it. A later
change to the RTL needs a reason from a report, a review or a failing test,
and is recorded in `runs/`.

## Targets and results

The layout and sign-off figures come from run r15, the sign-off command on
the routed design of commit `ace9b03`, whose RTL is that of `d2a9a5f`
(record `runs/r15_signoff.rst`). The runs table and the run records are in
`runs/`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| setup in `func` and `shift` at the slow, typical and fast corners, 5% OCV, 0.22 ns uncertainty | 7.30 ns (`clk`), 16.276 ns (`ctrl_clk`), 20 ns in `shift` | worst +0.693 ns (`func`, slow) | r15 | met |
| hold at the slow and fast corners | 50 ps repaired, 0 at sign-off | worst +0.061 ns | r15 | met |
| clock trees, port skew, clock slew | the sign-off's bars | 16 of 16 items | r15 | met |
| slew, capacitance, fanout 8, port buffers | Liberty's and the SDC's | 19 of 19 items | r15 | met |
| power on the sustained workload | reported | 94.9 mW | r15 | recorded |
| static IR drop | 3% per rail | 0.05% on VDD (0.588 mV), 0.579 mV on VSS | r15 | met |
| DRC (kit decks) and LVS | clean | no marker in the main and extra decks (3 of 3 items); LVS 11 of 11 items | r15 | met |
| routing layers | Metal1 to TopMetal1 | wiring on Metal1 to TopMetal1 only | r15, `make routed-checks` | met |
| equivalence, crossings, structure, gate simulation, RTL check | pass | all pass on the routed netlist | r15 | met |
| scan shift through every chain | every chain flushes | 8 of 8 chains on the routed netlist | r15, `make scan-flush` | met |
| control outputs after reset, four states | never unknown | 6 of 6 runs (RTL and routed netlist) | r15, `make reset-x` | met |
| slice columns | every lane register in its column, in bit order | all in place after routing | r15, `make routed-checks` | met |
| field cycles at 4 lanes | 12000 + 48000/LANES = 24,000 | 27,867 (`wl_1_15`) | bench `workload` | open |
| lanes | 3 to 6 | 4 | bench `workload` | met |
| cells | about 31,000; the sign-off's size bar is 1.5 times the locked 62,000 | 89,587 synthesized, 110,025 routed | r15 | size check passes; far above the estimate |
| utilization counting SRAM halos | 53% at the floorplan | 52.98% at the floorplan, 57.59% routed | r15 | met at the floorplan |
| outline | 4:1, long edges north and south | die 4,158.24 x 1,039.50 um | r15 | met |
| testbench | every run passes, field cycles equal to the schedule | 11 of 11 runs, on RTL and netlists | r15 | met |
| mutants | 85% overall, 70% in control | 28 of 30, 20 of 20 | r15 | met |
| coverage | 90% of lines and branches | 99.3% of lines, 99.0% of branches | r15, CI | met |
| approximation error against exact zero forcing | -30 dB on the test channels | 6 of 28 cases miss, down to 0 dB | `pytest model` | open |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, the goal on field cycles is open | r15 | open |

## What is closed and what is open

Closed: the specification with its memory maps and schedule, the interface
and register map, the bit-exact reference model and its cases, the RTL
(bit-exact on every case, frozen), the testbench with its mutants and
coverage, one SDC for each mode, synthesis, floorplan, power grid, scan
insertion and stitching, slice placement, placement, the clock trees with
the trunk of `clk`, hold repair at both corners in both modes, routing,
antenna repair, fill and the GDS. Timing, electrical rules, crossings,
equivalence, gate simulation, power, routing and LVS pass at sign-off.

Open, each with its figure in `signoff/pending` where the sign-off command
judges it:

- Throughput. The worst field takes 27,867 cycles against 24,000. Factor and
  solve read four factor entries a cycle whatever `LANES` is, and the
  operations that the worst field issues add up to 23,640 cycles even without
  a stall, so the bound needs a change of architecture, not scheduling.
- Size. The design synthesizes to 89,587 cells, about 2.9 times the
  estimate, and routes to 110,025 instances without fill. `LANES` is 4, the
  smallest count that the matrix engine supports, so no lane count comes
  nearer to 31,000.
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
- Utilization. Clock trees, port and hold buffers and repair took the
  routed utilization to 57.59% from 52.98% at the floorplan. At 53% the
  routed cells would need a die of 4,339.20 x 1,084.86 um; the outline is
  to be fixed from that figure.
- The scan flush is a zero-delay simulation, so shift timing rests on the
  sign-off's `shift` mode alone. The reset check drives idle inputs only.

The design is flat, so no flat-timing script across a hierarchy is needed.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of CI: testbench, coverage and mutants, model checks, and the flow through placement with checks, equivalence and the early sign-off |
| `make signoff` | the whole flow from the RTL to GDS, then the sign-off command on it, the routed floorplan, scan and slice checks, the scan flush and the reset check; it fails if any of them fails |
| `make gds` | synthesis, floorplan, placement, clock trees, routing and the GDS, each stage redone only when its inputs change |
| `make function` | `signoff run signoff/hatchetfish_jd.toml --only lock,design,bench,coverage,mutants` |
| `make model` | model self-checks and the comparison of regenerated cases with `tests/cases` |
| `make layout` | synthesis, floorplan, placement, the floorplan, scan and slice checks, equivalence, early sign-off |
| `make routed-checks` | floorplan, scan and slice checks on the routed design |
| `make scan-flush` | scan shift through every chain of a netlist (`NETLIST`, default the routed one) |
| `make reset-x` | four-state reset check of the control outputs on the RTL and a netlist |
| `make unit` | unit benches of the periphery, the core and the solver |
| `make unit-counts` | cells of each unit, from a synthesis that keeps the main modules apart |
| `make picture` | `runs/placed.png` and `runs/routed.png` |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of the routed block in `build/handoff`, read back by `make check-views` (see the integration notes) |
| `make check-views` | the views against the RTL ports, the floorplan's pin sides and the port budgets |
| `make check-slices DATABASE=FILE` | the slice column check on any saved layout database |

`make signoff` took 3 h 7 min on this machine for r15, whose stages
had been built already. `.ci/run` installs the Python packages that the
model needs and runs `make ci` (9 min 8 s from a clean clone on this
machine, at commit `0b83ca2`).

## Tools

The project needs the sign-off command `signoff`, which judges every target,
and the team's synthesis, layout, simulation and equivalence tools, whose
versions and steps are listed in the Tools document in `tools/` (sections
Versions and Steps). Everything that names those tools stands in `tools/`.
The open tools used besides them are OpenROAD (pictures), KLayout (the GDS),
Verilator (unit benches) and Python 3 with NumPy and pytest (model).

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated test vectors |
| `tests/unit/` | unit benches of the periphery, core and solver |
| `tests/scan_flush/`, `tests/reset_x/` | benches of the scan flush and the reset check |
| `constraints/` | one SDC for each mode |
| `flow/` | layout scripts |
| `scripts/` | floorplan, scan and slice checks, the scan flush and reset check drivers, the GDS writer |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | runs table, run records, sign-off figures and the layout pictures |
| `tools/` | tool-specific make include, synthesis script and versions |
