r16: layout at the fixed outline
================================

r16 laid out the frozen RTL of ``d2a9a5f`` at the outline fixed from r15
(die 4,339.20 x 1,084.86 um), with the symbol port moved to the south edge
west of the symbol SRAM and the south SRAM row flush with the east edge. The
stages were built by ``make gds`` with the scripts of commit ``dc7d2f1``,
eight threads, from synthesis to GDS in 23 minutes. The sign-off command then
ran on it without the bench, coverage, mutants, DRC and LVS
(``signoff run --only size,placement,...,goals -j 6 --out build/so_r16``).

Utilization
-----------

The floorplan check reports the utilization counting SRAM halos at every
stage. The routed figure is the one that the fixed outline was sized for.

.. list-table::
   :header-rows: 1

   * - stage
     - cells (um2)
     - utilization
   * - floorplan, flip-flops as scan flip-flops
     - 1,550,982
     - 48.59%
   * - placed
     - 1,631,489
     - 50.34%
   * - routed
     - 1,759,837
     - 53.14%

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - setup, worst (``func``, slow)
     - +0.693 ns
     - +0.665 ns
   * - hold, worst (fast, both modes)
     - +0.061 ns
     - +0.006 ns
   * - power
     - 94.852 mW
     - 94.360 mW
   * - wire length
     - 6,561,600 um
     - 6,590,396 um

size, placement, structure, equiv, grid, crossings, antenna, macros,
electrical, parasitics, slack (39 of 39), corners, power, routing,
exceptions, clocks, constrained and sdc passed. gatesim failed 11 of 22
items and goals stopped on two missing bench figures. Both follow from the
run itself, not from the layout: the 16QAM threshold floor and its
regenerated cases were committed while the run went on, so the gate-level
runs compared the netlist of the old RTL with the new expected symbols
(``full_both`` and ``full_serving``), and the bench, which gives the figures,
was left out.

The worst hold path at the fast corner runs from the cancel's residual write
register to the scan input of a data memory capture register
(``u_data0.rdata[23]``, pin ``SCD``), +5.6 ps. The flow repaired hold with a
50 ps margin on its own timing, which at the time did not match the
sign-off's (record r17); the difference on this path was not traced. Setup at
the router's own estimate was -0.389 ns, against +0.665 ns at sign-off.

What this run did not cover: the bench, coverage and mutants (RTL
unchanged), DRC and LVS, the scan flush and the reset check.
