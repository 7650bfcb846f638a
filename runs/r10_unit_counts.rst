r10: cells per unit and the lane count
======================================

``make unit-counts`` synthesizes the RTL of commit ``d2a9a5f`` with the
flow's settings and the main modules kept apart, and counts each module's
cells in the netlist (``scripts/unit_cells.py``). The kept borders cost 793
cells against the flat netlist of r09 (90,074 against 89,281).

.. list-table:: Cells at ``LANES = 4``
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - four lanes (10,588 to 10,645 each)
     - 42,448
     - 6,016
   * - rest of the solver (issue logic, output stage, memory ports)
     - 11,966
     - 1,644
   * - pivot unit with the CORDIC
     - 3,789
     - 726
   * - solver sequencer
     - 3,637
     - 182
   * - regenerate and cancel
     - 9,407
     - 974
   * - decision
     - 6,635
     - 755
   * - response builder
     - 4,741
     - 753
   * - symbol engine
     - 1,322
     - 278
   * - field controller
     - 1,249
     - 249
   * - seven SRAM wrappers
     - 2,731
     - 1,229
   * - input, output, register block, link
     - 1,774
     - 385
   * - top and core glue (clock gates, resets, muxes)
     - 375
     - 4
   * - total
     - 90,074
     - 13,195

A lane is about 10,600 cells: its 32-entry register file (1,024 flip-flops
with their write and read multiplexers), three 16 x 17 multipliers and a
second 36-bit complex accumulator. The register files are not clock gated in
this netlist, because the flow keeps every register by name.

The lane count was chosen by these figures and the cycle bound together.
``LANES = 4`` is the smallest count that the matrix engine supports, because
factor and solve take one entry of a four-entry row word in each of lanes 0
to 3. Every further lane adds about 10,600 cells, and the worst field at 5
and 6 lanes still misses its tighter bound (25,071 and 24,030 solver cycles
against 21,600 and 20,000, from the solver's unit sweep), so no other count
comes nearer to 31,000 cells or meets the bound. ``LANES`` 5 and 6 were not
synthesized as a whole.
