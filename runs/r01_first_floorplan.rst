r01: first floorplan of the RTL
===============================

The first synthesis of the complete RTL gave three times the estimated
cells, and the outline that the flow derives from 53% utilization
grew with it.

Synthesis reported 93,407 cells, 13,722 of them registers, and 1,979,766 um2
with the SRAMs (its own line is kept with the tools). The floorplan step
wrote::

    cell_area_um2 1607827
    sram_halo_area_um2 678094
    core_um 4183.20 x 1028.16
    die_um 4203.36 x 1050.84

The first estimate was about 0.70 mm2 of cells and a core of about 3,290 x
820 um.
Synthesis gave 1.42 mm2 of cells without the SRAMs, and 1.61 mm2 once every
flip-flop is counted as its scan flip-flop. The register file of 32 words in
each of the four lanes holds 4,096 of the 13,722 registers. The specification
puts the block at about 31,000 cells and the locked ceiling at 62,000, so the
cell count is a matter for the RTL and is reported, not changed by the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - r01
   * - cell area
     - about 0.70 mm2
     - 1.61 mm2 (scan flip-flops counted)
   * - core
     - about 3,290 x 820 um
     - 4,183.20 x 1,028.16 um
   * - setup slack at placement
     -
     - +0.332 ns

The floorplan scripts place SRAMs, pins and lane columns relative to the
core, so they followed the larger outline without change. Hold at placement
(-0.752 ns, into SRAM data inputs) is left to the clock tree stage.
