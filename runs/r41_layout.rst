r41: release 4.0's layout, closed at 6.667 ns
=============================================

r41 is ``make gds`` (eight threads) with ``CORE_PERIOD=6.667``, first at
commit ``01c72c5`` in a folder of its own (``BUILD=build/g1``), then again
at ``d0e5320`` in ``build/flow``; the commits between them change no input
of the layout, and the two DEF files are equal byte for byte. It is the
first step of the plan in the floorplan document ("Speed grade"): release
3.0's flow and RTL, synthesized and laid out at the grade's period. The
floorplan, slice columns, scan chains, ``scan_en`` network and spare groups
are release 3.0's scripts, unchanged. The whole run took 7 min 3 s.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - other
   * - synthesis
     - +0.11 (estimate)
     -
     - 94,874 cells, 14,072 of them registers (release 3.0: 93,108 by
       the same count)
   * - floorplan
     -
     -
     - utilization counting SRAM halos 51.21%; 107 spare groups, 1,391
       cells, 16 grid points over SRAMs left out
   * - placement
     - +0.192
     - -0.743 (not repaired yet)
     -
   * - ``scan_en``
     -
     -
     - 2,222 buffers of the repairs taken out, 2,079 built in 12 columns
   * - clock trees
     - +0.014
     - +0.051
     -
   * - routing
     - +0.045
     - +0.049 (fast)
     - global route 1,212 tracks over on 1,028 edges after its passes,
       none short; router violations 0; antenna violations 0
   * - ECO
     - +0.045
     - +0.049
     - nothing to fix

The figures of the routing and ECO stages are the flow's own, on its
extraction, the worst of both modes (``func`` slow for setup, fast for
hold), at 6.667 ns.

Sign-off checks
---------------

``signoff run signoff/hatchetfish_jd_150.toml -D flow=build/g1 --only
slack,power,electrical`` and the same with ``signoff/hatchetfish_jd.toml``,
side by side with four threads each:

::

   hatchetfish_jd_150 (6.667 ns)
   PASS  electrical   19 of 19 items passed, 489 s
   PASS  slack        39 of 39 items passed, 491 s
   FAIL  power        the workload test=workload runs clk at 7.3 ns, and the mode func signs it off at 6.667 ns
   figures: period_ns=6.667 setup_slack_ns=0.045771 hold_slack_ns=0.048948

   hatchetfish_jd (7.30 ns)
   PASS  electrical   19 of 19 items passed, 532 s
   PASS  slack        39 of 39 items passed, 533 s
   PASS  power        4 of 4 items passed, 543 s
   figures: power_mw=64.566 period_ns=7.3 setup_slack_ns=0.67877 hold_slack_ns=0.048948

The 150 MHz configuration then got a workload that runs ``clk`` at
6.667 ns (``[power] workload``), and ``--only power`` passed:
``power_mw=70.611``, 422 s.

Both grades meet their goals on this layout: at 150 MHz setup +0.046 ns
(goal >= 0) and power 70.61 mW (<= 72.0); at 137 MHz setup +0.679 ns
(>= 0.22296) and power 64.57 mW (<= 65.8); hold +0.049 ns at both. The
whole sign-off of each grade is in r43 and r44.

Timing at 6.667 ns
------------------

``scripts/grade_timing.tcl`` with ``SLACK_MAX=0.3`` on the ECO stage
(``runs/r41_grade_timing.txt``), against r40, the same on release 3.0:

::

   timed endpoints: 32768; missing: 0; worst slack +0.045 ns; total negative slack +0.000 ns

   histogram of endpoint slack, all groups, bins of 0.1 ns
                   r40 (release 3.0)   r41
     [-0.5, -0.4)       2                 0
     [-0.4, -0.3)      21                 0
     [-0.3, -0.2)      59                 0
     [-0.2, -0.1)     164                 0
     [-0.1, +0.0)     225                 0
     [+0.0, +0.1)     228                 4
     [+0.1, +0.2)     220                54
     [+0.2, +0.3)     245               171
     [+0.3, +0.4)     284               256
     [+0.4, +0.5)     215               250
     [+0.5, +0.6)     266               275
     [+0.6, +0.7)     300               369
     [+0.7, +0.8)     314               392
     [+0.8, +0.9)     345               360
     [+0.9, +1.0)     256               268
     1.0 and over   29624             30369

The nearest classes are those of r40: the solver's broadcast into the lanes
(+0.045 ns), the finish queue's gate enables (+0.087 ns), the sequencer
(+0.117 ns), the decision (+0.131 ns). The SRAM reads keep +0.211 ns and
``chip_valid`` +0.248 ns.
