r50: release 4.1's record run at 150 MHz
========================================

r50 is ``make eco3-signoff ECO3_CONFIG=signoff/hatchetfish_jd_eco3_150.toml
SIGNOFF_ARGS=--record`` in the clone of r49 (commit ``cd9d2e9``), on the
same layout, right after r49. It took 46 min 41 s, with the CI run of commit
``a6faed3`` beside it for its first 13 minutes.

::

   PASS  frozen       14 of 14 items passed, 960 s
   PASS  gatesim      24 of 24 items passed, 1125 s
   OPEN  equiv        5 of 6 items passed, 1168 s
           error registers: 27 of 14074 registers' next states are undecided: u_core.u_solver.g_lane[1].u_lane.product_cross_y[10], ...
   PASS  rtl          7 of 7 items passed, 2227 s
   PASS  drc          3 of 3 items passed, 2309 s
   PASS  lvs          11 of 11 items passed, 2532 s
   PASS  goals        18 of 18 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hatchetfish_jd_eco3_150 (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

The 27 undecided registers are those of r49, since both grades compare the
same two netlists. Every goal of the grade holds: setup 0.045771 ns against
release 4.0's 0.045, hold 0.048948 ns, power 70.624 mW against 70.72 mW,
and no cell added, removed, resized or moved. The project's steps passed as
in r49 (both proofs, the routed checks, the ``scan_en`` report with its two
multiplexer selects, the scan flush with chain 7 of 179, the capture test
and the reset check).

Figures against release 4.0 at 150 MHz (``scripts/compare_signoff.py`` on
this run; release 4.0's column is r43's):

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - figure
     - release 4.0 (r43)
     - release 4.1 (r50)
   * - setup, func, slow / typical / fast (ns)
     - 0.046 / 1.578 / 2.292
     - 0.046 / 1.578 / 2.292
   * - setup, shift, slow / typical / fast (ns)
     - 1.321 / 3.389 / 4.544
     - 1.320 / 3.389 / 4.543
   * - hold, func and shift, slow / typical / fast (ns)
     - 0.129 / 0.104 / 0.049
     - 0.129 / 0.104 / 0.049
   * - power on the workload (mW)
     - 70.61
     - 70.62
   * - clock tree, registers, logic, SRAMs (mW)
     - 13.89, 32.57, 18.56, 5.59
     - 13.90, 32.58, 18.56, 5.59
   * - energy of the worst field (uJ)
     - 11.078
     - 11.080
   * - synthesized cells
     - 94,867
     - 94,710
   * - static IR drop, worst rail
     - 0.055% (0.665 mV)
     - 0.055% (0.665 mV)
   * - worst field (cycles)
     - 23,531
     - 23,531
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 51

Not checked here: the hand-off views, and a ``--release`` run, which the
open equivalence row would fail. The extra DRC rules are r51's.
