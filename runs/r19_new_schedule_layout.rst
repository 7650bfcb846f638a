r19: layout of the new schedule
===============================

r19 laid out the RTL of ``b933b0c`` (the 16QAM threshold floor and the
throughput schedule, record "Changes to the RTL after freeze") at the fixed
outline, with the flow of ``8c13ae3``: the routed design is timed on the
flow's own extraction with plain table timing (record r17), and the ECO
stage follows routing (record r18). ``make gds`` took it from synthesis to
GDS in about 30 minutes on eight threads. The sign-off command then ran on
it without coverage, mutants, DRC and LVS (``--out build/so_r19``), and all
of its 23 groups passed.

The second complex multiplier of each lane added about 20,500 synthesized
cells (89,587 to 110,076). Placement met setup with +0.025 ns at its own
estimate. After the trees the flow read -0.160 ns, which the repairs of the
routing stage closed.

.. list-table::
   :header-rows: 1

   * - scene
     - routing stage, setup (ns)
     - sign-off, setup (ns)
     - routing stage, hold (ns)
     - sign-off, hold (ns)
   * - ``func``, slow
     - +0.054
     - +0.055
     - +0.139
     - +0.139
   * - ``func``, fast
     - +2.648
     - +2.634
     - +0.030
     - +0.030
   * - ``shift``, slow
     - +1.134
     - +1.134
     - +0.139
     - +0.139
   * - ``shift``, fast
     - +4.909
     - +4.910
     - +0.030
     - +0.030

The flow's timing now reads within 14 ps of the sign-off's in every scene,
against 1.4 ns before r17. The ECO stage found no setup, hold, slew,
capacitance or fanout miss (the 384 SRAM read data pins are held to the
SDC's limit) and wrote the design unchanged in 7 s. Hold stands at +30 ps at
the fast corner, below the 50 ps that the routing stage repairs to: the
ECO stage repairs only endpoints below zero, so it left these alone.

Global routing ended with 1,851 gcell edges over the adjusted capacity by
2,581 tracks, every one with free tracks, and detailed routing with no
violation.

The kit's antenna deck, made stricter so that a diode counts only where the
net has one (the change that ``signoff help closing`` gives for the kit), was
run by KLayout on the GDS of r19 and, before, of r16. Both reports hold no
marker; the r19 run took about 70 minutes on one core. The deck was not run
on a spoiled input, so its reach on this layout was not shown.
