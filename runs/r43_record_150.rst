r43: sign-off of the 150 MHz grade with ``--record``
====================================================

r43 is ``make signoff SIGNOFF_CONFIG=signoff/hatchetfish_jd_150.toml
SIGNOFF_ARGS=--record`` in a clean clone of commit ``d0e5320`` (``build`` a
fresh folder outside the project's parent, so the lock check reads N/A; the
release run r45 runs it). The target built the layout from the RTL (the DEF
equals r41's byte for byte), ran the sign-off command with the 150 MHz
configuration and then the project's proof, the routed checks, the
``scan_en`` report, the scan flush, the capture test and the reset check, in
51 min 38 s.

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  bench        16 of 16 items passed, 40 s
   PASS  placement    3 of 3 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 132 s
   PASS  structure    7 of 7 items passed, 136 s
   PASS  grid         7 of 7 items passed, 207 s
   PASS  antenna      1 of 1 items passed, 282 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  crossings    8 of 8 items passed, 350 s
   PASS  macros       11 of 11 items passed, 519 s
   PASS  parasitics   3 of 3 items passed, 539 s
   PASS  electrical   19 of 19 items passed, 541 s
   PASS  slack        39 of 39 items passed, 558 s
   PASS  corners      12 of 12 items passed, 570 s
   PASS  exceptions   3 of 3 items passed, 1199 s
   PASS  clocks       16 of 16 items passed, 1200 s
   PASS  constrained  19 of 19 items passed, 1200 s
   PASS  sdc          23 of 23 items passed, 1200 s
   PASS  power        4 of 4 items passed, 1238 s
   PASS  routing      6 of 6 items passed, 1635 s
   PASS  gatesim      24 of 24 items passed, 1727 s
   PASS  ir           2 of 2 items passed, 1777 s
   PASS  rtl          7 of 7 items passed, 1912 s
   PASS  mutants      2 of 2 items passed, 2072 s
   PASS  lvs          11 of 11 items passed, 2343 s
   PASS  drc          3 of 3 items passed, 2516 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        14 of 14 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_field_cycles=23531 bench_lanes=4 synth_cells=94867 die_area_um2=4.7074e+06 core_area_um2=4.5876e+06 cell_area_um2=1.8727e+06 wire_length_um=7.4293e+06 power_mw=70.611 period_ns=6.667 setup_slack_ns=0.045771 hold_slack_ns=0.048948 timed_endpoints=79648 exceptions=19 excepted_endpoints=21900 max_delays_ns=6.667 field_cycles_over_bound=-469 die_aspect=3.9998 field_energy_uj=11.078
   SIGNOFF PASS hatchetfish_jd_150: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's steps that followed:

::

   compare points 2497
   proved 2497
   verdict EQUIVALENT, exit 0
   PASS equivalence build/flow/equivalence_routed
   PASS check_floorplan routed
   PASS check_scan
   PASS check_slices
   scan flush: 8 passed, 0 failed
   gates seen both holding and loading: 234 of 234; held behind a closed gate: 35
   violations: gates 0, gate-states 0
   gate capture: passed (94 s)
   reset x: 6 passed, 0 failed

The scan check and the scan flush name each of the 107 spare flip-flops,
every input tied, on no chain; the capture test counts 1,391 spare cells by
name. The routed floorplan check gives a utilization counting SRAM halos of
55.60% and no cell in a halo or channel.

``scan_en`` on the routed design (``make scan-en-report``, part of the
target):

::

   scan_en network: 2080 nets, 2079 buffers, 0 above 8 loads
   most loads: 8 on scan_en_c0_l1_0_out
   largest load: 0.2356 pF on scan_en_c6_l2_0_out
   slowest slew: 0.383 ns at the driver of scan_en_c6_l2_0_out
   delay to a scan enable: 0.736 ns (u_regs.config_floor[15]$_DFFE_PP0P_/SCE) to 3.158 ns (u_core.u_solver.g_lane[3].u_lane.term_i[4]$_DFF_P_/SCE), 14072 pins
   delay to a test pin: 0.828 ns (u_core.u_field_ctrl.u_config_gate.u_cell/SCE) to 3.165 ns (u_core.u_solver.g_lane[3].u_lane.g_entry[23].u_gate.u_cell/SCE), 234 pins
   worst setup slack from scan_en at shift_slow: 6.806 ns at u_core.u_lanes_gate.u_cell/SCE
   worst hold slack from scan_en at shift_slow: 0.520 ns at u_core.u_field_ctrl.qam_floor[1]$_DFF_PP0_/SCE
   worst setup slack from scan_en at shift_fast: 9.648 ns at u_core.u_lanes_gate.u_cell/SCE
   worst hold slack from scan_en at shift_fast: 0.148 ns at u_core.u_field_ctrl.qam_floor[1]$_DFF_PP0_/SCE
   PASS scan_en report

Every goal of the grade is met: period 6.667 ns, setup +0.046 ns and hold
+0.049 ns (at least 0), power 70.61 mW (at most 72.0), 94,867 synthesized
cells (at most 97,756), worst field 23,531 cycles, energy of the worst
field 11.078 uJ (recorded). The workload ran ``clk`` at 6.667 ns. The
before-and-after table against release 3.0 is in r44.
