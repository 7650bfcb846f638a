r54: release 4.0's release run at 137 MHz, again
=================================================

r54 is ``make signoff SIGNOFF_ARGS=--release`` (the 137 MHz configuration,
``signoff/hatchetfish_jd.toml``) at commit ``789827e``, in the clone of r49
beside the locked limits. Since r46 (commit ``333d9b7``) the synthesis script
writes its operator choices, the scan checks follow release 4.1's scan
multiplexers, and release 4.1's targets were added. Make found every stage of
release 4.0 up to date by the content of its inputs, so the run judged the
layout of r41 again (DEF ``ed607d6d929205d8...``), with the sign-off command
at 1.6d. The target took 40 min 35 s, with r53's third equivalence run
and a CI run beside it.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  bench        16 of 16 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 49 s
   PASS  structure    7 of 7 items passed, 124 s
   PASS  placement    3 of 3 items passed, 130 s
   PASS  grid         7 of 7 items passed, 207 s
   PASS  antenna      1 of 1 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 307 s
   PASS  crossings    8 of 8 items passed, 330 s
   PASS  macros       11 of 11 items passed, 412 s
   PASS  parasitics   3 of 3 items passed, 455 s
   PASS  electrical   19 of 19 items passed, 460 s
   PASS  slack        39 of 39 items passed, 475 s
   PASS  corners      12 of 12 items passed, 484 s
   PASS  exceptions   3 of 3 items passed, 948 s
   PASS  constrained  19 of 19 items passed, 950 s
   PASS  clocks       16 of 16 items passed, 950 s
   PASS  sdc          23 of 23 items passed, 951 s
   PASS  power        4 of 4 items passed, 1112 s
   PASS  gatesim      24 of 24 items passed, 1467 s
   PASS  ir           2 of 2 items passed, 1507 s
   PASS  routing      6 of 6 items passed, 1742 s
   PASS  mutants      2 of 2 items passed, 2043 s
   PASS  lvs          11 of 11 items passed, 2067 s
   PASS  rtl          7 of 7 items passed, 2067 s
   PASS  drc          3 of 3 items passed, 2200 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_field_cycles=23531 bench_lanes=4 synth_cells=94867 die_area_um2=4.7074e+06 core_area_um2=4.5876e+06 cell_area_um2=1.8727e+06 wire_length_um=7.4293e+06 power_mw=64.566 period_ns=7.3 setup_slack_ns=0.67877 hold_slack_ns=0.048948 timed_endpoints=79648 exceptions=19 excepted_endpoints=21900 max_delays_ns=7.3 field_cycles_over_bound=-469 die_aspect=3.9998 field_energy_uj=11.091
   SIGNOFF PASS hatchetfish_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals r46's. The record check compared them with the rows
that r44 wrote. The project's steps that followed all passed: the proof of
the routed netlist (EQUIVALENT, 34 s), the floorplan, scan and slice checks,
the ``scan_en`` report (no scan multiplexer in front of a plain flip-flop),
the scan flush (8 of 8 chains; chain 7 of 177, as release 4.0 has it), the
capture test (234 of 234 gates seen holding and loading) and the reset
check (6 of 6). Release 4.0's 137 MHz configuration still passes on its
layout with the release bars.
