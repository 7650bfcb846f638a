r49: release 4.1's record run at 137 MHz
========================================

r49 is ``make eco3-signoff SIGNOFF_ARGS=--record`` (the 137 MHz
configuration, ``signoff/hatchetfish_jd_eco3.toml``) in a clean clone of
commit ``cd9d2e9`` beside the locked limits, after ``make gds`` and ``make
eco3-src eco3-synth eco3-layout eco3-gds`` there. Release 4.0's DEF and the
ECO's DEF came out as in r48 byte for byte. The target took 46 min 17 s,
with the extra DRC rules of r51 and the 150 MHz run's build beside it.

The sign-off command ends OPEN on the equivalence row of
``signoff/pending``, and every other check passes::

   PASS  frozen       14 of 14 items passed, 999 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  gatesim      24 of 24 items passed, 1192 s
   OPEN  equiv        5 of 6 items passed, 1212 s
           error registers: 27 of 14074 registers' next states are undecided: u_core.u_solver.g_lane[1].u_lane.product_cross_y[10], ...
   PASS  rtl          7 of 7 items passed, 2412 s
           note: not a full proof: 1367 of 44020 compare points rest on 20000 random cycles (u_core.u_cancel.x_p[100], ...)
   PASS  lvs          11 of 11 items passed, 2401 s
   PASS  drc          3 of 3 items passed, 2551 s
   PASS  goals        17 of 17 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hatchetfish_jd_eco3 (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

The frozen check found no change to the base layers, placement, clock tree
(with the two flip-flops under ``except``), ports, pins, pin order, outline
or the layers from Via4 up, and the goals of zero cells added, removed,
resized or moved hold. It counts 51 rerouted nets, the 49 that the ECO routed
and the two tie nets that lost their spares' pins. Setup and hold equal
release 4.0's at every corner, and power rose by 0.008 mW on the workload,
under the goal of release 4.0's 64.57 mW plus 0.1 mW.

The project's steps that followed all passed::

   PASS equivalence build/flow/eco3/equivalence_synth      (2,497 of 2,497 compare points)
   PASS equivalence build/flow/eco3/equivalence_routed     (44,719 of 44,719)
   PASS check_floorplan routed
   PASS check_scan
   PASS check_slices
   scan multiplexer selects on the network: 2
   other loads on the network: 0
   chain 7: length 179 (ctrl_clk), compared 2319, mismatches 0, passed
   scan flush: 8 passed, 0 failed
   spare cells wired by eco/overrun_spares.tsv: 23, of which flip-flops 2 (spare_101_dff_0, spare_92_dff_0)
   scan states solved for the ECO's flip-flops to load a new value: 2 of 2 (0 s)
   gate capture: passed (80 s)
   reset x: 6 passed, 0 failed

Figures against release 4.0 at 137 MHz (``scripts/compare_signoff.py`` on
this run; release 4.0's column is r44's):

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - figure
     - release 4.0 (r44)
     - release 4.1 (r49)
   * - setup, func, slow (ns)
     - 0.679
     - 0.679
   * - setup, func, typical (ns)
     - 2.211
     - 2.211
   * - setup, func, fast (ns)
     - 2.925
     - 2.925
   * - setup, shift, slow (ns)
     - 1.954
     - 1.953
   * - setup, shift, typical (ns)
     - 4.022
     - 4.022
   * - setup, shift, fast (ns)
     - 5.177
     - 5.176
   * - hold, func, slow / typical / fast (ns)
     - 0.129 / 0.104 / 0.049
     - 0.129 / 0.104 / 0.049
   * - hold, shift, slow / typical / fast (ns)
     - 0.129 / 0.104 / 0.049
     - 0.129 / 0.104 / 0.049
   * - power on the workload (mW)
     - 64.57
     - 64.58
   * - clock tree, registers, logic, SRAMs (mW)
     - 12.71, 29.80, 16.95, 5.11
     - 12.72, 29.80, 16.95, 5.11
   * - energy of the worst field (uJ)
     - 11.091
     - 11.093
   * - synthesized cells
     - 94,867
     - 94,710 (the patched RTL, synthesized like release 4.0)
   * - placed cells, cell area (um2)
     - 114,573, 1,872,711
     - 114,573, 1,872,711
   * - wire length (um)
     - 7,429,347
     - 7,439,657
   * - static IR drop, worst rail
     - 0.051% (0.608 mV)
     - 0.051% (0.608 mV)
   * - clock insertion, skew, port skew (ns)
     - 3.206, 0.233, 0.145
     - 3.206, 0.233, 0.145
   * - clock slew, typical (ps)
     - 77.1
     - 77.1
   * - worst field (cycles)
     - 23,531
     - 23,531
   * - line and branch coverage (%)
     - 99.13, 98.18
     - 99.13, 98.18
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's count)
     -
     - 51 (the 49 routed and the two stripped tie nets)
   * - layers changed
     -
     - Metal1 to Metal4, Via1 to Via3; Via4 and up as release 4.0's

Not checked here: the kit's extra DRC rules (r51 runs them on the same GDS),
the hand-off views, and a ``--release`` run, which the open equivalence row
would fail.
