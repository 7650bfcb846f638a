r28: first layout of the gated design
=====================================

The clock-gated RTL (commit ``34fa62c``) went through the flow of commit
``9f5d18a`` (``make gds THREADS=8``), with the clock gates placed at their
registers and the multiplier operand registers in the lane columns. The
sign-off command then judged the routed design with ``signoff run
signoff/hatchetfish_jd.toml --only slack,electrical,power,clocks -j 8``.

Two earlier trials shaped the flow. A placement whose gate check allowed no
margin stopped with 76 register-file gates outside their lane's columns: a
column leaves no free site beside it, so legalization puts the gate at an
end of its column. The check now allows 20 um. A trial that added delay
buffers ahead of gates to balance each gated branch against the ungated
registers was dropped before it ran through, because at the clock tree
stage of the other trial the tree builder had already brought every
branch mean within 0.11 ns of the ungated registers (floorplan document,
"Clock trees").

The worst path of release 1.x, from ``u_core.u_solver.control[63]`` into a
lane's result, is no longer among the worst: the result registers now sit
behind their own gate, and after the ECO stage that path has +0.452 ns into
``g_lane[3].u_lane.result_i[34]`` (the worst path into that bit, +0.356 ns).
So the per-lane copy of the control register was not needed. At the clock
tree stage the worst paths ran from the solver's broadcast register into the
lanes' ``y_sum`` operand registers, now in the columns; after routing and
repair no path of ``clk`` has less than +0.170 ns. After the ECO stage the
worst path of ``clk`` runs from the field controller's state into the
sequencer's command registers behind their gate:

::

   Startpoint: u_core.u_field_ctrl.state[3]$_DFFE_PP0P_
   Endpoint: u_core.u_solver.u_sequencer.compact_table[63]$_DFF_PP0_
     0.185    9.863 ^ u_core.u_solver.u_sequencer.u_command_gate.u_cell/GCLK (sg13g2_slgcp_1)
             10.062   data required time
             -9.892   data arrival time
              0.170   slack (MET)

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - other
   * - placement
     - +0.241
     - -0.743 (not repaired yet)
     - 
   * - clock trees
     - +0.015
     - +0.051
     - 234 gates placed, the lane-column gates 52 um from their centroid on
       average, 66 um at most
   * - routing
     - +0.170
     - -0.002 (one end, fast)
     - global route 1,154 tracks over on 1,003 edges, none short; router
       violations 0
   * - ECO
     - +0.170
     - +0.086
     - 879 buffers added, 95 cells resized; 384 capacitance violations, the
       SRAM read data pins as in release 1.2

Sign-off checks
---------------

::

   PASS  electrical   19 of 19 items passed, 416 s
   PASS  slack        39 of 39 items passed, 418 s
   PASS  power        4 of 4 items passed, 623 s
   PASS  clocks       16 of 16 items passed, 879 s
   figures: power_mw=63.679 period_ns=7.3 setup_slack_ns=0.17095 hold_slack_ns=0.089019

Power on the sustained workload is 63.68 mW, 40% below release 1.2's
106.38 mW (r27). Flip-flops fell from 59.86 to 30.00 mW, the clock tree
from 22.20 to 12.32 mW, the combinational logic from 18.80 to 16.25 mW and
the SRAMs from 5.52 to 5.11 mW. The clock tree's insertion delay at the
slow corner is 3.258 ns and its skew 0.190 ns, against 2.949 and 0.127 ns
in release 1.2: the gates and the branches below them add about 0.3 ns.

Not checked
-----------

This run was not signed off in full; r29 is the sign-off run of the same
commit's successor from a clean checkout.
