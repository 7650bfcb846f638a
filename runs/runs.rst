Runs
====

Each run went from synthesis as far as the stage named. For runs up to r12,
WNS, TNS and hold are the setup and hold slack of the placed design at the
slow corner, with ideal clocks, 5% derates and the constraints' uncertainty;
hold is not repaired before the clock tree, and overflow is that of the last
global placement. From r13 on they are the sign-off's figures on the routed
design, the worst over both modes and all corners, and overflow counts the
tracks over the adjusted capacity at the last global route (every such edge
still had free tracks). DRC counts the router's violations at the end of
detailed routing, and the sign-off's DRC where it ran. Area is the cells and
SRAMs, cells counts the instances without fill, and utilization counts the
SRAM halos, at the floorplan up to r12 and on the routed design from r15.
Runs r01 to r08 used the RTL of the working tree at the time, which held
changes not yet committed, so they name no commit; r09 and later name theirs
in their records. An empty field was not recorded.

The checks of ``make checks`` and ``make routed-checks``, the equivalence of
the routed netlist, the scan flush and the reset check were shown to fail on
bad inputs, as the record "Checks on bad inputs" lists. ``placed.png`` is the
placed design of r12, drawn by
``make picture`` (``flow/picture.tcl``). ``eco2_nets.png`` shows the nets
that release 2.1's ECO rewired (r31), drawn at release 2.1's commit
by its ``make runs/eco2_nets.png`` (``flow/picture_eco.tcl``). From r31 to r34,
runs of release 2.1 are on its ECO layout. From r35 on, runs are of release
3.0, a new layout from the RTL; ``routed.png`` is now its routed design
(r36), and ``scan_en_spares.png`` shows its ``scan_en`` network and spare
groups (``flow/picture_scan_en.tcl``). From r40 on, runs are of release 4.0,
a new layout from the same RTL closed at 6.667 ns; ``routed.png`` and
``scan_en_spares.png`` now show its layout (r41). r40 is a timing run of
release 3.0's layout at 6.667 ns on the flow's own extraction, not a
sign-off. Each sign-off run of release 4.0 names its grade; WNS and hold
are at that grade's period. From r47 on, runs are of release 4.1, the metal
ECO of revision 3 on release 4.0's layout; ``eco3_nets.png`` shows the 49
nets that it routed, over the cells (``make runs/eco3_nets.png``). r54 and
r55 are release 4.0's release runs again, on its layout. r56 tries lists of
the builder's registers under ``[[retimed]]`` with the ``rtl`` check on
release 4.0's layout, r57 reruns release 4.1's ``rtl`` and ``equiv`` checks
with the narrowed list, r58 and r59 are release 4.0's release runs with
it, and r60 and r61 are release 4.1's sign-off runs with it.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - cells
     - utilization (%)
     - record
   * - r01
     - place
     - +0.332
     - 0.000
     - -0.752
     - 0.0998
     -
     -
     -
     - 53.15
     - ``r01_first_floorplan.rst``
   * - r02
     - early
     -
     -
     -
     -
     -
     -
     -
     -
     - ``r02_scan_ports_and_sources.rst``
   * - r03
     - equivalence
     - +0.468
     - 0.000
     - -0.747
     - 0.0991
     -
     - 2,261,229
     - 103,067
     - 53.10
     -
   * - r04
     - place
     - +0.237
     - 0.000
     - -0.734
     -
     -
     -
     -
     - 53.14
     - ``r04_lane_accumulators.rst``
   * - r05
     - equivalence
     - +0.232
     - 0.000
     - -0.734
     -
     -
     -
     - 105,281
     - 53.14
     - ``r05_skip_pin_swap.rst``
   * - r06
     - equivalence
     - +0.404
     - 0.000
     - -0.743
     - 0.0986
     -
     - 2,236,322
     - 104,127
     - 53.12
     -
   * - r07
     - place
     - +0.282
     - 0.000
     - -0.732
     - 0.1000
     -
     - 2,210,235
     - 100,604
     - 53.00
     -
   * - r08
     - equivalence
     - +0.329
     - 0.000
     - -0.745
     - 0.0994
     -
     - 2,190,378
     - 100,224
     - 52.85
     - ``r08_current.rst``
   * - r09
     - early
     - +0.342
     - 0.000
     - -0.736
     - 0.0988
     -
     - 2,185,233
     - 99,236
     - 52.94
     - ``r09_committed_rtl.rst``
   * - r10
     - synthesis
     -
     -
     -
     -
     -
     -
     - 90,074
     -
     - ``r10_unit_counts.rst``
   * - r11
     - netlist checks on placement
     - +0.342
     - 0.000
     - -0.736
     - 0.0988
     -
     - 2,185,233
     - 99,236
     - 52.94
     - ``r11_netlist_checks_on_placement.rst``
   * - r12
     - early, rtl check on placement
     - +0.428
     - 0.000
     - -0.743
     - 0.0987
     -
     - 2,193,533
     - 100,291
     - 52.98
     - ``r12_array_names.rst``
   * - r13
     - route, sign-off timing
     - -3.287
     - -464.1
     - +0.083
     - 806
     - 0
     - 2,352,725
     - 112,752
     -
     - ``r13_shift_clocks_ideal.rst``
   * - r14
     - route, sign-off to LVS
     - +0.763
     - 0.000
     - +0.080
     - 741
     - 0
     - 2,324,270
     - 111,333
     -
     - ``r14_first_signoff.rst``
   * - r15
     - full sign-off
     - +0.693
     - 0.000
     - +0.061
     - 776
     - 0
     - 2,308,184
     - 110,025
     - 57.59
     - ``r15_signoff.rst``
   * - r16
     - fixed outline, sign-off without bench, DRC and LVS
     - +0.665
     - 0.000
     - +0.006
     -
     -
     - 2,322,779
     -
     - 53.14
     - ``r16_fixed_outline.rst``
   * - r17
     - timing of r15 compared with the sign-off's
     - +0.692
     -
     - +0.061
     -
     -
     -
     -
     -
     - ``r17_correlation.rst``
   * - r18
     - ECO stage on r15
     -
     -
     -
     -
     - 0
     -
     -
     -
     - ``r18_eco.rst``
   * - r19
     - new schedule, sign-off without coverage, mutants, DRC and LVS
     - +0.055
     - 0.000
     - +0.030
     - 2,581 on 1,851 edges
     - 0
     - 2,479,113
     - 125,114
     - 56.55
     - ``r19_new_schedule_layout.rst``
   * - r20
     - full sign-off from a clean checkout, SIGNOFF PASS
     - +0.055
     - 0.000
     - +0.030
     - 2,581 on 1,851 edges
     - 0
     - 2,479,113
     - 125,114
     - 56.55
     - ``r20_signoff.rst``
   * - r21
     - release 1.0, SIGNOFF PASS with the release bars, views
     - +0.055
     - 0.000
     - +0.030
     - 2,581 on 1,851 edges
     - 0
     - 2,479,113
     - 125,114
     - 56.55
     - ``r21_release.rst``
   * - r22
     - sign-off record of release 1.1 from a clean checkout, SIGNOFF PASS
     - +0.055
     - 0.000
     - +0.030
     - 2,581 on 1,851 edges
     - 0
     - 2,479,113
     - 125,114
     - 56.55
     - ``r22_record.rst``
   * - r23
     - the kit's extra DRC rules on the release layout, 862 rules, no marker
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
     - ``r23_drc_extra.rst``
   * - r24
     - release 1.1, SIGNOFF PASS with the release bars, routed netlist proved, views
     - +0.055
     - 0.000
     - +0.030
     - 2,581 on 1,851 edges
     - 0
     - 2,479,113
     - 125,114
     - 56.55
     - ``r24_release.rst``
   * - r25
     - functional ECO of the floor on the release 1.1 layout, sign-off: 29 passed, record missing
     - +0.054
     - 0.000
     - +0.030
     - 
     - 0
     - 2,485,853
     - 125,461
     - 56.69
     - ``r25_eco1_floor.rst``
   * - r26
     - sign-off record of the floor ECO, SIGNOFF PASS
     - +0.054
     - 0.000
     - +0.030
     - 
     - 0
     - 2,485,853
     - 125,461
     - 56.69
     - ``r25_eco1_floor.rst``
   * - r27
     - power of release 1.2 by group, unit and bank (from r26), bank loads
       in the workload run, and synthesis of release 1.2's RTL with the
       floor merged
     - 
     - 
     - 
     - 
     - 
     - 2,161,937
     - 110,605
     - 
     - ``r27_power.rst``
   * - r28
     - first layout of the gated design to GDS; sign-off slack,
       electrical, power and clocks: all pass
     - +0.171
     - 0.000
     - +0.089
     - 1,154 tracks on 1,003 edges
     - 0
     - 2,385,147
     - 111,336
     - 51.99
     - ``r28_gated_layout.rst``
   * - r29
     - sign-off of the gated design with ``--record`` from a clean
       checkout: 27 passed, ``structure`` failed on a stale allowance
     - +0.171
     - 0.000
     - +0.089
     - 1,154 tracks on 1,003 edges
     - 0
     - 2,385,147
     - 111,336
     - 51.99
     - ``r29_signoff.rst``
   * - r30
     - release run of release 2.0 on the layout of r29: SIGNOFF PASS with
       the release bars, 29 checks; views 52 of 52
     - +0.171
     - 0.000
     - +0.089
     - 
     - 0
     - 2,385,147
     - 111,336
     - 51.99
     - ``r30_release.rst``
   * - r31
     - release 2.1's metal-only ECO on release 2.0's routed database, to
       GDS: 3 pins moved, 6 nets rewired, frozen 15 of 15
     - +0.170 (flow)
     - 
     - +0.086 (flow)
     - 
     - 0
     - 2,385,147
     - 111,336
     - 51.99
     - ``r31_eco2_layout.rst``
   * - r32
     - the kit's extra DRC rules on release 2.1's GDS (r31), by the
       sign-off command: 862 rules, no marker, 3 h 37 min
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
     - ``r32_eco2_drc_extra.rst``
   * - r33
     - sign-off of release 2.1 with ``--record`` from a clean checkout:
       28 passed, ``goals`` failed on the rounded setup bound; the
       project's proof undecided and the routed floorplan check stopped
     - +0.171
     - 0.000
     - +0.089
     - 
     - 0
     - 2,385,147
     - 111,336
     - 51.99
     - ``r33_eco2_signoff.rst``
   * - r34
     - release run of release 2.1 on the ECO layout (remade byte for byte
       in a new folder): SIGNOFF PASS with the release bars, 30 checks;
       proof 2,497 of 2,497; views 52 of 52
     - +0.171
     - 0.000
     - +0.089
     - 
     - 0
     - 2,385,147
     - 111,336
     - 51.99
     - ``r34_eco2_release.rst``
   * - r35
     - first layout of release 3.0, sign-off ``--only`` five checks: all
       pass, power 64.22 mW over the goal of 64.0
     - +0.345
     - 0.000
     - +0.032
     -
     - 0
     -
     -
     -
     - ``r35_first_layout.rst``
   * - r36
     - release 3.0's layout, spares kept from the lane columns' free
       sites: power 63.26 mW; slack, sdc, constrained, exceptions,
       crossings pass
     - +0.223
     - 0.000
     - +0.050
     - 887 tracks on 728 edges
     - 0
     - 
     - 
     - 
     - ``r36_layout.rst``
   * - r37
     - the kit's extra DRC rules on release 3.0's GDS (r36's), by the
       sign-off command: PASS, 862 rules, no marker, 3 h 5 min
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
     - ``r37_drc_extra.rst``
   * - r38
     - sign-off of release 3.0 with ``--record`` from a clean clone:
       SIGNOFF PASS, 28 checks; proof 2,497 of 2,497; capture test 234
       of 234 gates hold and load
     - +0.223
     - 0.000
     - +0.050
     - 887 tracks on 728 edges
     - 0
     - 2,412,190
     - 111,431
     - 52.58
     - ``r38_record.rst``
   * - r39
     - release run of release 3.0 (layout remade byte for byte):
       SIGNOFF PASS with the release bars, 30 checks; proof 2,497 of
       2,497; views 52 of 52
     - +0.223
     - 0.000
     - +0.050
     - 
     - 0
     - 2,412,190
     - 111,431
     - 52.58
     - ``r39_release.rst``
   * - r40
     - timing of release 3.0's routed layout (r36) at 6.667 ns, not a
       sign-off: 473 of 28,691 ``clk`` endpoints miss
     - -0.409
     - -57.380
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r40_grade_timing.rst``
   * - r41
     - release 4.0's layout at 6.667 ns, release 3.0's flow and RTL;
       sign-off slack and power at both grades (150 MHz shown)
     - +0.046
     - 0.000
     - +0.049
     - 1,212 tracks on 1,028 edges
     - 0
     - 2,435,652
     - 114,573
     - 53.09
     - ``r41_layout.rst``
   * - r42
     - the kit's extra DRC rules on release 4.0's GDS by the sign-off
       command: PASS, 862 rules, no marker, 3 h 23 min
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
     - ``r42_drc_extra.rst``
   * - r43
     - sign-off of the 150 MHz grade with ``--record`` from a clean
       clone: SIGNOFF PASS, 28 checks; proof 2,497 of 2,497; capture test
       234 of 234 gates hold and load
     - +0.046
     - 0.000
     - +0.049
     - 1,212 tracks on 1,028 edges
     - 0
     - 2,435,652
     - 114,573
     - 53.09
     - ``r43_record_150.rst``
   * - r44
     - sign-off of the 137 MHz block with ``--record``, same clone and
       layout: SIGNOFF PASS, 28 checks
     - +0.679
     - 0.000
     - +0.049
     - 1,212 tracks on 1,028 edges
     - 0
     - 2,435,652
     - 114,573
     - 53.09
     - ``r44_record_137.rst``
   * - r45
     - release run of the 150 MHz grade (layout remade byte for byte):
       SIGNOFF PASS with the release bars, 30 checks; views 60 of 60
     - +0.046
     - 0.000
     - +0.049
     - 
     - 0
     - 2,435,652
     - 114,573
     - 53.09
     - ``r45_release_150.rst``
   * - r46
     - release run of the 137 MHz block: SIGNOFF PASS with the release
       bars, 30 checks; views 60 of 60
     - +0.679
     - 0.000
     - +0.049
     - 
     - 0
     - 2,435,652
     - 114,573
     - 53.09
     - ``r46_release_137.rst``
   * - r47
     - metal ECO of revision 3 on a rebuilt release 4.0: 77 pins
       rewired, 24 nets made, 49 routed; extra DRC rules PASS
     - +0.045
     - 0.000
     - +0.049
     - 
     - 0
     - 2,435,652
     - 114,573
     - 53.09
     - ``r47_eco3_layout.rst``
   * - r48
     - proofs of the ECO's routed netlist (2,497 and 44,719 compare
       points), scan checks and their bad inputs, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r48_eco3_checks.rst``
   * - r49
     - sign-off of release 4.1 at 137 MHz with ``--record`` from a
       clean clone: SIGNOFF OPEN on the listed equivalence row, 29
       checks pass; project proofs and scan checks pass
     - +0.679
     - 0.000
     - +0.049
     - 
     - 0
     - 2,435,652
     - 114,573
     - 53.09
     - ``r49_record_137.rst``
   * - r50
     - sign-off of release 4.1 at 150 MHz with ``--record``, same
       clone: SIGNOFF OPEN on the same row, 29 checks pass
     - +0.046
     - 0.000
     - +0.049
     - 
     - 0
     - 2,435,652
     - 114,573
     - 53.09
     - ``r50_record_150.rst``
   * - r51
     - the kit's extra DRC rules on release 4.1's GDS: PASS, 862
       rules, no marker
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
     - ``r51_eco3_drc_extra.rst``
   * - r52
     - hand-off views of release 4.1 at both grades: 60 of 60 each
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r52_eco3_views.rst``
   * - r53
     - the sign-off's equivalence of release 4.1 tried again: as built,
       with every operator synthesized as release 4.0's choices tell, and
       with time-outs four times as long; the same 27 registers undecided
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r53_eco3_equivalence_retry.rst``
   * - r54
     - release run of release 4.0 at 137 MHz again: SIGNOFF PASS with the
       release bars, 30 checks, figures as r46's
     - +0.679
     - 0.000
     - +0.049
     - 
     - 0
     - 2,435,652
     - 114,573
     - 53.09
     - ``r54_release_137_again.rst``
   * - r55
     - release run of release 4.0 at 150 MHz again: SIGNOFF PASS with the
       release bars, 30 checks, figures as r45's
     - +0.046
     - 0.000
     - +0.049
     - 
     - 0
     - 2,435,652
     - 114,573
     - 53.09
     - ``r55_release_150_again.rst``
   * - r56
     - ``rtl`` check alone on release 4.0's layout with five lists of the
       builder's registers under ``[[retimed]]``: the four whole arrays
       ``tap_i``, ``tap_q``, ``partial_i`` and ``partial_q`` pass, the bits
       without a partner alone and no list fail
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r56_builder_retimed.rst``
   * - r57
     - release 4.1's ``rtl`` and ``equiv`` checks at both grades with the
       narrowed list: ``rtl`` passes, ``equiv`` leaves the same 27 registers
       undecided
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r57_eco3_rtl_equiv.rst``
   * - r58
     - release run of release 4.0 at 137 MHz with the narrowed
       ``[[retimed]]`` entry: SIGNOFF PASS with the release bars, 30
       checks, figures as r46's
     - +0.679
     - 0.000
     - +0.049
     - 
     - 0
     - 2,435,652
     - 114,573
     - 53.09
     - ``r58_release_137_retimed.rst``
   * - r59
     - release run of release 4.0 at 150 MHz with the narrowed
       ``[[retimed]]`` entry: SIGNOFF PASS with the release bars, 30
       checks, figures as r45's
     - +0.046
     - 0.000
     - +0.049
     - 
     - 0
     - 2,435,652
     - 114,573
     - 53.09
     - ``r59_release_150_retimed.rst``
   * - r60
     - sign-off of release 4.1 at 137 MHz with the narrowed
       ``[[retimed]]`` entry: SIGNOFF OPEN on the equivalence row alone,
       30 checks pass
     - +0.679
     - 0.000
     - +0.049
     - 
     - 0
     - 
     - 
     - 
     - ``r60_eco3_137_retimed.rst``
   * - r61
     - sign-off of release 4.1 at 150 MHz with the narrowed
       ``[[retimed]]`` entry: SIGNOFF OPEN on the equivalence row alone,
       30 checks pass
     - +0.046
     - 0.000
     - +0.049
     - 
     - 0
     - 
     - 
     - 
     - ``r61_eco3_150_retimed.rst``
