r56: the builder's registers under [[retimed]]
===============================================

Up to commit ``3718784`` every sign-off configuration listed
``u_core.u_builder.*`` under ``[[retimed]]``, so the ``rtl`` and ``equiv``
checks left the whole response builder out of the next-state comparison,
its control included, while the entry's reason named only the rows of its
tap arrays and read-index pipeline. r56 finds the registers that really lack
a partner and the shortest list with which the ``rtl`` check passes.

The layout is release 4.0's, rebuilt from a clean build folder at
``3718784`` by ``make gds`` (4 min 1 s, DEF ``ed607d6d929205d8...``, the DEF
of r41). Each run is ``signoff run CONFIG -D flow=build/flow -j 7 --only rtl``
with an ``--out`` of its own, where CONFIG is a copy of
``signoff/hatchetfish_jd.toml`` under ``build/`` that differs only in its
``[[retimed]]`` entry. The sign-off command is 1.6d.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - ``[[retimed]]`` registers
     - verdict, time
     - result
   * - none
     - FAIL, 204 s
     - 78 of 14,141 registers' next states differ: 54 RTL registers
       without a partner (``tap_i[0]``, ``tap_q[0]``, ``partial_i`` and
       ``partial_q`` bits 45 to 59) and the 24 bits of ``tap_i[1]`` and
       ``tap_q[1]``, which they feed; 24 netlist registers without a partner
       (``tap_i[0][12]`` to ``[0][23]`` and the same of ``tap_q``)
   * - ``tap_i[0][*]``, ``tap_q[0][*]`` and the 30 partial sum bits
     - FAIL, 212 s
     - 72 registers differ; 30 RTL and 78 netlist registers without a
       partner, among them bits of the arrays that are not listed
   * - ``tap_i``, ``tap_q``, ``read_index``, ``partial_i``, ``partial_q``
     - PASS, 436 s
     - 7 of 7 items; 1,366 of 44,014 compare points on random cycles
   * - ``tap_i``, ``tap_q``, ``partial_i``, ``partial_q``
     - PASS, 447 s
     - 7 of 7 items; 12,711 of 14,073 next states proved; 1,362 of
       44,014 compare points on random cycles
   * - ``u_core.u_builder.*`` (the configuration as committed)
     - PASS, 448 s
     - 7 of 7 items; 12,697 of 14,072 next states proved; 1,375 of
       44,011 compare points on random cycles

Synthesis numbers the bits of each tap array by half array (``tap_i[0][0]``
to ``tap_i[1][95]``), where the RTL reader numbers them by row and bit
(``tap_i[15][11]``). The check pairs rows 2 to 15 by itself; it finds no
partner for row 0 and finds row 1, which row 0 feeds, different. Of the
partial sums only the last row (bits 45 to 59) lacks a partner. The read-index
pipeline matches by name. Listing only the bits that lack a partner takes
them out of the matching, and the rest of each array then loses its partner
as well, so an array can only be listed whole.

The four configurations now list ``tap_i``, ``tap_q``, ``partial_i`` and
``partial_q``, with that reason (commit ``e16d6a7``). The rest of the
builder, its state machine, counters, code and window registers, read
pipeline, ``even_chip`` and the response word, is compared by next state
again. Of its registers 106 compare points rest on random cycles, against
88 with the whole builder listed; in both runs these are ``even_chip``
and the partial sums, and with the narrowed list also the 24 bits of
``response_wdata`` that the builder writes from them.

The constraint change of the same commit is a comment in
``constraints/shift.sdc``. ``make gds`` and ``make eco3-gds`` at ``e16d6a7``
reran the stages that read that file and gave the same DEFs byte for byte
(``ed607d6d929205d8...`` and release 4.1's ``ac9aa544670f5ad8...``).
