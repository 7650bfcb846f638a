r39: release run of release 3.0
===============================

r39 is ``make gds`` and then ``make signoff SIGNOFF_ARGS=--release`` in a
clean clone of commit ``9f18400`` beside the project's other checkouts, so
that the sign-off's lock check compares the locked limits; ``make handoff
SIGNOFF_RUN=build/signoff/hatchetfish_jd`` followed. The layout took 7 min
39 s and its DEF is r36's byte for byte; the sign-off target took 44 min
25 s.

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed
   ...                (as in r38, every check passed)
   PASS  goals        13 of 13 items passed
   PASS  record       19 of 19 items passed
   figures: bench_field_cycles=23531 bench_lanes=4 synth_cells=93101 ... power_mw=63.264 period_ns=7.3 setup_slack_ns=0.22296 hold_slack_ns=0.04962 ...
   SIGNOFF PASS hatchetfish_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check found every figure within 2% of r38's row in
``runs/signoff.csv``. The project's steps passed as in r38: ``proved
2497``, ``PASS equivalence``, the three routed checks, ``PASS scan_en
report``, ``scan flush: 8 passed, 0 failed``, ``gate capture: passed (79
s)`` and ``reset x: 6 passed, 0 failed``.

Hand-off views
--------------

The first ``make handoff`` built every view and then failed its check on
three items, one in each ``shift`` corner: ``scan_en has arcs from ['clk',
'ctrl_clk']``. ``scripts/check_views.py`` took every budgeted port to have
arcs from one clock, which held while both modes held ``scan_en``. From
release 3.0 the ``shift`` models carry its setup and hold arcs against both
clocks, as the interface document gives (clock "both"). The check now holds
such a port to its budget against each clock and still fails a port with
arcs from two clocks where the interface names one (record "Checks on bad
inputs"). ``make check-views`` on the same views then passed all 52 items:

::

   PASS check_views: 52 passed, 0 failed, report in build/handoff/reports/check_views.txt

.. list-table:: ``scan_en`` against its shift budget of 8.0 ns (margins in ns)
   :header-rows: 1

   * - corner
     - clock
     - setup plus late mean arrival
     - setup margin
     - hold margin
   * - slow
     - ``clk``
     - 4.980
     - 6.800
     - 0.410
   * - slow
     - ``ctrl_clk``
     - 1.180
     - 10.600
     - 0.684
   * - fast
     - ``clk``
     - 2.132
     - 9.648
     - 0.103
   * - fast
     - ``ctrl_clk``
     - 0.484
     - 11.296
     - 0.256

Mean register arrival of ``clk`` at the slow corner is 3.095 ns (release
2.0: 3.156 ns), of ``ctrl_clk`` 0.403 ns, the SRAM clock pins 2.664 to
2.739 ns and the port registers of ``clk`` 2.246 to 3.147 ns. The least
margins to a budget are the hold margins at the fast corner: 0.050 ns on
``scan_in`` in ``shift``, 0.072 ns on ``chip_data`` and 0.088 ns on
``desc_valid``; the least setup margin is that of ``chip_valid`` in
``func`` at the slow corner, 0.677 ns.
