r44: sign-off of the 137 MHz block with ``--record``
=====================================================

r44 is ``make signoff SIGNOFF_ARGS=--record`` (the default configuration,
``signoff/hatchetfish_jd.toml``, the 137 MHz block of the specification) in
the same clean clone of ``d0e5320`` right after r43, on the same layout. It
took 38 min 52 s. The proof of the routed netlist had run in r43 on the same
netlist and was up to date; the routed checks, the ``scan_en`` report, the
scan flush, the capture test and the reset check ran again and passed with
the figures of r43.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  placement    3 of 3 items passed, 142 s
   PASS  structure    7 of 7 items passed, 147 s
   PASS  grid         7 of 7 items passed, 240 s
   PASS  antenna      1 of 1 items passed, 267 s
   PASS  equiv        6 of 6 items passed, 340 s
   PASS  crossings    8 of 8 items passed, 370 s
   PASS  macros       11 of 11 items passed, 506 s
   PASS  parasitics   3 of 3 items passed, 522 s
   PASS  electrical   19 of 19 items passed, 524 s
   PASS  slack        39 of 39 items passed, 540 s
   PASS  corners      12 of 12 items passed, 550 s
   PASS  clocks       16 of 16 items passed, 1041 s
   PASS  exceptions   3 of 3 items passed, 1042 s
   PASS  constrained  19 of 19 items passed, 1042 s
   PASS  sdc          23 of 23 items passed, 1042 s
   PASS  routing      6 of 6 items passed, 1338 s
   PASS  power        4 of 4 items passed, 1662 s
   PASS  gatesim      24 of 24 items passed, 1682 s
   PASS  ir           2 of 2 items passed, 1964 s
   PASS  mutants      2 of 2 items passed, 2011 s
   PASS  rtl          7 of 7 items passed, 2087 s
   PASS  lvs          11 of 11 items passed, 2093 s
   PASS  drc          3 of 3 items passed, 2152 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_field_cycles=23531 bench_lanes=4 synth_cells=94867 die_area_um2=4.7074e+06 core_area_um2=4.5876e+06 cell_area_um2=1.8727e+06 wire_length_um=7.4293e+06 power_mw=64.566 period_ns=7.3 setup_slack_ns=0.67877 hold_slack_ns=0.048948 timed_endpoints=79648 exceptions=19 excepted_endpoints=21900 max_delays_ns=7.3 field_cycles_over_bound=-469 die_aspect=3.9998 field_energy_uj=11.091
   SIGNOFF PASS hatchetfish_jd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every goal of the 137 MHz configuration is met: setup +0.679 ns (at least
release 3.0's 0.22296), hold +0.049 ns (at least 0), power 64.57 mW (at
most 65.8), 94,867 synthesized cells (at most 97,756), worst field 23,531
cycles, energy of the worst field 11.091 uJ (recorded).

Release 4.0 against release 3.0
-------------------------------

Sign-off figures of r38 (release 3.0), r44 and r43, side by side
(``scripts/compare_signoff.py`` on the three runs' ``report.json``; the
field energy of r38 is computed from its power, cycles and period the way
the goal computes it):

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0, 137 MHz (r38)
     - release 4.0, 137 MHz (r44)
     - release 4.0, 150 MHz (r43)
   * - setup, func, slow (ns)
     - 0.223
     - 0.679
     - 0.046
   * - setup, func, typical (ns)
     - 2.036
     - 2.211
     - 1.578
   * - setup, func, fast (ns)
     - 2.842
     - 2.925
     - 2.292
   * - setup, shift, slow (ns)
     - 1.264
     - 1.954
     - 1.321
   * - setup, shift, typical (ns)
     - 3.594
     - 4.022
     - 3.389
   * - setup, shift, fast (ns)
     - 4.879
     - 5.177
     - 4.544
   * - hold, func, slow (ns)
     - 0.155
     - 0.129
     - 0.129
   * - hold, func, typical (ns)
     - 0.109
     - 0.104
     - 0.104
   * - hold, func, fast (ns)
     - 0.050
     - 0.049
     - 0.049
   * - hold, shift, slow (ns)
     - 0.155
     - 0.129
     - 0.129
   * - hold, shift, typical (ns)
     - 0.109
     - 0.104
     - 0.104
   * - hold, shift, fast (ns)
     - 0.050
     - 0.049
     - 0.049
   * - power on the workload (mW)
     - 63.26
     - 64.57
     - 70.61
   * - clock tree (mW)
     - 11.84
     - 12.71
     - 13.89
   * - registers (mW)
     - 30.02
     - 29.80
     - 32.57
   * - logic (mW)
     - 16.30
     - 16.95
     - 18.56
   * - SRAMs (mW)
     - 5.11
     - 5.11
     - 5.59
   * - leakage (mW)
     - 0.025
     - 0.025
     - 0.025
   * - energy of the worst field (uJ)
     - 10.867 (computed)
     - 11.091
     - 11.078
   * - energy of the workload run (nJ)
     - 42,084
     - 42,950
     - 42,907
   * - synthesized cells
     - 93,101
     - 94,867
     - 94,867
   * - placed cells
     - 111,431
     - 114,573
     - 114,573
   * - cell area (um2)
     - 1,849,249
     - 1,872,711
     - 1,872,711
   * - utilization (%)
     - 52.58
     - 53.09
     - 53.09
   * - wire length (um)
     - 7,421,174
     - 7,429,347
     - 7,429,347
   * - static IR drop, worst rail (%)
     - 0.079
     - 0.051
     - 0.055
   * - static IR drop, worst rail (mV)
     - 0.946
     - 0.608
     - 0.665
   * - clock insertion, clk, slow (ns)
     - 3.196
     - 3.206
     - 3.206
   * - clock skew (ns)
     - 0.163
     - 0.233
     - 0.233
   * - port skew (ns)
     - 0.086
     - 0.145
     - 0.145
   * - clock slew, typical (ps)
     - 77.3
     - 77.1
     - 77.1
   * - worst field (cycles)
     - 23,531
     - 23,531
     - 23,531
   * - line coverage (%)
     - 99.13
     - 99.13
     - 99.13
   * - branch coverage (%)
     - 98.18
     - 98.18
     - 98.18
   * - mutants killed (%)
     - 96.67
     - 96.67
     - 96.67

