r24: release 1.1
================

r24 is the release run of release 1.1. The clean checkout of r22 was moved
on to commit ``ae58165``, which adds the equivalence of the routed netlist to
``make signoff``, the floor ECO's patches and flow, and documents; none of
them is an input of a layout stage, so no stage was rebuilt and the layout is
that of r19 to r22. ``make signoff SIGNOFF_ARGS=--release`` then ran the
sign-off command with its release bars, which compare the figures with the
record in ``runs/signoff.csv``, the new equivalence step and the project's
own checks. The make target took 53 minutes on eight jobs while the kit's
extra DRC rules and the ECO's sign-off shared the machine; the command alone
took 3,071 seconds.

The command's closing lines::

    PASS  lvs          11 of 11 items passed, 2561 s
    PASS  drc          3 of 3 items passed, 2763 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 3071 s
            note: not a full proof: 1402 of 43819 compare points rest on 20000 random cycles
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hatchetfish_jd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check had nothing to compare in a clone outside the project's
folder; ``signoff lock`` in the project compares the copy with the locked
limits. Every recorded figure equalled r20's and r22's: setup +0.055 ns
(``func``, slow), hold +0.030 ns (fast), power 105.99 mW, static drop
0.733 mV (0.061%) on the worst rail, 110,069 synthesized and 125,114 placed
cells, 23,531 cycles for ``wl_1_15``, mutants 28 of 30 and 20 of 20 in
control, coverage 99.1% of lines and 98.4% of branches.

Equivalence of the routed netlist
---------------------------------

``make equivalence-routed`` proved the netlist of the ECO stage, the one
that the sign-off takes, equal to the RTL, with ``scan_en`` held at 0 and the
scan outputs off both sides::

    compare points 1810
    proved 1810
    outputs 77
    macro pins 1718
    sequential inputs 15
    instances left out 2 sg13g2_antennanp
    checker wall time (s) 35.7
    PASS equivalence build/flow/equivalence_routed

The compare points are the outputs, the SRAM input pins and the clock gate
inputs; the registers are matched freely, so the claim is one of equal
behaviour at those points from a matching start, not a pairing of
registers. Scan mode, glitches on clocks and resets and the inside of the
SRAMs are outside it. The sign-off's ``rtl`` check still rests 1,402 of its
43,819 points on random cycles, as noted above; the builder's entry under
``[[retimed]]`` stays, since naming its arrays alike needs a register list
in synthesis and so a new layout.

The routed floorplan, scan and slice checks, the scan flush (8 of 8 chains)
and the reset check (6 of 6 runs) passed.

Views
-----

``make handoff SIGNOFF_RUN=build/signoff/hatchetfish_jd`` built the views
from r24's netlists and parasitics into ``build/handoff`` (617 MB, not
committed), and ``make check-views`` passed all 52 items. The clock arrivals
equal r21's: ``clk`` 2.837, 1.850 and 1.294 ns at the slow, typical and fast
corners (mean over its registers, port skew 0.119 ns at slow), ``ctrl_clk``
0.364, 0.238 and 0.168 ns.
