r09: the committed RTL through the early sign-off
=================================================

r09 is the first run of ``make layout`` on committed RTL (commit ``d2a9a5f``,
with the faster and smaller solver), from synthesis to the early sign-off run
on the placed DEF, in 4 min 27 s on four threads. Floorplan, scan, slice and
equivalence checks passed, and the early run passed lock, exceptions,
constrained and sdc.

Synthesis gave 89,281 cells, 13,195 of them registers, against 93,407 at
the first synthesis of the complete RTL (r01). The solver measured alone
fell from 62,611 to about 46,000 cells behind its clock gate, but most of
that did not show in the full netlist. A trial of the same RTL with the
synthesis tool's clock gating turned on gave only 55 gates for 440 bits and
87,311 cells, so the lanes' register files are not gated in the full
netlist, and the per-unit figures measured alone do not add up to it.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - synthesized cells
     - 89,260
     - 89,281
   * - placed instances
     - 100,224
     - 99,236
   * - setup WNS at placement (ns)
     - +0.329
     - +0.342
   * - hold before repair (ns)
     - -0.745
     - -0.736
   * - utilization counting SRAM halos (%)
     - 52.85
     - 52.94

The worst setup path runs from the residual SRAM's read data through a
rebuffer and the scan and enable gates of its capture register (6.405 ns of
arrival). Hold, the clock tree and routing were not run.
