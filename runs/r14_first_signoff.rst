r14: first sign-off on a routed layout
======================================

The routing step now reads both modes with the tree marked as built, so
hold is repaired on propagated clocks in shift mode too. Global routing ended
with 741 tracks over the adjusted capacity on 579 gcell edges, all of them
with free tracks left, the tightest at 105% in the lane array. The router
ended with no violation.

The sign-off command ran on this layout (``signoff run ... -D
flow=build/r13``, a copy of the stage outputs) and was stopped after LVS,
before DRC had finished, once the faults below were found. Its timing
passed in both modes at every corner:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow
     - +0.763
     - +0.214
   * - func
     - typical
     - +2.128
     - +0.130
   * - func
     - fast
     - +2.846
     - +0.080
   * - shift
     - slow
     - +2.337
     - +0.214
   * - shift
     - typical
     - +4.230
     - +0.130
   * - shift
     - fast
     - +5.326
     - +0.080

The router's own timing, with its margins for sign-off (a share of 1.15 on
late data), read -0.402 ns on the same layout, so it is pessimistic here by
about 1.2 ns.

Three faults stopped other checks:

- Each trunk buffer had the name of the net it drives (``clk_trunk_0`` and
  so on). The netlist reader of the sign-off refuses a cell and a net of one
  name (``Cannot add cell `\clk_trunk_0' because a signal with the same name
  was already created``), so ``equiv``, ``rtl``, ``structure``,
  ``crossings``, ``gatesim``, ``power`` and ``ir`` could not run, and the
  extraction left the trunk nets without parasitics (``parasitics``: 10 of
  111,818 nets). The buffers are now named ``clk_trunk_buffer_N``.
- ``electrical`` failed on ``port_buffers``: 90 ports met logic with no
  buffer between. The clock tree step now runs ``buffer_ports`` on every
  input and output, puts a buffer on ``test_mode`` by hand, and keeps them
  through later repairs.
- The SRAM read data pins were held to the SDC's 0.064 pF in place of their
  views' limit, as listed (384 pins).

Passed: lock, design, bench (15 items), coverage, size, placement, grid,
antenna, macros, corners, slack (39 items), exceptions, constrained, clocks
(16 items), sdc, routing (6 items), mutants and lvs (11 items). Not run to
the end: drc, goals and record. r15 rebuilt the layout with both fixes.
