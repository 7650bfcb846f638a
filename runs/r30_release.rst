r30: release 2.0
================

r30 is the release run of release 2.0. The clean checkout of r29 was moved
on to commit ``7f8891a``, which adds r29's recorded figures, mends the
list of allowed unread inputs and adds tests and documents; none of them is
an input of a layout stage, so no stage was rebuilt and the layout is that
of r28 and r29. ``make signoff SIGNOFF_ARGS=--release THREADS=8`` then ran
the sign-off command with its release bars, which compare the figures with
the record in ``runs/signoff.csv``, and the project's own checks. The
command alone took 2,240 seconds.

::

    PASS  structure    7 of 7 items passed, 114 s
    PASS  mutants      2 of 2 items passed, 2024 s
    PASS  lvs          11 of 11 items passed, 2092 s
    PASS  drc          3 of 3 items passed, 2235 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 2240 s
            note: not a full proof: 1357 of 44014 compare points rest on 20000 random cycles
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hatchetfish_jd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure equalled r29's: setup +0.171 ns (``func``, slow), hold
+0.089 ns (fast), power 63.68 mW, 93,474 synthesized and 111,336 placed
cells, 23,531 cycles for ``wl_1_15``, mutants 29 of 30 and 20 of 20 in
control, coverage 99.13% of lines and 98.42% of branches. The goals of
release 2.0 passed 13 of 13 items, among them power at most 90.0 mW, cells
at most 110,605, field cycles 23,531, setup at least +0.054 ns and hold at
least +0.030 ns.

The routed checks (floorplan, scan and slices), the scan flush (8 of 8
chains) and the reset check (6 of 6 runs) passed again. The equivalence of
the routed netlist was not run again: its inputs had not changed since r29
proved 2,497 of 2,497 compare points.

Hand-off views
--------------

``make handoff SIGNOFF_RUN=build/signoff/hatchetfish_jd`` first stopped
in ``flow/views.tcl``, which looks for the register behind each budgeted
port: ``chip_valid`` and ``desc_valid`` end at the request gates of the two
data memories (design review R28), which have no register clock pin::

    Error: views.tcl, 144 views: u_data1.u_request_gate.u_cell has no register clock pin

Commit ``e8d0b6f`` takes a clock gate's clock pin in its place; the clone
was moved on to it, the views were built, and ``make check-views`` passed 52 of 52 items. At the
slow corner the mean register arrival of ``clk`` from the pin is 3.156 ns,
its port registers and gates span 2.349 to 3.234 ns, and the SRAM clock
pins 2.794 to 2.861 ns; ``ctrl_clk`` arrives at 0.427 ns. Every port meets
its budget at every corner in both modes; ``desc_valid`` and ``chip_valid``
keep the least margin, 0.299 and 0.569 ns at the slow corner. The
integration notes carry the figures.

Not checked
-----------

The lock check had nothing to compare in a clone outside the project's
folder; ``make function`` in the project passed it (3 of 3). The kit's
extra DRC rules were not run on this layout, and metal density was not
checked. The ``rtl`` check rests 1,357 of its 44,014 compare points on
random cycles.
