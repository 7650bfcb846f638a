r48: release 4.1's proofs, scan checks and function runs
=======================================================

r48 gathers the runs that closed the checks which r47 left open, on the
ECO's layout as ``make eco3-layout`` builds it from commit ``fc727d2`` on.
Two clean builds of that commit gave the same ECO DEF byte for byte (sha256
``ac9aa544670f5ad8...``) on release 4.0's DEF (``ed607d6d929205d8...``).

Proof of the routed netlist
---------------------------

The routed netlist of the ECO keeps release 4.0's synthesis structure, and a
plain synthesis of the patched RTL builds the lanes' multipliers and much
other logic another way, so the checker could not pair the two. Three ways
of guiding it failed before the fourth decided every compare point.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - hints, netlists
     - outcome
     - time
   * - plain synthesis of the patched RTL, its stages (r47)
     - INCONCLUSIVE, 1,146 compare points undecided
     - 2,400 s budget
   * - release 4.0's stages, revision 3 written into the three middle
       stages
     - INCONCLUSIVE, 1,209 undecided and 801 registers unpartnered; the
       guide stopped at the three changed registers, since its earlier
       stages still hold revision 2
     - 3,356 s
   * - synthesis of the patched RTL like release 4.0, its stages
     - 1,023 points open at 1,260 s, stopped
     - 1,260 s
   * - the same synthesis in two proofs: the patched RTL against it, then
       the routed netlist against it
     - EQUIVALENT and EQUIVALENT, 2,497 of 2,497 and 44,719 of 44,719
       compare points proved
     - 38 s and 37 s

The fourth way is ``make eco3-equivalence`` from commit ``cd9d2e9``. Both
proofs claim that every power-up of the second design acts as a power-up of
the first, so together they give that claim for the routed netlist against
the patched RTL. The synthesis like release 4.0 built 191 of its 195
operators as release 4.0 did (``tools/logs/r48_eco3.txt``). Release 4.0's
own routed proof ran the same day and passed in about a minute. On a bad
input, release 4.0's routed netlist in place of the ECO's, the second proof
fails as it must::

   FAILED end 'fail': the designs differ at reg_rdata[8] in frame 4; suspect cell _082506_ (sg13g2_a22oi_1)
   FAIL equivalence build/flow/eco3/equivalence_bad

The sign-off's equivalence check compares the routed netlist with
``files.synth``, which is the resynthesized patched RTL. With the plain
synthesis it left 36 registers undecided (``product_cross_y`` of lanes 1 to
3, 920 s), and with the synthesis like release 4.0 it leaves 27, all of
lane 1 (715 s). The project's second proof above decides the same pair of
netlists in full, so the check stands in ``signoff/pending`` with a reason
that starts with 'tool:'.

Scan checks
-----------

The scan check, the scan flush, the capture test and the ``scan_en`` report
of commit ``db57f69`` follow a plain flip-flop behind a scan multiplexer.
They ran on a copy of this build, on release 4.0's placed and routed stages
and on the ECO's layout, four threads each:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - release 4.0
     - release 4.1
   * - scan check
     - PASS, 14,072 flip-flops, 107 spares named, chain 7 of 177
     - PASS, 14,074 flip-flops, 105 spares named, 2 scan multiplexers,
       chain 7 of 179
   * - ``scan_en`` report
     - PASS, 2,080 nets, 2,079 buffers, no multiplexer select, no other
       load
     - PASS, the same network and 2 multiplexer selects (slack +7.861 and
       +7.527 ns), no other load
   * - scan flush
     - 8 passed, 107 spares named
     - 8 passed, 105 spares named, chain 7 of 179 (2,319 bits compared)
   * - capture test
     - passed, 234 of 234 gates
     - passed, 234 of 234 gates, ``spare_101_dff_0`` and
       ``spare_92_dff_0`` each seen loading a new value (6 and 1 of 72
       states), none loading a wrong one
   * - reset check
     - 6 passed
     - 6 passed

On release 4.0 the four scripts print what they printed before but for the
new count lines. ``make eco3-scan-mutants`` ran the checks on ten bad
inputs: a multiplexer select off ``scan_en``, an inverted select, swapped
inputs, a tied or bypassed chain, a new flip-flop on ``clk``, a multiplexer
output with a second load, an extra load on ``scan_en``, a cut chain in the
flush and the table against release 4.0's netlist. Each case failed the
checks that it targets, ten of ten.

Function
--------

``signoff run signoff/hatchetfish_jd_eco3.toml --only
lock,design,bench,coverage,mutants -j 4`` on the folded bench (commit
``fc727d2``, the bench patch unchanged since) passed: lines 99.132% (2,169
of 2,188), branches 98.18% (809 of 824), mutants 29 of 30 and 20 of 20 of
the control draw, with survivor 13 in the status hold-off as in release
4.0. These equal release 4.0's figures. The draw put one mutant into
``jd_regs.sv`` (``last_field[20]`` stuck at 0, caught) and none into the
new logic of revision 3, so no surviving mutant there needed a test.

Not done here
-------------

The kit's extra DRC rules on this session's GDS and the sign-off runs with
``--record`` are in their own records. No ``--release`` run was made,
because the equivalence row stays open in ``signoff/pending``.
