r57: release 4.1's rtl and equiv checks with the narrowed [[retimed]] entry
============================================================================

r57 reruns the sign-off's ``rtl`` and ``equiv`` checks of both release 4.1
configurations after their ``[[retimed]]`` entry was narrowed to the
builder's tap arrays and partial sums (r56). The commit is ``e16d6a7``, in a
clean build folder: ``make eco3-src eco3-synth eco3-gds`` gave release 4.1's
DEF as in r48 (``ac9aa544670f5ad8...``) on release 4.0's DEF
(``ed607d6d929205d8...``). Both runs went side by side, each as

::

   signoff run signoff/hatchetfish_jd_eco3.toml -D release=build/flow/eco \
       -D eco=build/flow/eco3 -j 7 --only rtl,equiv --out build/signoff_only/eco3

and the same with ``hatchetfish_jd_eco3_150.toml``, with the sign-off
command at 1.6d.

::

   PASS  rtl          7 of 7 items passed, 613 s
           note: not a full proof: 1360 of 44017 compare points rest on 20000 random cycles
   OPEN  equiv        5 of 6 items passed, 654 s
           error registers: 27 of 14074 registers' next states are undecided:
           u_core.u_solver.g_lane[1].u_lane.product_cross_y[10], ... and 22 more [open: tool: ...]
   SIGNOFF PARTIAL hatchetfish_jd_eco3 (not signed off): 1 passed; open: equiv

The 150 MHz configuration gave the same items (``rtl`` 609 s, ``equiv``
662 s, ``SIGNOFF PARTIAL``, open: equiv).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - whole builder listed (r49, r50)
     - tap arrays and partial sums (r57)
   * - ``rtl``: next states proved
     -
     - 12,714 of 14,074
   * - ``rtl``: compare points on random cycles
     - 1,367 of 44,020 (r49)
     - 1,360 of 44,017
   * - ``equiv``: registers undecided
     - 27, all of ``g_lane[1].u_lane.product_cross_y``
     - the same 27

The narrowed entry adds no undecided point to ``equiv``: the builder's
registers, now compared by next state, are all proved against
``files.synth``, and the 27 registers of the pending ``tool:`` row are still
the only ones left, so the row stands unchanged. That row was thereby tried
once more, with the same outcome as in r53. Release 4.1 stays SIGNOFF OPEN
on that row alone. The other checks of both configurations were not rerun
here; r49 and r50 hold them, and the narrowed entry touches only ``rtl`` and
``equiv``.
