r55: release 4.0's release run at 150 MHz, again
=================================================

r55 is ``make signoff SIGNOFF_CONFIG=signoff/hatchetfish_jd_150.toml
SIGNOFF_ARGS=--release`` at commit ``5b400ad``, in the clone of r54 right
after it, beside the locked limits. The commits after r54 change records,
notes and the pending row of release 4.1 only. Make again found every stage
of release 4.0 up to date, so the run judged the layout of r41 (DEF
``ed607d6d929205d8...``), with the sign-off command at 1.6d. The target
took 42 min 4 s, with a CI run beside it for its first 7 minutes.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  bench        16 of 16 items passed, 42 s
   PASS  placement    3 of 3 items passed, 97 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  grid         7 of 7 items passed, 241 s
   PASS  antenna      1 of 1 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 319 s
   PASS  crossings    8 of 8 items passed, 340 s
   PASS  macros       11 of 11 items passed, 473 s
   PASS  parasitics   3 of 3 items passed, 569 s
   PASS  electrical   19 of 19 items passed, 570 s
   PASS  corners      12 of 12 items passed, 578 s
   PASS  slack        39 of 39 items passed, 578 s
   PASS  constrained  19 of 19 items passed, 1054 s
   PASS  exceptions   3 of 3 items passed, 1054 s
   PASS  clocks       16 of 16 items passed, 1055 s
   PASS  sdc          23 of 23 items passed, 1055 s
   PASS  power        4 of 4 items passed, 1243 s
   PASS  routing      6 of 6 items passed, 1521 s
   PASS  ir           2 of 2 items passed, 1662 s
   PASS  gatesim      24 of 24 items passed, 1707 s
   PASS  mutants      2 of 2 items passed, 2115 s
   PASS  lvs          11 of 11 items passed, 2247 s
   PASS  rtl          7 of 7 items passed, 2255 s
   PASS  drc          3 of 3 items passed, 2359 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        14 of 14 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_field_cycles=23531 bench_lanes=4 synth_cells=94867 die_area_um2=4.7074e+06 core_area_um2=4.5876e+06 cell_area_um2=1.8727e+06 wire_length_um=7.4293e+06 power_mw=70.611 period_ns=6.667 setup_slack_ns=0.045771 hold_slack_ns=0.048948 timed_endpoints=79648 exceptions=19 excepted_endpoints=21900 max_delays_ns=6.667 field_cycles_over_bound=-469 die_aspect=3.9998 field_energy_uj=11.078
   SIGNOFF PASS hatchetfish_jd_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals r45's, and the record check compared them with the rows
that r43 wrote. The project's steps that followed all passed: the proof of
the routed netlist was up to date from r54 (the same netlist) and was not
run again; the floorplan, scan and slice checks, the ``scan_en`` report (no
scan multiplexer in front of a plain flip-flop), the scan flush (8 of 8
chains; chain 7 of 177), the capture test (234 of 234 gates seen holding and
loading) and the reset check (6 of 6) passed. Release 4.0's 150 MHz
configuration still passes on its layout with the release bars.
