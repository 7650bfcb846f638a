r21: release 1.0
================

r21 is the release run. In the clean checkout of r20, moved on to commit
``2b5cbf8`` (which adds only the figures of r20 to ``runs/signoff.csv`` and
the picture), ``make signoff SIGNOFF_ARGS=--release`` ran the sign-off
command with its release bars, which compare the figures with the record of
r20, and the project's own checks. No stage was rebuilt, so the layout is
that of r20. ``make handoff SIGNOFF_RUN=build/signoff/hatchetfish_jd`` then
built the views from that run's netlists and parasitics.

The command's closing lines::

    PASS  drc          3 of 3 items passed, 2656 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hatchetfish_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equalled r20's. The routed floorplan, scan and slice checks,
the scan flush (8 of 8 chains) and the reset check (6 of 6 runs) passed.
The static IR drop was 0.459 mV (0.04%) on ``VDD`` and 0.733 mV (0.06%) on
``VSS``, with the supplies fed at their 86 and 85 pin shapes on TopMetal1.

Views
-----

``build/handoff`` (617 MB, not committed) held the merged GDS, the LEF
abstract, Liberty models of ``func`` and ``shift`` at the slow, typical and
fast corners, the sign-off netlist with and without supply pins, the SPEF of
each corner and the SDC of each mode as read at each corner. The netlists
and SPEF are those of the release run, checked against its DEF by checksum.
``make check-views`` passed all 52 items::

    PASSED outline 4339.20 x 1084.86 um, the floorplan fixes 4339.20 x 1084.86
    PASSED LEF signal pins are the RTL ports: 224 pins, 224 ports
    PASSED signal pins on their floorplan edge and layer: 0 faults
    PASSED VDD a power pin with 86 shapes, all on TopMetal1
    PASSED nothing on TopMetal2
    PASSED func slow_1p08V_125C: port timing within the budgets, 0 faults
    PASSED func: every clock-to-output grows from fast to slow, 0 do not
    PASS check_views: 52 passed, 0 failed

Clock arrivals from the clock pin in ``func`` (ns), for the top's trees:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean
     - port registers
     - port skew
     - SRAMs
   * - ``clk``
     - slow
     - 2.837
     - 2.777 to 2.896
     - 0.119
     - 2.407 to 2.476
   * - ``clk``
     - fast
     - 1.294
     - 1.258 to 1.331
     - 0.073
     - 1.098 to 1.156
   * - ``ctrl_clk``
     - slow
     - 0.364
     - 0.358 to 0.367
     - 0.009
     -
   * - ``ctrl_clk``
     - fast
     - 0.168
     - 0.166 to 0.170
     - 0.005
     -

The tightest port margins were ``desc_valid`` and ``desc_data`` with
0.427 ns of setup at the slow corner and ``desc_ready`` with 94 ps of hold at
the fast corner. The same views built from r19's layout and sign-off run
gave the same report, line for line from the clock arrivals on.
