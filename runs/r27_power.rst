r27: Power of release 1.2
=========================

The sign-off's power check of r26 (release 1.2, commit ``8232373``) gives
106.38 mW on the sustained workload, at the typical corner with the
activity of the bench's ``workload`` run. Its table of instances was broken
down by group, unit and register bank with ``make power-breakdown``
(``scripts/power_breakdown.py``), and the loads of every register bank of
16 bits or more were counted in the same bench run on the RTL with the floor
merged (commit ``c1859ea``) by ``make bank-loads`` (``scripts/bank_loads.py``
with the counter in ``tests/power``).

Flip-flops take 59.9 mW and the clock tree 22.2 mW, together 77% of the
total. The lanes' flip-flops alone take 32.7 mW. The register file (4,096
flip-flops, 15.2 mW) takes a new value in 0.22% of the cycles, and the
operand, product and term registers (13.4 mW) load in every cycle of the
lanes' gate, although the accumulator adds their result in 24 to 33% of
the cycles. The reciprocal table, the solver's finish queue, the initial
values and the output engine's queue (7.3 mW) load in under 2%. The
coarse unit gates of release 1.x are open 3 to 10% of the time for the
builder, the decision and the cancel, and 82% for the lanes. These figures
set the gating plan of the specification, section "Clock gating".

Cells of release 1.2
--------------------

Release 1.2's RTL (commit ``c1859ea``, the floor merged) was synthesized
with the settings of the flow (``make synth THREADS=4``): 110,612 cells,
14,072 registers, area 2,161,936.5 um2 in the synthesis log. The
sign-off's size check on that netlist
(``signoff run ... --only size``) gives synth_cells 110,605, logic cells
106,478 and registers 14,072. The goal of release 2.0 for cells is
110,605.

Function of the merged RTL
--------------------------

``make function`` on commit ``c1859ea``: lock 3 of 3, design 14 of 14,
bench 16 of 16 with all twelve runs passing and the worst field at 23,531
cycles, coverage 99.12% of lines (2,147 of 2,166) and 98.42% of branches
(812 of 825), mutants 28 of 30 and 20 of 20 in control logic. ``make
unit`` passed.

Power by group, unit and bank
-----------------------------

.. include:: r27_power_breakdown.rst

Loads of the register banks
---------------------------

.. include:: r27_bank_loads.rst

Not checked
-----------

The breakdown splits a cell whose cone reaches several units equally among
them, so the unit figures of shared logic are estimates. A changed value
is a lower bound on a bank's loads where no enable is named.
