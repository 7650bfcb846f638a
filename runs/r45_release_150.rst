r45: release run of the 150 MHz grade
======================================

r45 is ``make signoff SIGNOFF_CONFIG=signoff/hatchetfish_jd_150.toml
SIGNOFF_ARGS=--release`` in a clean clone of commit ``333d9b7`` that lies
beside the project's locked limits, so that the lock check compares them,
with ``build`` a fresh folder. The target built the layout from the RTL
(the DEF equals r41's byte for byte), ran the sign-off command with the
release bars and the 150 MHz configuration, whose record check compared the
figures with those that r43 wrote to ``runs/signoff.csv``, and then the
project's steps, in 45 min 28 s.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  placement    3 of 3 items passed, 69 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  antenna      1 of 1 items passed, 169 s
   PASS  coverage     3 of 3 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  crossings    8 of 8 items passed, 271 s
   PASS  parasitics   3 of 3 items passed, 386 s
   PASS  electrical   19 of 19 items passed, 396 s
   PASS  macros       11 of 11 items passed, 407 s
   PASS  slack        39 of 39 items passed, 409 s
   PASS  corners      12 of 12 items passed, 410 s
   PASS  exceptions   3 of 3 items passed, 841 s
   PASS  clocks       16 of 16 items passed, 841 s
   PASS  constrained  19 of 19 items passed, 842 s
   PASS  sdc          23 of 23 items passed, 842 s
   PASS  power        4 of 4 items passed, 921 s
   PASS  routing      6 of 6 items passed, 1166 s
   PASS  gatesim      24 of 24 items passed, 1549 s
   PASS  ir           2 of 2 items passed, 1676 s
   PASS  mutants      2 of 2 items passed, 1802 s
   PASS  lvs          11 of 11 items passed, 1840 s
   PASS  rtl          7 of 7 items passed, 1982 s
   PASS  drc          3 of 3 items passed, 2050 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        14 of 14 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_field_cycles=23531 bench_lanes=4 synth_cells=94867 die_area_um2=4.7074e+06 core_area_um2=4.5876e+06 cell_area_um2=1.8727e+06 wire_length_um=7.4293e+06 power_mw=70.611 period_ns=6.667 setup_slack_ns=0.045771 hold_slack_ns=0.048948 timed_endpoints=79648 exceptions=19 excepted_endpoints=21900 max_delays_ns=6.667 field_cycles_over_bound=-469 die_aspect=3.9998 field_energy_uj=11.078
   SIGNOFF PASS hatchetfish_jd_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's steps that followed passed as in r43: proof 2,497 of 2,497
(``EQUIVALENT``), the routed floorplan, scan and slice checks, the
``scan_en`` report, the scan flush (8 of 8 chains, the 107 spare
flip-flops named), the capture test (234 of 234 gates seen holding and
loading, no violation) and the reset check (6 of 6).
