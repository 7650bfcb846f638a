r17: timing correlation with sign-off
=====================================

The routing step's own timing of r15 read the worst setup slack as
-0.710 ns (``func``, slow corner), where the sign-off read +0.693 ns on the
same layout. Repair on such figures spends area on misses that sign-off
does not have. The routed database of r15 was timed again by the flow's own
scripts, with both modes and both corners as scenes, and its paths were
compared with the sign-off's reports of r15 (``setup.rpt``, ``hold.rpt``
and the endpoint slacks of each mode and corner). No layout was built in
this run.

Cause
-----

Two things in the routing step's timing differed from the sign-off's:

- The layout tool's margins for sign-off were on. The clock tree step set
  them, and the database kept them for the routing step. They scale late
  data by 1.15 and add crosstalk terms, on top of the SDC's 5% derates and
  0.22 ns setup uncertainty, which the sign-off already applies. On the
  worst sign-off path they added 1.30 ns to the data path.
- The routed wires came from the layout tool's own quick extraction, which
  keeps no coupling and took the via resistances of the platform's
  ``setRC.tcl`` from the database (2 ohm a cut on Via1 to Via4 against the
  kit's 20). One set of wires served both corners. The sign-off extracts the
  DEF with the kit's rules and cut resistances and scales every capacitance
  by 1.12 at the slow corner and 0.88 at the fast one. On these wires the
  clock tree read about 0.22 ns early, and with the margins off,
  fast-corner hold read up to 56 ps high.

The tools README (section "Clock tree and routing") names the tool's
commands.

Evidence
--------

The sign-off's worst path, term by term (``func``, slow corner, from
``u_core.u_solver.g_lane[3].u_lane.result_i[1]`` to
``u_core.u_solver.stage8_i[30]``, in ns). Capture is the clock's arrival at
the endpoint plus the period of 7.30 ns.

.. list-table::
   :header-rows: 1

   * - timing
     - launch clock
     - data path
     - capture clock
     - CRPR
     - setup time
     - slack
   * - routing step of r15, as run
     - 2.839
     - 7.090
     - 9.807
     - +0.127
     - -0.344
     - -0.559
   * - margins off, same wires
     - 2.839
     - 5.788
     - 9.807
     - +0.127
     - -0.351
     - +0.735
   * - margins off, the layout tool's full extraction with the kit's cut
       resistance, corners scaled
     - 3.063
     - 5.916
     - 10.033
     - +0.135
     - -0.351
     - +0.618
   * - margins off, OpenROAD's extraction of the DEF, corners scaled (the
       new flow)
     - 3.056
     - 5.847
     - 10.031
     - +0.135
     - -0.351
     - +0.692
   * - sign-off
     - 3.055
     - 5.846
     - 10.030
     - +0.135
     - -0.351
     - +0.693

With the margins off, the wires alone still moved single paths by up to
+0.20 ns at the slow corner. The layout tool's full extraction, with the
kit's cut resistances, came closer but read 8% more capacitance than the
sign-off's on the median net and 24% more at the ninth decile, mostly on
short nets, so slow-corner setup stayed 50 to 100 ps low. OpenROAD's
extraction of the routed DEF with the kit's LEF wrote a SPEF whose body is
byte for byte that of the sign-off's.

Fix
---

The margins are switched off after every reading of the constraints, in
the clock tree, routing and ECO steps. The routing step writes its database,
DEF and netlist as before and no longer times itself. ``flow/extract.tcl``
then extracts the DEF in OpenROAD and writes nominal, slow and fast SPEF
files, and ``flow/report.tcl`` times the stage's database on them, each
corner's scenes with their own file. The SDC was not changed.

Before and after
----------------

Slack in ns of the same endpoints of r15. "Before" is the routing step's
timing as it ran in r15. "After" is the new flow's timing of the same
database (``flow/report.tcl`` on the files of ``flow/extract.tcl``).

