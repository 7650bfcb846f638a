r22: sign-off record of release 1.1
===================================

r22 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
``06ece21`` with an empty build folder and an empty ``HOME``. The layout
stages took 20.6 minutes on eight threads (synthesis started 08:04, the GDS
was written 08:24). The layout is that of r19 to r21: the DEF checksum equals
theirs.

The sign-off command was stopped twice by the machine running out of memory,
while other jobs shared it (the kit's extra DRC rules of r23 and two
sign-off runs of the ECO, ``--only`` subsets). Each time the kernel ended
the command's own process, first after ``crossings`` and then during the
timing checks. The third attempt ran on the built stages with six jobs
(``SIGNOFF_CORES=6``) and ended in 4,519 seconds. No stage was rebuilt
between the attempts.

The command's closing lines::

    PASS  drc          3 of 3 items passed, 3164 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          11 of 11 items passed, 3436 s
    PASS  mutants      2 of 2 items passed, 3831 s
    PASS  rtl          7 of 7 items passed, 4519 s
            note: not a full proof: 1402 of 43819 compare points rest on 20000 random cycles
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hatchetfish_jd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in a clone outside the project's
folder, as in r20. ``runs/signoff.csv`` came out byte for byte equal to the
one recorded from r20, so it is unchanged. The routed floorplan, scan and
slice checks, the scan flush (8 of 8 chains) and the reset check (6 of 6
runs) passed. This commit's ``make signoff`` did not yet hold the
equivalence of the routed netlist; r24 ran it.

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r22
   * - setup slack, ``func`` slow (ns)
     - +0.055
     - +0.055
   * - hold slack, fast (ns)
     - +0.030
     - +0.030
   * - power (mW)
     - 105.99
     - 105.99
   * - synthesized cells
     - 110,069
     - 110,069
   * - field cycles, ``wl_1_15``
     - 23,531
     - 23,531
