r36: release 3.0's layout
=========================

r36 is ``make gds`` (eight threads) at commit ``ad13b67``, the flow of r35
with the spare groups kept out of the free sites beside the lane columns.
Its DEF is the one that the record run r38 rebuilt byte for byte in a clean
checkout, and its GDS the one that r37 checks with the extra DRC rules.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - other
   * - floorplan
     -
     -
     - 107 spare groups, 1,391 cells (85 dense, 22 sparse; 16 grid points
       over SRAMs left out); 53 spare cells within 20 um of a column in its
       row, at columns' ends
   * - placement
     - +0.039
     - -0.744 (not repaired yet)
     -
   * - ``scan_en``
     -
     -
     - 2,313 buffers of the repairs taken out, 2,083 built in 12 columns
   * - clock trees
     - +0.200
     - +0.056
     -
   * - routing
     - +0.223
     - +0.050 (fast)
     - last global route 887 tracks over on 728 edges, none short; router
       violations 0
   * - ECO
     - +0.223
     - +0.050
     - nothing to fix; 384 capacitance misses at the SRAM read data pins,
       as in release 2.0

The figures of the routing and ECO stages are the flow's own, on its
extraction, the worst of both modes (``func`` slow for setup, fast for
hold).

Sign-off checks
---------------

``signoff run ... --only power,slack`` and then ``--only
sdc,constrained,exceptions,crossings,corners,parasitics``:

::

   PASS  slack        39 of 39 items passed, 265 s
   PASS  power        4 of 4 items passed, 384 s
   figures: power_mw=63.264 period_ns=7.3 setup_slack_ns=0.22296 hold_slack_ns=0.04962
   PASS  parasitics   3 of 3 items passed, 248 s
   PASS  corners      12 of 12 items passed, 249 s
   PASS  exceptions   3 of 3 items passed, 662 s
   PASS  constrained  19 of 19 items passed, 663 s
   PASS  sdc          23 of 23 items passed, 664 s
   figures: timed_endpoints=79648 exceptions=19 excepted_endpoints=21900 max_delays_ns=7.3

Power fell to 63.26 mW, below the goal of 64.0 mW and release 2.1's
63.68 mW. Setup slack is +0.223 ns against the goal of 0.17095 ns, hold
+0.050 ns.

scan_en
-------

``make scan-en-report`` on the ECO stage (``runs/r36_scan_en.txt``, with
the nets in ``runs/r36_scan_en_nets.tsv`` and the test pins in
``runs/r36_scan_en_test_pins.tsv``):

::

   scan_en network: 2084 nets, 2083 buffers, 0 above 8 loads
   most loads: 8 on scan_en_c0_l1_0_out
   largest load: 0.2574 pF on scan_en_c6_l2_0_out
   slowest slew: 0.418 ns at the driver of scan_en_c6_l2_0_out
   delay to a scan enable: 0.694 ns (u_link.u_status_send.xfer_data[62]$_DFFE_PP_/SCE) to 3.124 ns (u_core.u_solver.g_lane[3].u_lane.term_i[23]$_DFF_P_/SCE), 14072 pins
   delay to a test pin: 0.805 ns (u_core.u_field_ctrl.u_count_gate.u_cell/SCE) to 3.122 ns (u_core.u_solver.g_lane[3].u_lane.g_entry[25].u_gate.u_cell/SCE), 234 pins
   worst setup slack from scan_en at shift_slow: 6.642 ns at u_core.u_lanes_gate.u_cell/SCE
   worst hold slack from scan_en at shift_slow: 0.532 ns at u_core.u_field_ctrl.field_count[14]$_DFF_PP0_/SCE
   worst setup slack from scan_en at shift_fast: 9.608 ns at u_core.u_lanes_gate.u_cell/SCE
   worst hold slack from scan_en at shift_fast: 0.135 ns at u_core.u_decision.compare_step[2]$_DFFE_PP0P_/SCE
   PASS scan_en report

The first version of the report read every scene's slack at the slow
corner, because its path search did not name the scene; it now does.

Project checks on the routed netlist
------------------------------------

- ``make routed-checks``: ``PASS check_floorplan routed`` (utilization
  counting SRAM halos 55.09%, cells 1,849,249 um2), ``PASS check_scan``
  (14,072 flip-flops, 107 spare flip-flops left out), ``PASS check_slices``.
- ``make gate-capture``: 234 of 234 gates held with the enable low and
  loaded with it high (14,467 and 1,599 gate-states), no violation, 89 s.
- ``make scan-flush``: failed first on the 107 spare flip-flops, which the
  script did not know; after the fix (design review R39) 8 of 8 chains
  flush and the spares are named.
- ``make reset-x``: 6 passed.
- ``make clock-branches``: ``clk`` registers 3.275 to 3.446 ns at the slow
  corner, SRAM clock pins 2.904 to 2.982 ns, ``ctrl_clk`` registers 0.550
  to 0.557 ns. The report first counted an antenna diode on ``ctrl_clk``'s
  port net as a sink (0.075 ns), which read as 0.48 ns of skew; diodes are
  now left out.
