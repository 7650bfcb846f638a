r12: naming array bits as the RTL reader does
=============================================

Synthesis now reads the RTL with array bits named as the sign-off's RTL
reader names them, by bit over the whole array, and by index and bit for
arrays that it takes as memories (the lanes' register files and
accumulators keep ``rf[7][4]`` and ``acc_i[1][4]``, so the slice table is
unchanged). The layout of r12 uses that netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - r11 (names by element)
     - r12 (names by bit)
   * - synthesized cells
     - 89,281
     - 89,594
   * - setup WNS at placement (ns)
     - +0.342
     - +0.428
   * - hold before repair (ns)
     - -0.736
     - -0.743
   * - registers without a partner in the ``rtl`` check
     - 1,448
     - 176 (RTL) and 168 (netlist)
   * - registers whose next state differs
     - 6,754 of 11,743
     - 140 of 13,016

The 140 that remain all lie in the response builder, whose tap shift array
and partial sums are still numbered apart by the two readers. The flow's
equivalence check proves the whole placed netlist equal to the RTL, so the
builder is listed under ``[[retimed]]``, where the ``rtl`` check compares
what it feeds over random runs instead of by proof.

With the builder listed, the ``rtl`` check passed on the placed DEF of this
netlist (7 of 7 items, 16 min 35 s on 12 cores); 778 of 41,380 compare points
rest on 20,000 random cycles instead of a proof, most of them inside the
cancel unit's and the lanes' multipliers.
