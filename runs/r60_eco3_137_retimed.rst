r60: release 4.1 at 137 MHz with the narrowed [[retimed]] entry
===============================================================

r60 is ``make eco3-signoff`` (``signoff/hatchetfish_jd_eco3.toml``) in the
build folder of r57 to r59, on release 4.1's DEF as in r48
(``ac9aa544670f5ad8...``). It started at commit ``e16d6a7``. The commits
made during the run (``c9747db`` to ``a0bdcad``) hold run records, documents
and the pending row's new reason, which was already in the working tree when
the run started. The configuration's ``[[retimed]]`` entry lists only the
builder's tap arrays and partial sums (r56). The sign-off command is 1.6d.
The target took 23 min 53 s.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  bench        16 of 16 items passed, 31 s
   PASS  placement    3 of 3 items passed, 53 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  crossings    8 of 8 items passed, 178 s
   PASS  parasitics   3 of 3 items passed, 206 s
   PASS  electrical   19 of 19 items passed, 207 s
   PASS  corners      12 of 12 items passed, 213 s
   PASS  slack        39 of 39 items passed, 214 s
   PASS  macros       11 of 11 items passed, 234 s
   PASS  coverage     3 of 3 items passed, 415 s
   PASS  frozen       14 of 14 items passed, 419 s
   PASS  clocks       16 of 16 items passed, 420 s
   PASS  constrained  19 of 19 items passed, 420 s
   PASS  exceptions   3 of 3 items passed, 420 s
   PASS  sdc          23 of 23 items passed, 420 s
   PASS  gatesim      24 of 24 items passed, 483 s
   PASS  power        4 of 4 items passed, 612 s
   PASS  routing      6 of 6 items passed, 645 s
   PASS  ir           2 of 2 items passed, 765 s
   OPEN  equiv        5 of 6 items passed, 983 s
           error registers: 27 of 14074 registers' next states are undecided: u_core.u_solver.g_lane[1].u_lane.product_cross_y[10], ... [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 983 s
   PASS  lvs          11 of 11 items passed, 1080 s
   PASS  drc          3 of 3 items passed, 1127 s
   PASS  rtl          7 of 7 items passed, 1317 s
           note: not a full proof: 1360 of 44017 compare points rest on 20000 random cycles (u_core.u_builder.even_chip[0], ...)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        17 of 17 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_field_cycles=23531 bench_lanes=4 synth_cells=94710 die_area_um2=4.7074e+06 core_area_um2=4.5876e+06 cell_area_um2=1.8727e+06 wire_length_um=7.4397e+06 power_mw=64.578 period_ns=7.3 setup_slack_ns=0.67877 hold_slack_ns=0.048948 timed_endpoints=79656 exceptions=19 excepted_endpoints=21906 max_delays_ns=7.3 field_cycles_over_bound=-469 die_aspect=3.9998 nets_rerouted_count=51 field_energy_uj=11.093
   SIGNOFF OPEN hatchetfish_jd_eco3 (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults

The sign-off command ends OPEN on the equivalence row of
``signoff/pending`` alone, the same 27 registers of lane 1 as in r49, r50 and
r57, and every other check passes. The record check, not applicable in r49
and r50, now compares this run's figures with the rows that they wrote, so
30 checks pass where r49 and r50 counted 29. ``rtl`` proved 12,714 of 14,074
next states against the patched RTL. The frozen check and the goals hold as
in r49 and r50.

The project's steps that followed all passed: the proofs of the ECO's
netlists against the patched RTL (EQUIVALENT, 2,497 and 44,719 compare
points), the floorplan, scan and slice checks, the ``scan_en`` report (the
two spare multiplexers in front of ``spare_101_dff_0`` and
``spare_92_dff_0``, selected from the network), the scan flush (8 of 8
chains, chain 7 of 179), the capture test (234 of 234 gates seen holding and
loading; ``spare_101_dff_0`` loaded a new value in 6 of 72 states and
``spare_92_dff_0`` in 1, its solved state) and the reset check (6 of 6).
