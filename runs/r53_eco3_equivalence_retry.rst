r53: the sign-off's equivalence of release 4.1, tried again
============================================================

The sign-off's equivalence check of release 4.1 leaves 27 registers
undecided (r49, r50), and the pending list holds that row with a reason that
starts with 'tool:'. r53 tries the row again with the sign-off command as
installed (1.6d) and with a synthesis of the patched RTL that builds every
operator as release 4.0's synthesis did. Each way leaves the same 27
registers. All runs were made in the clone of r49 (``cd9d2e9``, brought to
``789827e``), whose release 4.0 and release 4.1 builds are those of r49.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - run
     - ``files.synth`` and setting
     - result
   * - ``signoff run signoff/hatchetfish_jd_eco3.toml --only equiv``
       (``--out`` of its own)
     - ``make eco3-synth``, as r49 (191 of 195 operators built as
       release 4.0's choices tell)
     - OPEN, 5 of 6 items, 718 s: the same 27 registers of
       ``g_lane[1].u_lane.product_cross_y`` (bits 6 to 32) undecided
   * - the same, with ``-D eco=`` a folder whose ``synth`` is
       ``make eco3-synth-carried``'s
     - 195 of 195 operators built as release 4.0's choices tell
       (94,930 cells, 14,074 registers)
     - OPEN, 5 of 6 items, 736 s: the same 27 registers undecided
   * - the first, from a copy of the configuration (another name) with
       ``patience = 4`` added
     - as the first
     - 5 of 6 items, 2,499 s: the same 27 registers undecided (FAIL, not
       OPEN, since the copy's name is not on the pending list)

The check's solver runs in rounds, with conflict limits of 1,000 and then
50,000, on the compare points that the round before leaves. Its second
round on the 27 points stopped after about ten minutes in the first two
runs. With ``patience = 4``, which multiplies the time-outs and leaves the
conflict limit at 50,000 in the command line that the check writes, it ran
for about 40 minutes and still decided none of them.

Synthesis with every operator like release 4.0
----------------------------------------------

``make eco3-synth-carried`` synthesizes the patched RTL twice. The first
build is ``eco3-synth``'s. Then ``tools/like_choices.py`` gives its four
operators whose keys moved (the choices' lines 8, 9, 86 and 169) the choices
of the four release 4.0 operators whose keys the first build lacks, paired in
order and with the same shape, and the second build takes that file. The
second build then reports all 195 operators built as the file tells.
Synthesis proves each of its own steps in both builds. The carrying over
fails on each of five bad inputs (``make eco3-like-mutants``: a line cut
short, an operator with new keys and no partner, a partner of another shape,
another cover line, and no cover line).

Even so, one 17 x 16 product of the operator list in the synthesis's
estimate is planned with an area of 9,279.8 and an output time of 4.978 ns,
where release 4.0 planned all five such products at 9,792.1 and 5.128 ns.
The first build planned it at 9,223.6 and 5.431 ns. With its operators held
to one form, synthesis still plans and maps this product anew.

Two probes on scratch copies of the RTL, each built with release 4.0's
choices, show where that comes from (each rebuilt by copying ``rtl/`` and
changing ``jd_regs.sv`` alone):

* release 4.0's RTL with only ``ID_VALUE``'s revision byte at 3: 192 of 195
  operators keep their keys (lines 8, 9 and 169 move), and the operator list
  of the estimate equals release 4.0's line for line;
* the patched RTL with the revision byte at 2: 194 of 195 keep their keys
  (line 86 moves), and one 17 x 16 product is planned at 9,216.3 and
  5.479 ns.

Release 4.0's RTL built with release 4.0's choices gives release 4.0's
netlist byte for byte. The overrun logic in the register block alone, in the
``ctrl_clk`` domain, thus changes how synthesis plans one multiplier of the
datapath. ``tools/README.rst`` gives the synthesis's own terms for this.

What stands
-----------

The row stays in ``signoff/pending`` as a tool row. The check's fixed
conflict limit can't decide a multiplier that two syntheses built apart. No
synthesis setting that the project can justify builds it as release 4.0
did: the choices file is followed in full, and a seed or a change of the RTL
text would be a search for a draw. The project's two proofs stand in, as in
r48: the patched RTL against its synthesis (2,497 of 2,497 compare points),
and the ECO's routed netlist against that synthesis (44,719 of 44,719).
Release 4.1 therefore can't take ``--release``.