The layout and timing figures below are the flow's and the project's own:

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (r36, r38)
     - release 4.0 (r41, r43)
   * - func endpoints at 6.667 ns, slow corner, below 0 / 0.1 / 0.2 / 0.3
       ns (``scripts/grade_timing.tcl``)
     - 473 / 701 / 921 / 1,166 (r40)
     - 0 / 4 / 58 / 229 (r41)
   * - worst slack and total negative slack at 6.667 ns, flow's timing
     - -0.409 ns, -57.38 ns (r40)
     - +0.045 ns, 0 (r41)
   * - global route overflow, last pass
     - 887 tracks on 728 edges, none short
     - 1,212 tracks on 1,028 edges, none short
   * - router violations
     - 0
     - 0
   * - ``scan_en``: buffers, nets, most loads
     - 2,083, 2,084, 8
     - 2,079, 2,080, 8
   * - ``scan_en`` delay to scan enables, to test pins (slow)
     - 0.694 to 3.124 ns, 0.805 to 3.122 ns
     - 0.736 to 3.158 ns, 0.828 to 3.165 ns
   * - ``scan_en`` slowest slew; setup (slow) and hold (fast) slack
     - 0.418 ns; 6.642 ns, 0.135 ns
     - 0.383 ns; 6.806 ns, 0.148 ns
   * - spare cells
     - 107 groups, 1,391 cells, fixed, tied, each named by the scan
       check, scan flush and capture test
     - the same, 1.21% of 114,573 placed cells
   * - clock branches (``make clock-branches``): ungated ``clk``
       registers, SRAM clock pins, ``ctrl_clk`` registers (slow)
     - 3.289 to 3.423 ns, 2.904 to 2.982 ns, 0.550 to 0.557 ns
     - 3.305 to 3.456 ns, 2.922 to 2.976 ns, 0.569 to 0.580 ns
   * - capture test; scan flush; reset check; proof
     - 234 of 234; 8 of 8; 6 of 6; 2,497 of 2,497
     - 234 of 234; 8 of 8; 6 of 6; 2,497 of 2,497
   * - extra DRC rules on the GDS handed over
     - 862 rules, no marker (r37)
     - 862 rules, no marker (r42)

Setup at 7.30 ns rose from +0.223 ns to +0.679 ns, since the layout was
closed at 6.667 ns; at 6.667 ns it is +0.046 ns. Hold is the same at both
grades, since no exception inside a clock depends on the period. Power at
137 MHz rose by 1.30 mW (2.1%) against release 3.0: 0.87 mW in the clock
tree and 0.65 mW in logic, from 1.9% more synthesized cells and 2.8% more
placed cells; at 150 MHz it is 70.61 mW, 9.4% above the 137 MHz figure of
the same layout (the clock is 9.5% faster). The energy of a field is
11.09 uJ at 137 MHz and 11.08 uJ at 150 MHz. The clock skew of ``clk`` rose
from 0.163 to 0.233 ns and the port skew from 0.086 to 0.145 ns, inside the
sign-off's bars; the static IR drop fell from 0.079% to 0.051% at 137 MHz
(0.055% at 150 MHz). Coverage and mutants are those of release 3.0, as the
RTL is unchanged.
