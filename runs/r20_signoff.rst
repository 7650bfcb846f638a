r20: sign-off from a clean checkout
===================================

r20 rebuilt the block from a clean checkout of commit ``8ffba02`` with an
empty build folder and ran ``make signoff SIGNOFF_ARGS=--record``. Its layout
equals that of r19: the routed DEF has the same checksum, and the GDS,
streamed again from it, differs only in its header. The layout took about
30 minutes and ``make signoff`` on the built stages about 50, on eight
threads. The sign-off configuration leaves out the kit's extra DRC rules, as
a release of this size does; they ran once on this layout, below.

The command's closing lines::

    PASS  drc          3 of 3 items passed, 2927 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 3031 s
            note: not a full proof: 1402 of 43819 compare points rest on 20000 random cycles
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hatchetfish_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks in the same target passed: the routed floorplan,
scan and slice checks, the scan flush (8 of 8 chains, 14,008 flip-flops) and
the reset check (6 of 6 runs).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r20
   * - worst field, ``wl_1_15``
     - 27,867
     - 23,531 (469 under the bound)
   * - synthesized cells
     - 89,587
     - 110,069
   * - placed instances without fill
     - 110,025
     - 125,114
   * - cell area
     - 1,745,242 um2
     - 1,916,172 um2
   * - die
     - 4,158.24 x 1,039.50 um
     - 4,339.20 x 1,084.86 um
   * - utilization counting SRAM halos, routed
     - 57.59%
     - 56.55%
   * - setup, worst (``func``, slow)
     - +0.693 ns
     - +0.055 ns
   * - hold, worst (fast)
     - +0.061 ns
     - +0.030 ns
   * - clock skew, port skew
     -
     - 0.129 ns, 0.061 ns
   * - power on the sustained workload
     - 94.852 mW
     - 105.994 mW
   * - static IR drop, worst rail
     - 0.05%
     - 0.061% (0.733 mV)
   * - wire length
     - 6,561,600 um
     - 8,156,098 um
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.3%, 99.0%
     - 99.1%, 98.4%

Setup and hold, worst slack of each mode and corner in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup
     - typical setup
     - fast setup
     - slow hold
     - typical hold
     - fast hold
   * - ``func``
     - +0.055
     - +1.838
     - +2.633
     - +0.139
     - +0.075
     - +0.030
   * - ``shift``
     - +1.134
     - +3.544
     - +4.910
     - +0.139
     - +0.075
     - +0.030

Setup closes with 55 ps and hold with 30 ps. Both are small. The flow's
timing reads within 14 ps of these figures (record r19), so a later change
that costs either can be judged and repaired in the flow.

Extra DRC rules
---------------

``signoff run --only drc`` with the kit's extra rules on (the configuration
without its ``[decks]`` table, which ``make drc-extra`` writes) ran on the
GDS of r19 in ``build/so_r19_drc``, before the ``[decks]`` table was added
to the configuration. It did not finish::

    ERROR drc          2 of 3 items passed, 11684 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

The main decks passed in that run too. The extra rules stopped at the
command's time-out without a result, so they stay open, listed in
``signoff/pending``. ``make drc-extra`` now stretches the time-outs
(``patience = 8``) for the next attempt, which was not run.

Not run or not checked
----------------------

Metal density, which the chip's fill decides. The equivalence of the routed
netlist rests in part on random simulation (1,402 of 43,819 compare points),
as the command notes. The kit's stricter antenna deck ran on r19's GDS
(record r19) but was not shown failing on a spoiled input.
