r46: release run of the 137 MHz block
======================================

r46 is ``make signoff SIGNOFF_ARGS=--release`` (the 137 MHz configuration,
``signoff/hatchetfish_jd.toml``) in the same clone of ``333d9b7`` beside
the locked limits, right after r45, on the same layout. The record check
compared the figures with those that r44 wrote. It took 42 min 52 s.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  placement    3 of 3 items passed, 78 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  grid         7 of 7 items passed, 168 s
   PASS  antenna      1 of 1 items passed, 206 s
   PASS  coverage     3 of 3 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  crossings    8 of 8 items passed, 307 s
   PASS  macros       11 of 11 items passed, 374 s
   PASS  parasitics   3 of 3 items passed, 438 s
   PASS  electrical   19 of 19 items passed, 442 s
   PASS  slack        39 of 39 items passed, 462 s
   PASS  corners      12 of 12 items passed, 465 s
   PASS  power        4 of 4 items passed, 942 s
   PASS  constrained  19 of 19 items passed, 951 s
   PASS  clocks       16 of 16 items passed, 951 s
   PASS  exceptions   3 of 3 items passed, 951 s
   PASS  sdc          23 of 23 items passed, 952 s
   PASS  routing      6 of 6 items passed, 1262 s
   PASS  ir           2 of 2 items passed, 1382 s
   PASS  gatesim      24 of 24 items passed, 1428 s
   PASS  mutants      2 of 2 items passed, 1879 s
   PASS  lvs          11 of 11 items passed, 1894 s
   PASS  rtl          7 of 7 items passed, 1925 s
   PASS  drc          3 of 3 items passed, 2392 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_field_cycles=23531 bench_lanes=4 synth_cells=94867 die_area_um2=4.7074e+06 core_area_um2=4.5876e+06 cell_area_um2=1.8727e+06 wire_length_um=7.4293e+06 power_mw=64.566 period_ns=7.3 setup_slack_ns=0.67877 hold_slack_ns=0.048948 timed_endpoints=79648 exceptions=19 excepted_endpoints=21900 max_delays_ns=7.3 field_cycles_over_bound=-469 die_aspect=3.9998 field_energy_uj=11.091
   SIGNOFF PASS hatchetfish_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The proof of the routed netlist had run in r45 on the same netlist and was
up to date; the routed checks, the ``scan_en`` report, the scan flush (8 of
8), the capture test (234 of 234 gates seen holding and loading) and the
reset check (6 of 6) ran again and passed.

Hand-off views
--------------

``make handoff SIGNOFF_CONFIG=signoff/hatchetfish_jd.toml
SIGNOFF_RUN=build/signoff/hatchetfish_jd`` and the same with the 150 MHz
configuration and r45's run, in the same clone, four threads each (about
two minutes each):

::

   hatchetfish_jd_150 (6.667 ns, from r45)
   func clk: worst port setup margin 0.298 ns (chip_valid, slow_1p08V_125C), worst hold margin 0.045 ns (chip_data[18], fast_1p32V_m40C)
   func ctrl_clk: worst port setup margin 5.587 ns (reg_addr[7], slow_1p08V_125C), worst hold margin 0.100 ns (reg_wdata[6], fast_1p32V_m40C)
   shift clk: worst port setup margin 6.922 ns (scan_en, slow_1p08V_125C), worst hold margin 0.043 ns (scan_in[3], fast_1p32V_m40C)
   shift ctrl_clk: worst port setup margin 9.411 ns (reg_addr[7], slow_1p08V_125C), worst hold margin 0.100 ns (reg_wdata[6], fast_1p32V_m40C)
   PASS check_views: 60 passed, 0 failed

   hatchetfish_jd (7.30 ns, from r46)
   func clk: worst port setup margin 0.931 ns (chip_valid, slow_1p08V_125C), worst hold margin 0.045 ns (chip_data[18], fast_1p32V_m40C)
   func ctrl_clk: worst port setup margin 5.587 ns (reg_addr[7], slow_1p08V_125C), worst hold margin 0.100 ns (reg_wdata[6], fast_1p32V_m40C)
   shift clk: worst port setup margin 6.922 ns (scan_en, slow_1p08V_125C), worst hold margin 0.043 ns (scan_in[3], fast_1p32V_m40C)
   shift ctrl_clk: worst port setup margin 9.411 ns (reg_addr[7], slow_1p08V_125C), worst hold margin 0.100 ns (reg_wdata[6], fast_1p32V_m40C)
   PASS check_views: 60 passed, 0 failed

The figures equal those of the views built from r43 and r44, which the
integration notes give. Each grade's views carry ``sdc/core_period.sdc``
with its period; the Liberty models of the two grades are alike.
