r38: sign-off of release 3.0 with ``--record``
==============================================

r38 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
``e988bf1`` (``build`` a fresh folder), after ``make gds`` there at
``b11bfff``; the commits between them change no input of the layout. The
clone's DEF equals r36's byte for byte, and ``scripts/gds_compare.py``
found the same cells, layers and shapes in both GDS files (``PASS gds
compare``), so r36's figures and r37's DRC hold for this layout. The
target ran the sign-off command and then the project's proof, the routed
checks, the ``scan_en`` report, the scan flush, the capture test and the
reset check, in 43 min 40 s.

The clone lies outside the project's parent folder, so the sign-off's
lock check had no locked copy to compare with and reads N/A here; the
release run r39 runs it.

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  bench        16 of 16 items passed, 44 s
   PASS  placement    3 of 3 items passed, 117 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 143 s
   PASS  grid         7 of 7 items passed, 230 s
   PASS  antenna      1 of 1 items passed, 234 s
   PASS  equiv        6 of 6 items passed, 288 s
   PASS  crossings    8 of 8 items passed, 326 s
   PASS  macros       11 of 11 items passed, 384 s
   PASS  parasitics   3 of 3 items passed, 588 s
   PASS  electrical   19 of 19 items passed, 588 s
   PASS  slack        39 of 39 items passed, 597 s
   PASS  corners      12 of 12 items passed, 598 s
   PASS  exceptions   3 of 3 items passed, 1025 s
   PASS  constrained  19 of 19 items passed, 1026 s
   PASS  clocks       16 of 16 items passed, 1026 s
   PASS  sdc          23 of 23 items passed, 1026 s
   PASS  power        4 of 4 items passed, 1155 s
   PASS  routing      6 of 6 items passed, 1298 s
   PASS  gatesim      24 of 24 items passed, 1326 s
   PASS  ir           2 of 2 items passed, 1450 s
   PASS  lvs          11 of 11 items passed, 1903 s
   PASS  mutants      2 of 2 items passed, 1975 s
   PASS  rtl          7 of 7 items passed, 2281 s
   PASS  drc          3 of 3 items passed, 2413 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hatchetfish_jd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's steps that followed:

::

   proved 2497
   PASS equivalence build/flow/equivalence_routed
   PASS check_floorplan routed
   PASS check_scan
   PASS check_slices
   PASS scan_en report
   scan flush: 8 passed, 0 failed
   gate capture: passed (100 s)
   reset x: 6 passed, 0 failed

The proof's verdict was ``EQUIVALENT (exit 0)`` with ``scan_en`` held at 0,
2,497 of 2,497 compare points proved. The sign-off's own RTL check notes
that 1,341 of 44,011 compare points rest on 20,000 random cycles, as in
release 2.0; the project's proof closes them.

Figures against release 2.1
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 2.1 (r33, r34)
     - release 3.0 (r36, r38)
     - goal of release 3.0
   * - setup slack, ``func`` worst, slow (ns)
     - 0.17095
     - 0.22296
     - at least 0.17095
   * - setup slack, ``shift`` worst, slow (ns)
     - not recorded
     - 1.264
     - at least 0.17095
   * - hold slack, ``func`` and ``shift`` worst, fast (ns)
     - 0.089018
     - 0.04962, 0.04962
     - at least 0
   * - ``scan_en`` in ``shift``: worst setup, worst hold (ns)
     - held by case analysis, not timed
     - 6.642 (slow), 0.135 (fast)
     -
   * - ``scan_en`` delay, pin to scan enables, slow (ns)
     - not reported
     - 0.694 to 3.124
     -
   * - ``scan_en`` delay, pin to test pins, slow (ns)
     - 3.896 to 15.517
     - 0.805 to 3.122
     -
   * - ``scan_en`` slowest slew, nets
     - 2.103 ns, 2,358 nets
     - 0.418 ns, 2,084 nets, 2,083 buffers
     -
   * - spare cells
     - none
     - 107 groups: 214 NAND2, 214 NOR2, 214 INV, 107 each of AOI21, MUX2,
       XOR2, BUF, DFRBP, TIEHI and TIELO; 1,391 cells
     - 1 to 2% of the placed cells (1.25%)
   * - power on the sustained workload (mW)
     - 63.68
     - 63.26
     - at most 64.0
   * - of it: clock tree, sequential, combinational, SRAMs (mW)
     - 12.33, 30.00, 16.25, 5.11 (r29)
     - 11.84, 30.02, 16.30, 5.11
     -
   * - synthesized cells (sign-off size check)
     - 93,474 (release 2.0's RTL)
     - 93,101
     - at most 93,474
   * - placed cells, cell area
     - 111,336, 1,822,206 um2
     - 111,431, 1,849,249 um2
     -
   * - utilization (sign-off placement check)
     - 51.99%
     - 52.58%
     -
   * - global route overflow, last pass
     - 1,154 tracks on 1,003 edges (r28)
     - 887 tracks on 728 edges (r36)
     -
   * - static IR drop, worst rail
     - 0.570 mV, 0.048%
     - 0.946 mV, 0.079% (``VSS``)
     - 3%
   * - clock insertion (mean, slow), skew, port skew (ns)
     - 3.258, 0.190, 0.079
     - 3.196, 0.163, 0.086
     -
   * - timed endpoints, exceptions
     - 65,342, 20
     - 79,648, 19
     -
   * - field cycles, ``wl_1_15``
     - 23,531
     - 23,531
     - 23,531
   * - coverage, lines and branches
     - 99.13%, 98.18%
     - 99.13%, 98.18%
     -
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     -
   * - capture test: gates seen holding, loading
     - 234, 82
     - 234, 234
     - every gate both
   * - DRC with the kit's extra rules
     - 862 rules, no marker (r32)
     - r37
     - no marker

Timed endpoints rose because ``shift`` now times the functional paths and
``scan_en`` too. Hold slack fell from +0.089 to +0.050 ns: release 2.0's
ECO stage had hold misses after routing and repaired them with a margin,
while this layout met hold after routing (+0.050 ns) and the stage had
nothing to repair. The static drop rose to 0.079%, at a ``VSS`` point in
the lane array; it stays far inside the 3% limit. The power of the clock
tree fell by 0.49 mW with the shorter insertion.
