r58: release 4.0 at 137 MHz with the narrowed [[retimed]] entry
================================================================

r58 is ``make signoff SIGNOFF_ARGS=--release`` (the 137 MHz configuration,
``signoff/hatchetfish_jd.toml``) at commit ``e16d6a7``, whose ``[[retimed]]``
entry lists only the builder's tap arrays and partial sums (r56). The build
folder was empty at ``3718784`` and make rebuilt the stages that read
``constraints/shift.sdc`` at ``e16d6a7``, giving the DEF of r41 again
(``ed607d6d929205d8...``). The sign-off command is 1.6d. The target took
18 min 3 s. The working tree also held the run records r56 and r57, not
yet committed, and from a few minutes into the run a new reason for the
release 4.1 row of ``signoff/pending``, a row that this configuration does
not match.

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  bench        16 of 16 items passed, 20 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  antenna      1 of 1 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  crossings    8 of 8 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  parasitics   3 of 3 items passed, 197 s
   PASS  electrical   19 of 19 items passed, 199 s
   PASS  slack        39 of 39 items passed, 209 s
   PASS  corners      12 of 12 items passed, 211 s
   PASS  macros       11 of 11 items passed, 219 s
   PASS  clocks       16 of 16 items passed, 390 s
   PASS  constrained  19 of 19 items passed, 391 s
   PASS  exceptions   3 of 3 items passed, 391 s
   PASS  sdc          23 of 23 items passed, 391 s
   PASS  power        4 of 4 items passed, 480 s
   PASS  routing      6 of 6 items passed, 608 s
   PASS  ir           2 of 2 items passed, 664 s
   PASS  gatesim      24 of 24 items passed, 780 s
   PASS  lvs          11 of 11 items passed, 826 s
   PASS  mutants      2 of 2 items passed, 854 s
   PASS  drc          3 of 3 items passed, 948 s
   PASS  rtl          7 of 7 items passed, 996 s
           note: not a full proof: 1362 of 44014 compare points rest on 20000 random cycles
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hatchetfish_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - whole builder listed (r54)
     - tap arrays and partial sums (r58)
   * - ``equiv``: next states proved against ``files.synth``
     - 6 of 6 items
     - 14,072 of 14,072 (6 of 6 items)
   * - ``rtl``: next states proved against the RTL
     - 12,697 of 14,072 (r56, the same layout)
     - 12,711 of 14,073
   * - ``rtl``: compare points on random cycles
     - 1,375 of 44,011 (r56)
     - 1,362 of 44,014

Every figure of the run equals r46's and r54's (setup +0.679 ns, hold
+0.049 ns, power 64.57 mW, 23,531 field cycles), and the record check
compared them with the rows of r44. The project's steps that followed all
passed: the proof of the routed netlist (EQUIVALENT, 2,497 compare points),
the floorplan, scan and slice checks, the ``scan_en`` report (no scan
multiplexer in front of a plain flip-flop), the scan flush (8 of 8 chains),
the capture test (234 of 234 gates seen holding and loading) and the reset
check (6 of 6). With the builder's control compared by next state, release
4.0's 137 MHz configuration still passes with the release bars.
