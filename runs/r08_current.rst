r08: placement of the current RTL
=================================

r08 ran the flow from a clean build folder on the RTL files that
``design.json`` lists, as they stood in the working tree, from synthesis to
equivalence in 1 min 59 s on four threads, and every check passed. It is the run that the floorplan document quotes.

The lane had lost its ``x_operand`` and ``y_operand`` registers to a
three-multiplier product, so the slice pattern for them matched nothing and
was dropped without notice. The slice table now holds only the accumulator
words and the operand register file, and both the slice script and its check
stop when a pattern of the table matches no register.

Setup at placement
------------------

The worst setup slack is +0.329 ns at the slow corner, with ideal clocks, 5%
derates and 0.22 ns of uncertainty, and no endpoint fails. The worst paths
are all inside the lanes or at an SRAM read:

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - start
     - end
     - slack (ns)
   * - ``g_lane[0].u_lane.x_i[2]``
     - ``g_lane[0].u_lane.product_cross_y[31]``
     - +0.329
   * - ``u_solver.control[3][12]``
     - ``g_lane[2].u_lane.y_sum[15]``
     - +0.331
   * - ``g_lane[0].u_lane.x_i[2]``
     - ``g_lane[0].u_lane.product_cross_y[29]``
     - +0.343
   * - ``u_factor0.u_macro``
     - ``u_factor0.rdata[30]``
     - +0.361

The first is a 16 by 17 bit product in one cycle (6.376 ns of arrival against
6.705 ns required). Hold is -0.745 ns before any repair, at SRAM inputs, and
is left to the clock tree stage.

Size
----

Synthesis gave 89,260 cells, 13,194 of them registers, and the placed design
holds 100,224 instances with the repair and scan buffers. The specification
expects about 31,000 cells and the locked ceiling is 62,000, so the size is
reported for the RTL to settle. The floorplan follows it.

Not checked
-----------

The early sign-off run on r08 passed every item that it judges (lock,
constrained, exceptions and sdc, 2 min 49 s), but it used a configuration in
the build folder, because ``signoff/hatchetfish_jd.toml`` does not exist yet.
Hold, the clock tree, routing and the static drop are outside this flow so
far.
