r15: full sign-off on the routed design
=======================================

r15 rebuilt the layout from synthesis with the fixes of r14: the clock trunk
buffers are named apart from their nets, every port meets a buffer
(``buffer_ports`` and one buffer on ``test_mode``, kept through later
repairs), and the SRAM read data pins are held to 0.064 pF in the SDC. The
stages were built by ``make gds`` with the layout scripts of commit
``014032e``, and the sign-off and the project's own checks ran by ``make
signoff SIGNOFF_ARGS=--record`` at commit ``ace9b03``, which changed no
input of a stage. The RTL is that of ``d2a9a5f``.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r15
   * - instances without fill
     - 111,333
     - 110,025
   * - cell and SRAM area (um2)
     - 2,324,270
     - 2,308,184
   * - utilization counting SRAM halos
     -
     - 57.59%
   * - tracks over the adjusted global routing capacity
     - 741 on 579 edges
     - 776 on 616 edges
   * - router violations at the end
     - 0
     - 0
   * - router's own setup slack, with its margins for sign-off
     - -0.402 ns
     - -0.710 ns

The tree step's estimate at the slow corner has ``clk`` reach its registers
between 2.26 and 2.70 ns after the port (444 ps of skew, most of it spent on
purpose), behind a trunk of ten ``sg13g2_buf_16`` cells that takes about
1.4 ns to the centre of the lane array at (2961.36, 508.41) um. ``ctrl_clk``
reaches its 145 registers between 0.464 and 0.472 ns. Global routing left
every edge with free tracks; the tightest region is in the lane array at
107% of what detailed routing can fill.

Sign-off
--------

The command's closing lines::

    PASS  drc          3 of 3 items passed, 11607 s
            note: density was not checked
    OPEN  goals        2 of 3 items passed, 0 s
            fail field_cycles_over_bound: 3867 (at most 0) [open: ...]
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_field_cycles=27867 bench_lanes=4 synth_cells=89587 die_area_um2=4.3225e+06
      core_area_um2=4.2077e+06 cell_area_um2=1.7452e+06 wire_length_um=6.5616e+06 power_mw=94.852
      period_ns=7.3 setup_slack_ns=0.69288 hold_slack_ns=0.061042 ...
    SIGNOFF OPEN hatchetfish_jd (not signed off): 28 passed; open: goals; not applicable: frozen,
      rebuilt, levels, faults, record

Every check passed but the throughput goal, which ``signoff/pending``
lists. DRC ran the kit's main and extra rule decks with no marker; its
extra decks took most of the 11,607 s. LVS compared every pin (11 of 11
items), with the SRAMs as the kit's black boxes.

Timing, worst slack of each mode and corner, from ``setup.rpt`` and
``hold.rpt``:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow
     - +0.693
     - +0.222
   * - func
     - typical
     - +2.178
     - +0.132
   * - func
     - fast
     - +2.865
     - +0.061
   * - shift
     - slow
     - +2.374
     - +0.222
   * - shift
     - typical
     - +4.254
     - +0.132
   * - shift
     - fast
     - +5.341
     - +0.061

The worst setup path runs from a lane's result register through the
cross-lane reduction into the solver's stage 8 register::

    Startpoint: u_core.u_solver.g_lane[3].u_lane.result_i[1]$_DFFE_PP_
    Endpoint: u_core.u_solver.stage8_i[30]$_DFF_P_
       3.0552 ^ u_core.u_solver.g_lane[3].u_lane.result_i[1]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
    0.6929   slack (MET)

Static IR drop, with the supplies fed over their 82 TopMetal1 pin shapes
each: VDD 0.588 mV (0.05%), VSS 0.579 mV, at 94.9 mW from the workload
run.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make routed-checks``
     - ``PASS check_floorplan routed``, ``PASS check_scan``, ``PASS
       check_slices``
   * - ``make scan-flush``
     - ``scan flush: 8 passed, 0 failed`` (chains of 1,864 to 1,865
       flip-flops on ``clk`` and 145 on ``ctrl_clk``)
   * - ``make reset-x``
     - ``reset x: 6 passed, 0 failed`` (RTL and routed netlist, three
       release orders each)

Not checked
-----------

The scan flush runs without delays, so the shift paths' timing rests on the
sign-off's ``shift`` mode alone. The reset check drives idle inputs only.
The stricter antenna deck of the kit was not run. The sign-off's own notes
list what it left out: glitch power, the SRAMs' insides in LVS (the kit's
black boxes), and the proofs set aside by rule in the mutant runs.
