r52: hand-off views of release 4.1 at both grades
=================================================

r52 is ``make eco3-handoff`` and ``make eco3-handoff
ECO3_CONFIG=signoff/hatchetfish_jd_eco3_150.toml`` in the clone of r49 and
r50, right after r50. Each builds the views of its grade from the ECO's DEF
and GDS with the netlists and parasitics of its record run (r49, r50), and
reads them back against the patched RTL. They took 2 min 39 s and 1 min 37 s.

::

   PASS check_views: 60 passed, 0 failed, report in build/handoff/hatchetfish_jd_eco3/reports/check_views.txt
   PASS check_views: 60 passed, 0 failed, report in build/handoff/hatchetfish_jd_eco3_150/reports/check_views.txt

Port margins of the views, worst over the corners:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - margin
     - 137 MHz
     - 150 MHz
   * - setup and hold, ``func``, on ``clk``
     - 0.931 (``chip_valid``), 0.045 (``chip_data[18]``)
     - 0.298 (``chip_valid``), 0.045 (``chip_data[18]``)
   * - setup and hold, ``func``, register port on ``ctrl_clk``
     - 2.363 (``reg_addr[7]``), 0.100 (``reg_wdata[6]``)
     - 2.363 (``reg_addr[7]``), 0.100 (``reg_wdata[6]``)
   * - hold, ``shift``, on ``clk``
     - 0.043 (``scan_in[3]``)
     - 0.043 (``scan_in[3]``)

The ``clk`` margins equal release 4.0's (integration notes). The register
port's setup margin falls from release 4.0's 5.587 ns to 2.363 ns, on the
longer wires to the spare groups (design review R60), and stays inside the
port's budget of 8.1 ns at both grades. The views are not handed over with
a release run, since release 4.1 is not signed off.
