r29: sign-off of the gated design
=================================

r29 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a clean
checkout of commit ``332cd3e``, the first sign-off of release 2.0. It built
the layout from the RTL; the DEF of its ECO stage is identical to that of
r28, which used the same inputs. The sign-off command wrote its figures into
``runs/signoff.csv`` (committed in ``7f8891a``) and passed 27 checks. It
failed ``structure`` on one item, a stale list of allowed unread inputs:

::

   FAIL  structure    6 of 7 items passed, 137 s
           fail listed: 16 [[allow]] names that match no finding: unread_input reg_wdata[16], ...
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hatchetfish_jd (not signed off): 27 passed; failed: structure; not applicable: lock, frozen, rebuilt, levels, faults, record

Since the floor is in the RTL, ``CONFIG[31:16]`` is read, so its write bits
no longer belong in the list. Commit ``fa129ca`` takes them out, and the
check then passed 7 of 7 on the same design (``signoff run ... --only
structure``). The release run r30 judges the whole configuration again.

The project's own steps of ``make signoff`` passed: the routed netlist
proved equal to the RTL (2,497 of 2,497 compare points, 702 of them
sequential inputs such as the clock gates' enables, checker 33.5 s), the
routed floorplan, scan and slice checks, the scan flush (8 of 8 chains,
14,072 flip-flops on chains) and the reset check (6 of 6 runs).

The flow's own timing after the ECO stage, on OpenROAD's extraction of the
routed DEF, read setup +0.170 ns (``func``, slow) and hold +0.086 ns
(fast), against the sign-off's +0.171 ns and +0.089 ns. The ECO stage added
879 buffers and resized 95 cells, and no endpoint missed setup or hold in
the flow.

Before and after
----------------

Release 1.2 is r26 (its sign-off on the ECO configuration) with the power
breakdown of r27. Release 2.0's power breakdown was made on the power
output of r28, the same layout, whose total equals r29's to the last digit.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r26, r27)
     - release 2.0 (r29)
   * - power on the sustained workload (mW)
     - 106.38
     - 63.68
   * - flip-flops (mW)
     - 59.86
     - 30.00
   * - clock tree, buffers and gates (mW)
     - 22.20
     - 12.32
   * - combinational logic (mW)
     - 18.80
     - 16.25
   * - SRAMs (mW)
     - 5.52
     - 5.11
   * - leakage (mW)
     - 0.025
     - 0.024
   * - four lanes (mW)
     - 55.70
     - 33.77
   * - solver without lanes, pivot and sequencer (mW)
     - 18.82
     - 10.85
   * - SRAM wrappers with the SRAMs (mW)
     - 16.87
     - 9.87
   * - shared clock tree (mW)
     - 7.01
     - 3.79
   * - synthesized cells (sign-off size check)
     - 110,605 (r27, the RTL of release 1.2)
     - 93,474
   * - placed cells
     - 125,461
     - 111,336
   * - cell area (um2)
     - 1,922,912
     - 1,822,206
   * - setup slack, worst (ns)
     - +0.054 (``func``, slow)
     - +0.171 (``func``, slow)
   * - hold slack, worst (ns)
     - +0.030 (fast)
     - +0.089 (fast)
   * - clock insertion, mean at slow, and skew (ns)
     - 2.949 and 0.127
     - 3.258 and 0.190
   * - port skew (ns)
     - 0.058
     - 0.079
   * - static IR drop, worst rail
     - 0.733 mV (0.061%)
     - 0.570 mV (0.048%)
   * - field cycles, ``wl_1_15``
     - 23,531
     - 23,531
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.1%, 98.4%
     - 99.13%, 98.42%

Power falls by 42.70 mW (40%), against the goal of 15%. Flip-flops take
half of it: the register file's 4,096 flip-flops are clocked in 0.2% of the
cycles, and the operand, product and term registers in the cycles of a
multiply only. The clock tree takes a quarter, because the buffers below
each gate stop with it. The largest register bank is now the solver's
control pipeline (1.43 mW), which stays ungated because it moves every
cycle. The clock tree is 0.3 ns deeper and its skew 0.06 ns larger, since
each gate adds a stage and its branch is balanced coarsely; both stay
inside the sign-off's bars (16 of 16 items).

Power by group, unit and bank
-----------------------------

.. include:: r29_power_breakdown.rst

Not checked
-----------

The lock check had nothing to compare in a clone outside the project's
folder. The kit's extra DRC rules were not run, as the configuration leaves
them out at this size, and metal density was not checked. The ``rtl``
check rests 1,357 of its 44,014 compare points on random cycles.
