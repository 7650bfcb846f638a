r59: release 4.0 at 150 MHz with the narrowed [[retimed]] entry
================================================================

r59 is ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_CONFIG=signoff/hatchetfish_jd_150.toml`` at commit ``e16d6a7``, in
the build folder of r58, right after it, on the same layout (DEF
``ed607d6d929205d8...``). The configuration's ``[[retimed]]`` entry lists
only the builder's tap arrays and partial sums (r56). The sign-off command
is 1.6d. The target took 19 min 27 s. The working tree also held the run
records r56 to r58, not yet committed, and a new reason for the release 4.1
row of ``signoff/pending``, a row that this configuration does not match.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        16 of 16 items passed, 20 s
   PASS  placement    3 of 3 items passed, 46 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  antenna      1 of 1 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  crossings    8 of 8 items passed, 147 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 214 s
   PASS  electrical   19 of 19 items passed, 215 s
   PASS  macros       11 of 11 items passed, 218 s
   PASS  slack        39 of 39 items passed, 225 s
   PASS  corners      12 of 12 items passed, 226 s
   PASS  constrained  19 of 19 items passed, 438 s
   PASS  clocks       16 of 16 items passed, 438 s
   PASS  exceptions   3 of 3 items passed, 438 s
   PASS  sdc          23 of 23 items passed, 438 s
   PASS  power        4 of 4 items passed, 500 s
   PASS  routing      6 of 6 items passed, 607 s
   PASS  ir           2 of 2 items passed, 668 s
   PASS  gatesim      24 of 24 items passed, 681 s
   PASS  lvs          11 of 11 items passed, 891 s
   PASS  mutants      2 of 2 items passed, 918 s
   PASS  rtl          7 of 7 items passed, 952 s
   PASS  drc          3 of 3 items passed, 1097 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        14 of 14 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_field_cycles=23531 bench_lanes=4 synth_cells=94867 die_area_um2=4.7074e+06 core_area_um2=4.5876e+06 cell_area_um2=1.8727e+06 wire_length_um=7.4293e+06 power_mw=70.611 period_ns=6.667 setup_slack_ns=0.045771 hold_slack_ns=0.048948 timed_endpoints=79648 exceptions=19 excepted_endpoints=21900 max_delays_ns=6.667 field_cycles_over_bound=-469 die_aspect=3.9998 field_energy_uj=11.078
   SIGNOFF PASS hatchetfish_jd_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

``equiv`` proved 14,072 of 14,072 next states against ``files.synth``, and
``rtl`` proved 12,711 of 14,073 against the RTL, with 1,362 of 44,014
compare points on random cycles, as in r58. Every figure equals r45's and
r55's (setup +0.046 ns, hold +0.049 ns, power 70.61 mW), and the record
check compared them with the rows of r43. The project's steps that followed
passed: the proof of the routed netlist was up to date from r58 (the same
netlist) and was not run again; the floorplan, scan and slice checks, the
``scan_en`` report, the scan flush (8 of 8 chains), the capture test (234 of
234 gates seen holding and loading) and the reset check (6 of 6) passed.
Release 4.0's 150 MHz configuration still passes with the release bars.
