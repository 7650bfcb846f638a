r34: release run of release 2.1
===============================

r34 is ``make eco2-signoff BUILD=build/release21b ECO_BASE=build/flow/eco/eco.odb
SIGNOFF_ARGS=--release THREADS=8`` in the clean checkout of r31 and r33,
moved to commit ``bfb99b8``, and then ``make eco2-handoff`` on its output.
``BUILD`` is a new folder, because ``flow/eco_database.tcl`` changed after
r33 and the ECO's layout was made again there (3 minutes), while the extra
DRC rules of r32 were still running on r31's GDS. The new DEF and netlist
are byte for byte those of r31, and ``scripts/gds_compare.py`` found the
same cells, layers and shapes in both GDS files, which differ only in their
time stamps.

The sign-off command passed with the release bars in 50 minutes:

::

   PASS  frozen       15 of 15 items passed, 1007 s
   PASS  rtl          7 of 7 items passed, 2308 s
   PASS  lvs          11 of 11 items passed, 2377 s
   PASS  drc          3 of 3 items passed, 2814 s
   PASS  goals        16 of 16 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hatchetfish_jd_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` had nothing to compare in that checkout, as in r30. The project's
own steps all passed:

- the routed netlist against the patched RTL, guided by release 2.0's
  synthesis stages rewired alike: 2,497 of 2,497 compare points proved (77
  outputs, 1,718 macro pins, 702 sequential inputs), checker 35.2 s;
- the routed floorplan, scan and slice checks (``check_floorplan routed``,
  ``check_scan``, ``check_slices``), the slice check with every lane
  register in its column;
- the ``scan_en`` report, the same as in r31 and r33; its tables, the load,
  capacitance and driver slew of each of the 2,358 ``scan_en`` nets and the
  delay from the pin to each of the 234 test pins, are committed as
  ``r34_scan_en_nets.tsv`` and ``r34_scan_en_pins.tsv``;
- the scan flush, 8 of 8 chains;
- the capture test, 234 gates seen holding with their enable low and 82
  seen loading with it high, no violation, 45 s;
- the reset check, 6 of 6 runs.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r29, r30)
     - release 2.1 (r34)
   * - setup slack, worst (ns)
     - 0.17095
     - 0.17095
   * - hold slack, worst (ns)
     - 0.089019
     - 0.089018
   * - power on the sustained workload (mW)
     - 63.68
     - 63.68
   * - nets rerouted
     -
     - 6 (5 routed again, 1 trimmed)
   * - masks changed
     -
     - Metal1, Via1, Metal2, Via2, Metal3; Via3 and above as drawn
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - ``scan_en`` tree: most loads and slowest slew
     - 8 and 2.103 ns (2,297 nets)
     - 8 and 2.103 ns (2,358 nets)
   * - ``scan_en`` to the farthest gate test pin, slow corner
     - not reached (the pins are on ``test_mode``)
     - 15.517 ns
   * - static IR drop, worst rail
     - 0.570 mV, 0.048%
     - 0.570 mV, 0.048%
   * - clock insertion, skew and port skew (ns)
     - 3.258, 0.190, 0.079
     - 3.258, 0.190, 0.079
   * - DRC, the kit's decks
     - 3 of 3 items
     - 3 of 3 items
   * - DRC with the extra rules
     - not run on this layout (r23 on release 1.1's)
     - 862 rules, no marker (r32)
   * - routed netlist against the RTL, the project's proof
     - 2,497 of 2,497
     - 2,497 of 2,497
   * - capture test, gates holding with their enable low
     - 0 of 234
     - 234 of 234
   * - sign-off
     - SIGNOFF PASS, 29 checks (r30)
     - SIGNOFF PASS, 30 checks

The hold slack is 1 fs below release 2.0's on the same path; run record
r33 traces it to 0.025 fF less on a ``ctrl_clk`` branch net beside a
rerouted net. It was not mended.

Hand-off views
--------------

``make eco2-handoff BUILD=build/release21b ECO_BASE=build/flow/eco/eco.odb``
built the views of the ECO's layout from r34's sign-off output in 2 minutes:
the GDS, the LEF, Liberty and SDC for both modes at three corners, the
netlists and the SPEF that the sign-off extracted. ``make check-views`` read
them back against the patched RTL and the ECO's configuration:

::

   PASS check_views: 52 passed, 0 failed, report in build/release21b/handoff_eco2/reports/check_views.txt

As in release 2.0, ``scan_en`` and ``test_mode`` have no arcs in the
Liberty views, because both modes hold them; the delay of ``scan_en`` to
the gates is given in the integration notes instead.
