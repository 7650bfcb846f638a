r04: two accumulators per lane
==============================

The RTL gave each lane two accumulator words (``acc_i[2]`` and ``acc_q[2]``),
and the floorplan stopped in the slice placement::

    Error: floorplan.tcl, 185 can't use empty string as operand of "+"

The pattern for the accumulator captured only one index, so the first index
was read as the bit and the bits of both words fell on the same rows. The
pattern table in ``flow/slices.tcl`` now names what each group of a pattern
captures (lane, part, word, bit), every pattern ends at the register's name,
and the script stops with a message when no row spans the lanes or a column
leaves the band.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - r04
   * - columns per lane
     - 35
     - 36
   * - registers per lane
     - 1,160
     - 1,232
   * - setup slack at placement
     - +0.468 ns (r03, other RTL)
     - +0.237 ns

``check_slices.tcl`` passed on all four lanes. The worst path of r04 ran from
``u_residual.u_macro`` to its read data register (slack +0.237 ns), the SRAM
access at the slow corner taking most of the period.