.. list-table::
   :header-rows: 1

   * - scene
     - check
     - endpoint
     - before
     - after
     - sign-off
   * - func, slow
     - setup
     - ``u_core.u_solver.stage8_i[30]``
     - -0.559
     - +0.692
     - +0.693
   * - func, slow
     - setup
     - ``u_core.u_solver.stage8_i[35]``
     - -0.616
     - +0.738
     - +0.738
   * - func, slow
     - setup
     - ``u_core.u_solver.g_lane[0].u_lane.term_i[32]``
     - -0.319
     - +0.758
     - +0.758
   * - func, slow
     - setup
     - ``u_core.u_solver.g_lane[1].u_lane.product_real[31]``
     - -0.710
     - +0.758
     - +0.759
   * - func, slow
     - setup
     - ``u_core.u_solver.g_lane[0].u_lane.y_sum[13]``
     - -0.575
     - +0.763
     - +0.764
   * - func, slow
     - hold
     - ``u_factor1.u_macro/A_DIN[62]``
     - +0.167
     - +0.222
     - +0.222
   * - func, fast
     - hold
     - ``u_response.wmask_q[38]`` (SCD)
     - +0.099
     - +0.061
     - +0.061
   * - func, fast
     - hold
     - ``u_factor1.u_macro/A_BM[5]``
     - +0.070
     - +0.085
     - +0.085
   * - func, fast
     - hold
     - ``u_factor1.rdata[20]`` (SCD)
     - +0.125
     - +0.087
     - +0.088
   * - func, fast
     - setup
     - ``u_input.hold_data[20]``
     - +2.466
     - +2.873
     - +2.865
   * - func, fast
     - setup
     - ``sym_data[10]``
     - +2.530
     - +2.830
     - +2.907
   * - shift, slow
     - setup
     - ``u_regs.last_codes[29]``
     - +5.641
     - +6.143
     - +6.144
   * - shift, fast
     - hold
     - ``u_response.wmask_q[38]`` (SCD)
     - +0.098
     - +0.061
     - +0.061

Over the 50 worst endpoints of each scene and check in the sign-off's
lists, the new flow's slack is within 1 ps of the sign-off's, but for
setup at the fast corner in ``func``. Over the sign-off's 400 worst, the
registers and SRAM pins are within 8 ps in every scene (one endpoint of
``func`` at the slow corner was not in the flow's list). Ports read low,
never high, wherever both lists hold them: by up to 27 ps at the slow
corner in ``func``, 78 ps at the fast corner (``sym_data``) and 152 ps in
``shift`` at the slow corner. Their budgets count from the mean clock
arrival (``at_mean_arrival`` in the SDC). The sign-off times one corner at
a time, while the flow loads both corners of a mode under one reading of
its SDC, so the reference pins chosen for one corner are likely to serve
the other too. That cause was not confirmed. Port paths keep at least
2.8 ns of setup slack on r15, so the error costs no repair there. Port
hold reads up to 25 ps low.

The worst slack of each scene, before and after, against the sign-off:

.. list-table::
   :header-rows: 1

   * - scene
     - setup before
     - setup after
     - setup sign-off
     - hold before
     - hold after
     - hold sign-off
   * - func, slow
     - -0.710
     - +0.692
     - +0.693
     - +0.133
     - +0.222
     - +0.222
   * - func, fast
     - +2.440
     - +2.830
     - +2.865
     - +0.062
     - +0.061
     - +0.061
   * - shift, slow
     - +0.980
     - +2.373
     - +2.374
     - +0.133
     - +0.222
     - +0.222
   * - shift, fast
     - +4.631
     - +5.340
     - +5.341
     - +0.059
     - +0.061
     - +0.061

Not checked
-----------

Only the routed stage was compared. Timing at placement, after the clock
tree and on global routes still rests on the layout tool's estimates, whose
via resistance is that of ``setRC.tcl``; how far those estimates stand from
the extracted wires was not measured. The clock tree and routing steps were
not run again with the margins off, so their repairs under the new setting
are untried on this design. The typical corner is not timed in the flow.
