Release notes
=============

Each release of ``hatchetfish_jd`` is one commit of this repository and is
signed off by the runs that its entry names. The newest release comes first.
The run records are in ``runs/`` under the names of their runs.

Release 4.1
-----------

Release 4.1 brings the register block to revision 3 as a metal-only ECO of
release 4.0's routed layout. ``IRQ_STATUS[1]`` flags an overrun (a field
status that arrives while ``IRQ_STATUS[0]`` is still set), ``IRQ_ENABLE[1]``
enables its interrupt, and ``ID[15:8]`` reads 3 (specification, "Register
block"; interface document, "Registers"). Two spare flip-flops hold the new
registers, and 21 more spare cells of groups 101, 92 and 102 make their
logic. No cell is added, removed, resized or moved, and only Metal1 to
Metal4 and Via1 to Via3 change. The release is built from main with ``make
eco3-gds`` on release 4.0's layout, and ``rtl/`` and ``tb/`` stay release
4.0's. It is not signed off. The sign-off command ends OPEN at both grades
(r49 at 137 MHz and r50 at 150 MHz, ``--record`` at commit ``cd9d2e9``),
because its equivalence check leaves 27 registers undecided, a row of
``signoff/pending`` whose reason starts with 'tool:'. Every other check
passes, and the project's proofs of the routed netlist against the patched
RTL decide every compare point (r48). No ``--release`` run was made; the
hand-off views of both grades passed their check, 60 of 60 (r52). The GDS is
``build/flow/eco3/layout/hatchetfish_jd.gds`` from ``make eco3-gds``, for
both grades, and the kit's extra DRC rules passed on it (r51).

Changes
~~~~~~~

- ``eco/overrun_rtl.patch`` and ``eco/overrun_tb.patch`` give revision 3 of
  ``rtl/jd_regs.sv`` and the bench's checks of it, applied to a copy by
  ``make eco3-src``. ``eco/overrun_spares.tsv`` lists every connection of
  the ECO, which ``flow/eco_spares.tcl``, ``flow/eco_route.tcl``,
  ``scripts/eco_splice.py`` and ``flow/eco_database.tcl`` make on a copy of
  release 4.0's routed database (``make eco3-layout``, r47).
- The patched RTL is synthesized like release 4.0, so that its netlist
  keeps release 4.0's structure where the RTL did not change, and ``make
  eco3-equivalence`` proves the ECO's routed netlist against the patched RTL
  through that netlist (r48).
- The scan check, scan flush, capture test and ``scan_en`` report take a
  plain flip-flop behind a scan multiplexer whose select is ``scan_en``, and
  ``make eco3-scan-mutants`` shows each failing on ten bad inputs (r48).
- ``signoff/hatchetfish_jd_eco3.toml`` and
  ``signoff/hatchetfish_jd_eco3_150.toml`` sign off the ECO at 137 and 150
  MHz, frozen against release 4.0's routed DEF.
- Design review R54 to R63 work the plan through. The interface document
  gives a driver procedure that clears the flags that read set before it
  reads the status (R55).

Bench changes
~~~~~~~~~~~~~

The patch keeps every check of revision 2 but these, and folds the new
checks into the ``registers`` and ``ctrl_reset`` runs, so the bench keeps
its 12 runs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - check
     - revision 2
     - revision 3
     - reason
   * - ``ID[31:8]``
     - 0x4A4402
     - 0x4A4403
     - the revision
   * - ``IRQ_ENABLE`` after a write of 0xFFFF_FFFE
     - 0x0
     - 0x2
     - bit 1 is the overrun enable
   * - ``IRQ_ENABLE`` after a write of 0xFFFF_FFFF
     - 0x1
     - 0x3
     - the same
   * - ``IRQ_ENABLE`` in the burst read during a field
     - 0x1
     - 0x3
     - the same
   * - ``IRQ_STATUS`` after the masked fields of ``ctrl_reset``
     - 0x1
     - 0x3
     - the second field sets the overrun
   * - fields of ``registers`` and ``ctrl_reset``
     - as release 4.0
     - ``registers`` filled to the bench's 64 fields, ``ctrl_reset``
       32 more
     - the overrun checks, without a run of their own

Exit criteria
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - exit criterion
     - figure
     - run
   * - E1, sign-off passes at every target, nothing pending
     - not met: SIGNOFF OPEN at both grades on the equivalence row, 29
       checks pass at each; the extra DRC rules passed, 862 rules, no
       marker
     - r49, r50, r51
   * - E2, the sustained run meets the cycle bound at the lanes built
     - 23,531 cycles against 24,000 at four lanes, at both grades
     - r49, r50
   * - E3, the floorplan check reports the slice columns as met
     - every lane register in its column in bit order, on the ECO's routed
       database
     - r49, r50

Figures against release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - figure
     - release 4.0, 137 MHz (r44)
     - release 4.1, 137 MHz (r49)
     - release 4.0, 150 MHz (r43)
     - release 4.1, 150 MHz (r50)
   * - setup slack, worst, ``func`` slow (ns)
     - 0.679
     - 0.679
     - 0.046
     - 0.046
   * - hold slack, worst, fast, both modes (ns)
     - 0.049
     - 0.049
     - 0.049
     - 0.049
   * - power on the sustained workload (mW)
     - 64.57
     - 64.58
     - 70.61
     - 70.62
   * - energy of the worst field (uJ)
     - 11.09
     - 11.09
     - 11.08
     - 11.08
   * - synthesized cells
     - 94,867
     - 94,710
     - 94,867
     - 94,710
   * - wire length (um)
     - 7,429,347
     - 7,439,657
     - 7,429,347
     - 7,439,657
   * - static IR drop, worst rail
     - 0.051%
     - 0.051%
     - 0.055%
     - 0.055%
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 51
     -
     - 0, 0, 0, 0; 51
   * - scan chain 7; spare flip-flops left
     - 177; 107
     - 179; 105
     - 177; 107
     - 179; 105
   * - ``scan_en`` loads: scan enables, test pins, scan multiplexer selects
     - 14,072, 234, 0
     - 14,072, 234, 2
     - the same
     - the same
   * - register port, worst setup margin in the views (slow)
     - 5.587 ns
     - 2.363 ns (r52)
     - 5.587 ns
     - 2.363 ns (r52)
   * - extra DRC rules on the GDS
     - no marker (r42)
     - no marker (r51)
     - the same GDS
     - the same GDS

Seven masks change (Metal1 to Metal4, Via1 to Via3), and the spare groups
101, 92 and 102 give the 23 cells used (design review R62).

Open
~~~~

- The sign-off's equivalence check leaves 27 registers of lane 1 undecided
  between the ECO's routed netlist and the patched RTL synthesized like
  release 4.0, so the release is OPEN, not PASS, and cannot pass the
  release bars. The project's second proof decides the same pair of
  netlists in full (r48). Tried again in r53, with every operator built as
  release 4.0's choices tell and with time-outs four times as long, the
  same 27 stay: synthesis still plans one 17 x 16 product anew, an effect
  of the overrun logic alone.
- No ``--release`` run of release 4.1. Its views (r52) are built but not
  handed over with a release run.
- The capture test sees ``spare_92_dff_0`` (``IRQ_ENABLE[1]``) load a new
  value only in the one state solved for it, and the scan checks' rule
  rejects some logically sound forms (an inverted select with swapped
  inputs, a buffer between the multiplexer and ``D``).
- Everything that release 4.0 leaves open stays.

Rebuilding
~~~~~~~~~~

``make eco3-gds`` builds release 4.1 from this line on release 4.0's
layout, which it builds first with ``make gds``, and ``make eco3-signoff``
(``ECO3_CONFIG`` for the grade) runs the sign-off with the project's proofs
and checks. Release 4.0 is rebuilt with ``make gds`` and ``make signoff`` on
the same line (its release runs passed again at 137 and 150 MHz, r54 and
r55, every figure as in r46 and r45), and releases 2.0 to 3.0 from their own commits, as their
entries describe.

Release 4.0
-----------

Release 4.0 is a faster grade of the block on one layout: the layout is
closed at 150 MHz (6.667 ns) and signs off both as the 150 MHz grade
(``signoff/hatchetfish_jd_150.toml``) and as the 137 MHz block of the
specification (``signoff/hatchetfish_jd.toml``). Function, schedule, SRAMs,
outline, pins, slice columns, scan chains, ``scan_en`` network, spare
groups, ``ctrl_clk``, corners, derates, uncertainty and port budgets are
release 3.0's, and the RTL is unchanged. It is signed off by r43 and r44
(``--record`` at commit ``d0e5320``, 150 and 137 MHz) and r45 and r46 (the
release runs at commit ``333d9b7``), with the kit's extra DRC rules on its
GDS in r42. The GDS that is handed over is
``build/flow/eco/hatchetfish_jd.gds`` from ``make gds``, for both grades.
``.ci/run`` took 13 min 4 s from a clean clone with an empty HOME at commit
``3265501``, which runs ``make early`` on both configurations, with other
runs on the machine.

Changes
~~~~~~~

- The constraints take the core period from ``CORE_PERIOD``, which each
  sign-off configuration sets in its modes (7.30 or 6.667 ns); every bound
  of one core period (resets, scan ports, crossings) follows it in both
  modes. The Makefile synthesizes and lays out at 6.667 ns and puts the
  period into every stage's stamp.
- A second sign-off configuration, ``signoff/hatchetfish_jd_150.toml``, for
  the 150 MHz grade, with its own goals and a power workload that runs
  ``clk`` at 6.667 ns; the 137 MHz configuration gets release 4.0's goals.
  Both include the locked limits.
- The layout (r41) is release 3.0's flow and scripts run at 6.667 ns. The
  plan in the floorplan document ("Speed grade") timed release 3.0 at
  6.667 ns (r40: 473 misses, worst -0.409 ns) and planned three steps; the
  first, synthesis and layout at the grade's period, closed it, so no RTL
  changed and no useful skew was added by hand. Design review R45 to R53
  work the plan through.
- ``make handoff`` and ``make check-views`` take ``SIGNOFF_CONFIG`` and
  write and check the views of one grade at its period; ``make early``
  checks both configurations; ``scripts/grade_timing.tcl`` and
  ``scripts/grade_timing.py`` give the slack histogram and path classes at
  any period; ``scripts/compare_signoff.py`` sets sign-off runs side by
  side.
- ``make bank-loads`` runs again: its enable table names each gated bank's
  clock gate in today's RTL, and it stops on an enable that names a
  missing signal or on a gated bank that no line covers.

Exit criteria
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - exit criterion
     - figure
     - run
   * - E1, sign-off passes at every target, nothing pending
     - SIGNOFF PASS with the release bars at 150 MHz and at 137 MHz, with
       the approximation row in ``signoff/pending``; the extra DRC rules
       on the GDS passed, 862 rules, no marker
     - r45, r46, r43, r44, r42
   * - E2, the sustained run meets the cycle bound at the lanes built
     - 23,531 cycles against 24,000 at four lanes, at both grades
     - r43, r44
   * - E3, the floorplan check reports the slice columns as met
     - every lane register in its column in bit order, on the routed
       database
     - r43, r44

Figures against release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run record r44 gives the whole table. In short:

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - figure
     - release 3.0, 137 MHz (r38)
     - release 4.0, 137 MHz (r44)
     - release 4.0, 150 MHz (r43)
     - goals of release 4.0 (137 / 150 MHz)
   * - setup slack, worst, ``func`` slow (ns)
     - 0.223
     - 0.679
     - 0.046
     - at least 0.22296 / 0
   * - setup slack, ``shift`` slow (ns)
     - 1.264
     - 1.954
     - 1.321
     - as above
   * - hold slack, worst, fast, both modes (ns)
     - 0.050
     - 0.049
     - 0.049
     - at least 0
   * - power on the sustained workload (mW)
     - 63.26
     - 64.57
     - 70.61
     - at most 65.8 / 72.0
   * - of it: clock tree, registers, logic, SRAMs (mW)
     - 11.84, 30.02, 16.30, 5.11
     - 12.71, 29.80, 16.95, 5.11
     - 13.89, 32.57, 18.56, 5.59
     -
   * - energy of the worst field (uJ)
     - 10.87 (computed)
     - 11.09
     - 11.08
     - recorded
   * - synthesized cells
     - 93,101
     - 94,867
     - 94,867
     - at most 97,756
   * - placed cells, utilization
     - 111,431, 52.58%
     - 114,573, 53.09%
     - as at 137 MHz
     -
   * - func endpoints under 0 / +0.2 ns at 6.667 ns (flow's timing)
     - 473 / 921 (r40)
     - 0 / 58 (r41)
     - as at 137 MHz
     -
   * - clock insertion, skew, port skew (ns)
     - 3.196, 0.163, 0.086
     - 3.206, 0.233, 0.145
     - as at 137 MHz
     - the sign-off's bars
   * - static IR drop, worst rail
     - 0.079%
     - 0.051%
     - 0.055%
     - 3%
   * - ``scan_en``: slowest slew, farthest test pin, setup and hold slack
     - 0.418, 3.122, 6.642, 0.135 ns
     - 0.383, 3.165, 6.806, 0.148 ns
     - as at 137 MHz
     -
   * - spare cells
     - 1,391 in 107 groups
     - 1,391 in 107 groups
     - as at 137 MHz
     - 1 to 2% of the placed cells
   * - field cycles, worst field
     - 23,531
     - 23,531
     - 23,531
     - 23,531
   * - extra DRC rules on the GDS handed over
     - 862 rules, no marker (r37)
     - 862 rules, no marker (r42)
     - the same GDS
     - no marker

Open
~~~~

- Approximation (design review R14), the throughput margin (2.0%) and the
  status hold-off mutant stay as in release 2.0; the approximation row
  stays in ``signoff/pending``.
- Clock gating findings R27 to R30 stay; ``make review`` fails on the
  listed misses of R27 to R29 and ``make gates`` on R30's (both run again
  on release 4.0's RTL, which is release 3.0's).
- The 150 MHz grade's setup margin is 0.046 ns; the nearest classes and the
  fixes held in reserve are in the floorplan document ("Speed grade"). The
  SRAM read of ``u_residual`` still passes through a ``sg13g2_buf_1``.
- A later metal fix with a spare group is reasoned and dry-run only (R40);
  the sign-off's timing checks would not flag a functional flip-flop with
  a tied clock (R38); the ``[[retimed]]`` entry for the builder stays;
  metal density is left to the chip's fill; electromigration is estimated
  (R49), not analysed.
- The Liberty models of the two grades are alike; only the SDC files of
  the hand-off carry the period.

Rebuilding
~~~~~~~~~~

``make gds`` builds release 4.0's layout from this line; ``make signoff``
signs it off as the 137 MHz block and ``make signoff
SIGNOFF_CONFIG=signoff/hatchetfish_jd_150.toml`` as the 150 MHz grade, and
``make handoff SIGNOFF_CONFIG=... SIGNOFF_RUN=build/signoff/NAME`` writes the
views of each grade. Earlier releases are rebuilt from their own commits:
release 3.0 from ``194715b`` with ``make gds`` and ``make signoff``,
release 2.0 from ``715642b`` with the same, and release 2.1 from
``9361d86`` with ``make gds`` (release 2.0's layout, its base) and then
``make eco2-gds``, ``make eco2-signoff`` and ``make eco2-handoff``.

Release 3.0
-----------

Release 3.0 is a new layout of the block from its RTL, at the outline,
pins, pin order, lane columns and scan chains of release 2.0 and with
release 2.1's function. It is signed off by runs r38 (``--record`` at
commit ``e988bf1``) and r39 (the release run at commit ``9f18400``), with
the kit's extra DRC rules on its GDS in r37. The commits after ``9f18400``
add records, documents and the mended view check (``34dc6ca``, with which
the views of r39 were checked), none of them an input of the layout or the
sign-off. The GDS that is handed over is ``build/flow/eco/hatchetfish_jd.gds``
from ``make gds``. ``.ci/run`` took 9 min 7 s from a clean clone with an empty HOME at
commit ``40a6522`` and 9 min 4 s at ``154e9da``.

Changes
~~~~~~~

- The RTL carries release 2.1's change: every ``jd_clock_gate`` takes
  ``scan_en`` on its test pin, and ``test_mode`` keeps only the bypass of
  the two reset synchronizers. Release 2.1's patch, ECO scripts, targets
  and configuration have left the main line. Synthesis gives 93,101 cells
  (release 2.0: 93,474).
- ``scan_en`` has a network designed for it, built in a layout stage of its
  own (``flow/scan_en.tcl``, ``make scan-en``): a spine of twelve
  ``sg13g2_buf_16`` repeaters along the long axis from the west pin, and
  under each a root and a tree of at most eight loads a net for its 360 um
  column (floorplan document, "Scan enable"). The stage takes out the
  buffers that repairs had put on ``scan_en`` and keeps the network as
  built.
- The ``shift`` constraints no longer hold ``scan_en``: it is an input with
  the shift budget (8.0 ns at 20 ns) against both clocks, timed to every
  scan enable and test pin, and the capture paths are timed at 50 MHz too.
  The bounds between the clocks start at registers, so ``scan_en`` is no
  crossing. ``test_mode`` stays held at 1 in ``shift`` and at 0 in
  ``func``. No exception names ``scan_en``. Design review R33 is closed.
- 107 groups of spare cells (13 cells each: NAND2, NOR2 and inverters two
  each, AOI21, MUX2, XOR2, buffer, a resettable flip-flop, tie-high and
  tie-low), 1,391 cells, 1.25% of the placed cells, are placed and fixed
  before global placement by ``flow/spares.tcl``, denser over the lanes
  and the solver's control (floorplan document and integration notes,
  "Spare cells").
- The capture test solves register states on the netlist so that every
  gate is seen holding and loading; the scan flush, the scan check and
  the placement's timed check name the spare flip-flops; ``make
  scan-en-report`` gives the ``scan_en`` figures and joins ``make
  signoff`` with the capture test.
- Design review R36 to R44 work the network and the spares through.

Exit criteria
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - exit criterion
     - figure
     - run
   * - E1, sign-off passes at every target, nothing pending
     - SIGNOFF PASS with the release bars, 30 checks, with the
       approximation row in ``signoff/pending``; the extra DRC rules on
       the GDS passed, 862 rules, no marker
     - r39, r38, r37
   * - E2, the sustained run meets the cycle bound at the lanes built
     - 23,531 cycles against 24,000 at four lanes
     - r38
   * - E3, the floorplan check reports the slice columns as met
     - every lane register in its column in bit order, on the routed
       database
     - r38

Figures against release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run record r38 gives the whole table. In short:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 2.1 (r33, r34)
     - release 3.0 (r36, r38)
     - goal of release 3.0
   * - setup slack, worst (ns)
     - 0.17095
     - 0.22296 (``func``; ``shift`` 1.264)
     - at least 0.17095
   * - hold slack, worst (ns)
     - 0.089018
     - 0.04962 (both modes)
     - at least 0
   * - power on the sustained workload (mW)
     - 63.68
     - 63.26
     - at most 64.0
   * - synthesized cells
     - 93,474 (release 2.0)
     - 93,101
     - at most 93,474
   * - ``scan_en``: timed, delay to the farthest test pin, slowest slew
     - no, 15.517 ns, 2.103 ns
     - yes, 3.122 ns, 0.418 ns
     -
   * - ``scan_en`` worst setup and hold slack in ``shift`` (ns)
     - not timed
     - 6.642, 0.135
     -
   * - spare cells
     - none
     - 1,391 in 107 groups
     - 1 to 2% of the placed cells
   * - capture test, gates seen loading
     - 82 of 234
     - 234 of 234
     - 234
   * - static IR drop, worst rail
     - 0.048%
     - 0.079%
     - 3%
   * - field cycles, ``wl_1_15``
     - 23,531
     - 23,531
     - 23,531
   * - extra DRC rules on the GDS handed over
     - 862 rules, no marker (r32)
     - 862 rules, no marker (r37)
     - no marker

Power fell by 0.42 mW, mostly in the clock tree (0.49 mW less), whose mean
insertion at the slow corner fell from 3.258 to 3.196 ns. In the first
layout (r35) the spare groups took the free sites beside the lane columns
and power rose to 64.22 mW; keeping them out of those sites mended it
(r36). Hold slack is lower than release 2.1's because this layout met hold
after routing and the ECO stage had nothing to repair.

Open
~~~~

- Approximation (design review R14), the throughput margin (2.0%) and the
  status hold-off mutant stay as in release 2.0; the approximation row
  stays in ``signoff/pending``.
- Clock gating findings R27 to R30 stay; ``make review`` fails on the
  listed misses of R27 to R29 and ``make gates`` on R30's.
- A later metal fix with a spare group has been reasoned and tried on a
  scratch copy (R40), not signed off; release 2.1's ECO scripts, at its
  commit, move pins between nets and cannot create the net that a spare's
  output needs.
- The sign-off's slack, constrained and crossings checks would not flag a
  functional flip-flop whose clock were tied by mistake (R38); the
  project's timed check and scan check do, unless it is named as a spare.
- ``make bank-loads`` stops on its enable table, which still names release
  1.2's registers.
- The ``[[retimed]]`` entry for the builder stays; a register list for
  synthesis was not tried.
- Metal density is left to the chip's fill.

Rebuilding
~~~~~~~~~~

``make gds`` and ``make signoff`` build and sign off release 3.0 from this
line, and ``make handoff SIGNOFF_RUN=build/signoff/hatchetfish_jd`` writes
its views. Earlier releases are rebuilt from their own commits: release 2.0
from ``715642b`` with ``make gds`` and ``make signoff``, and release 2.1
from ``9361d86`` with ``make gds`` (release 2.0's layout, its base) and then
``make eco2-gds``, ``make eco2-signoff`` and ``make eco2-handoff``.

Release 2.1
-----------

Release 2.1 is commit ``9361d86``: a
metal-only ECO of release 2.0's routed layout, signed off on its own
configuration (``signoff/hatchetfish_jd_eco2.toml``) by runs r33
(``--record`` at commit ``9802d13``) and r34 (the release run at commit
``bfb99b8``), with the kit's extra DRC rules on its GDS in r32. The commits
after ``bfb99b8`` add records, documents, a picture and test targets, none of
them an input of the layout or the sign-off. ``.ci/run`` took 9 min 14 s
from a clean clone with an empty HOME at commit ``a9898d0``. It puts the test pin of every clock
gate on ``scan_en``, so the gates are open while the chains shift and follow
their enables in capture, and scan patterns can test the enable logic
(design review R31). The GDS that is handed over is the ECO's,
``build/flow/eco2/layout/hatchetfish_jd.gds``.

Changes
~~~~~~~

- The RTL change is the patch ``eco/scan_en_gates.patch``: every
  ``jd_clock_gate`` takes ``scan_en`` on its test pin, and ``test_mode``
  keeps only the bypass of the two reset synchronizers. ``rtl/`` and ``tb/``
  stay those of release 2.0; make applies the patch to a copy
  (``make eco2-src``).
- The layout change is a scripted ECO stage on a copy of release 2.0's
  routed database (``make eco2-layout``, run record r31). The ``scan_en``
  tree had no room for 234 more loads (1,970 of its 2,297 nets at the
  fanout limit of 8), so the inputs of the two ``test_mode`` buffers that
  feed only clock gates move onto ``scan_en`` nets, and so does one gate's
  test pin. The 61 nets below those buffers carry ``scan_en`` from then on.
  No cell is added, removed, resized or moved.
- The five rewired nets are routed again on Metal1 to Metal3 with every
  other net held as drawn, and a sixth is trimmed at its moved pin. The
  masks of Via3 and above are unchanged, which the configuration's
  ``[frozen]`` table checks.
- ``scan_en`` is no longer a static pin for the gates: it must settle at
  every gate before the capture edge, 15.517 ns from the pin to the
  farthest test pin at the slow corner (integration notes, "Scan").
- New checks: the gate-level capture test (``make gate-capture``), the
  ``scan_en`` report (``make eco2-scan-en``), the review benches on the
  patched copy (``make review``) and the rows R33 to R35 of the design
  review.

Exit criteria
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - exit criterion
     - figure
     - run
   * - E1, sign-off passes at every target, nothing pending
     - SIGNOFF PASS with the release bars, 30 checks, with the
       approximation row in ``signoff/pending``; the extra DRC rules on the
       ECO's GDS passed, 862 rules, no marker
     - r34, r32
   * - E2, the sustained run meets the cycle bound at the lanes built
     - 23,531 cycles against 24,000 at four lanes
     - r33
   * - E3, the floorplan check reports the slice columns as met
     - every lane register in its column in bit order, on the ECO's routed
       database
     - r34

Figures against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 2.0 (r29)
     - release 2.1 (r33, r34)
     - goal of release 2.1
   * - setup slack, worst (ns)
     - 0.17095
     - 0.17095
     - at least 0.17095
   * - hold slack, worst (ns)
     - 0.089019
     - 0.089018
     - at least 0.089
   * - power on the sustained workload (mW)
     - 63.68
     - 63.68
     - at most 63.70
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted
     -
     - 6
     -
   * - masks changed
     -
     - Metal1, Via1, Metal2, Via2, Metal3
     -
   * - ``scan_en`` tree: nets, most loads, slowest slew
     - 2,297, 8, 2.103 ns
     - 2,358, 8, 2.103 ns
     -
   * - delay from ``scan_en`` to a gate's test pin, slow corner (ns)
     - none reached
     - 3.896 to 15.517
     -
   * - static IR drop, worst rail
     - 0.570 mV, 0.048%
     - 0.570 mV, 0.048%
     -
   * - field cycles, ``wl_1_15``
     - 23,531
     - 23,531
     - 23,531
   * - extra DRC rules on the GDS
     - not run
     - 862 rules, no marker (r32)
     -

The setup bound is release 2.0's figure as r29 recorded it; the release's
documents round it to +0.171 ns. The hold slack is 1 fs below release 2.0's
unrounded figure (run record r33).

Open
~~~~

- Approximation (design review R14), throughput margin and the status
  hold-off mutant stay as in release 2.0.
- ``scan_en`` against the gates' clock pins is timed in neither mode; the
  integration notes give the delay as a requirement (design review R33).
  Most of it lies in the former ``test_mode`` chains, and a plan that cuts
  them lower was not tried.
- The capture test sees 82 of the 234 gates load in its 32 states; the
  other 152 are seen holding only.
- The hold slack is 1 fs below release 2.0's unrounded figure, from the
  coupling of a rerouted net to a ``ctrl_clk`` branch, and was not mended.
- Clock gating findings R27 to R30 stay; ``make review``, now run on the
  patched sources, fails on the listed misses of R27 to R29, and ``make
  review-rtl`` on release 2.0's sources also on R31's.

Rebuilding
~~~~~~~~~~

Both releases build from commit ``9361d86``. There ``make gds`` and
``make signoff`` build and sign off release 2.0's layout in
``build/flow/eco``, as before.
``make eco2-gds`` then makes release 2.1 from it, ``make eco2-signoff``
signs it off, ``make eco2-handoff`` writes its views and ``make
eco2-drc-extra`` runs the extra DRC rules on its GDS; ``ECO_BASE`` names
another copy of release 2.0's routed database.

Release 2.0
-----------

Release 2.0 is commit ``715642b``, signed off by r29 (the sign-off with ``--record`` at commit ``332cd3e``) and r30
(the release run at commit ``7f8891a``); the commits between ``7f8891a`` and
``715642b`` add records, documents, tests and a mended view script
(``e8d0b6f``, with which the views of r30 were built). Its layout and
sign-off are rebuilt from that commit, or from release 2.1's, by ``make
gds`` and ``make signoff``. ``.ci/run`` took 9 min 15 s from a clean clone with an
empty HOME at commit ``cce0c56``. It recovers power by gating the clocks of the register
banks, with the programmable floor of release 1.2 in the RTL, at the same
clock, outline and throughput.

Changes
~~~~~~~

- The programmable 16QAM floor of release 1.2 (``FLOOR``, ``CONFIG[31:16]``)
  is merged into the RTL, the testbench and the unit benches, so ``make
  signoff`` builds and signs off the block with the floor.
- The functional ECO flow of release 1.2 has left the main line and stays at
  the release 1.2 commit ``8232373``. The ``eco1-*`` targets, ``eco/``,
  ``flow/eco_functional.tcl``, ``scripts/eco_*.py``,
  ``signoff/hatchetfish_jd_eco1.toml``, its rows of ``runs/signoff.csv``
  and the ECO's make include and hooks in ``tools/`` are removed. The entry
  of release 1.2 gives the commands that rebuild it. The generic target
  ``equivalence-given`` stays for the next ECO.
- The register banks are clock gated as the specification gives in section
  "Clock gating": 234 gates, a gate for each register-file entry,
  accumulator, result, reciprocal-table, queue and initial-value entry, the
  field controller's banks and the SRAM read data, and power-only gates on
  the lane multiplier stages and the SRAM requests (run record r27 for the
  loads that chose them).
- The clock gates are placed at their registers, and the slice columns now
  also hold the multiplier operand registers of each lane (floorplan
  document, "Middle band and lanes" and "Clock trees").
- The clock gating plan went through a design review (R27 to R32), and every
  gate is held open in turn against the testbench (``make gates``).
- Mutant 0 of the periphery unit bench is mended. It now removes the hold of
  the chip port behind a full descriptor buffer at its present line of the
  input unit, and is caught.

Exit criteria
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - exit criterion
     - figure
     - run
   * - E1, sign-off passes at every target, nothing pending
     - SIGNOFF PASS with the release bars, 29 checks, with the
       approximation row in ``signoff/pending``
     - r30
   * - E2, the sustained run meets the cycle bound at the lanes built
     - 23,531 cycles against 24,000 at four lanes
     - r29
   * - E3, the floorplan check reports the slice columns as met
     - every lane register, the operand registers included, in its column
       in bit order after routing
     - r29

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The goals of the release are those of the last column. The power goal is
15% below the power of release 1.2, and the cell goal is the count of
release 1.2's RTL synthesized with the same settings, by the size check of
the sign-off command. Run record r29 breaks the power down by unit and bank.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.2
     - release 2.0 (r29)
     - goal of release 2.0
   * - power on the sustained workload (mW)
     - 106.38 (r26)
     - 63.68
     - at most 90.0
   * - of it flip-flops (mW)
     - 59.86 (r27)
     - 30.00
     -
   * - of it clock tree (mW)
     - 22.20 (r27)
     - 12.32
     -
   * - of it other logic (mW)
     - 18.80 (r27)
     - 16.25
     -
   * - of it SRAMs (mW)
     - 5.52 (r27)
     - 5.11
     -
   * - synthesized cells
     - 110,605 (r27)
     - 93,474
     - at most 110,605
   * - placed cells
     - 125,461 (r26)
     - 111,336
     -
   * - cell area (um2)
     - 1,922,912 (r26)
     - 1,822,206
     -
   * - setup slack, worst (ns)
     - +0.054 (r26)
     - +0.171
     - at least +0.054
   * - hold slack, worst (ns)
     - +0.030 (r26)
     - +0.089
     - at least +0.030
   * - clock insertion delay at the slow corner, sign-off mean (ns)
     - 2.949 (r26)
     - 3.258
     -
   * - clock skew and port skew (ns)
     - 0.127 and 0.058 (r26)
     - 0.190 and 0.079
     -
   * - static IR drop, worst rail
     - 0.733 mV, 0.061% (r26)
     - 0.570 mV, 0.048%
     -
   * - field cycles, ``wl_1_15``
     - 23,531 (r26)
     - 23,531
     - 23,531

Open
~~~~

- Approximation (design review R14). Six of the 29 cases miss the -30 dB
  limit against exact zero forcing; the row stays in ``signoff/pending``,
  so E1 does not hold in full.
- Throughput margin. The worst field meets the bound by 469 cycles (2.0%),
  short of the 5% aim.
- Clock gating (design review R27 to R31). The finish-queue and pass 2 list
  enables are deeper than a compare and an AND and meet timing with
  +0.350 ns or more; the request gates of the data memories take their
  enable from ports; with ``test_mode`` on the gates' test pins, scan
  capture can't test the enable logic (about 300 gates and 234 enable
  pins); the ``excluded_second`` and sequencer command gates held open are
  seen by unit benches only. ``make review`` and ``make gates`` fail on
  these listed misses.
- The status hold-off mutant survives the sign-off's draw, as in release
  1.2; the periphery unit bench sees it.
- The clock tree is 0.3 ns deeper than in release 1.2 and its skew 0.06 ns
  larger, within the sign-off's bars.

Release 1.2
-----------

Release 1.2 is commit ``8232373``. It adds ``FLOOR`` (``CONFIG[31:16]``,
reset 168, ID revision 2), the lowest SNR threshold against which a 16QAM
code is tested, so the modem's software can now set it. At the reset value
the block decides as release 1.1 does. The change was made as a functional
ECO on the routed database of release 1.1, on the layout of commit
``ae58165`` (run record r25, "Functional ECO of the programmable floor").

The ECO flow
~~~~~~~~~~~~

At this commit ``rtl/``, ``tb/`` and the flow scripts are those of release
1.1, so ``make signoff`` still builds and signs off release 1.1. The RTL,
unit bench and testbench changes are held as patches
(``eco/floor_rtl.patch`` and ``eco/floor_tb.patch``), which ``make
eco1-src`` applies to a copy. ``make eco1-signoff`` synthesizes the copy,
copies the cones of the changed registers into the release database, repairs
and routes the touched nets, and runs the sign-off command on
``signoff/hatchetfish_jd_eco1.toml``. That configuration has the same
limits, a ``[frozen]`` table against the routed DEF of the release and the
ECO's own goals. The routed checks, the scan flush and the reset check
follow on the ECO's layout and netlist. The ECO's layout is built in
``build/flow/eco1`` (``make eco1-layout``, run record r25), and ``make
eco1-except`` prints the ``[frozen]`` exceptions from the cells that the ECO
added to the clock tree and removed.

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

In a clean checkout of commit ``8232373``::

    make eco1-signoff SIGNOFF_ARGS=--record
    make eco1-handoff

The first command builds the layout of release 1.1, because ``ECO_BASE``
defaults to the routed database of the same build, and then makes the ECO
and runs its sign-off with the routed checks, the scan flush and the reset
check. With ``--record`` the sign-off command writes the ECO's figures into
``runs/signoff.csv`` in place of comparing them, as it did in r26. The
second command builds the views of the ECO'd block into
``build/handoff_eco1`` and reads them back against the patched RTL and the
ECO's configuration. Runs r25 and r26 used these targets in the clean
checkout of r24 at commit ``ae58165``, on the release build already made
there.

Runs
~~~~

Run r25 made the ECO and ran its configuration. Every check of the sign-off
command passed but ``record``, because the ECO's configuration had no
recorded figures yet (29 passed, SIGNOFF FAIL on ``record``). Run r26,
``make eco1-signoff SIGNOFF_ARGS=--record`` in the same checkout, gave
SIGNOFF PASS with 29 checks and wrote the ECO's rows of
``runs/signoff.csv``, every figure equal to r25's. Its routed checks, scan
flush (8 of 8 chains) and reset check (6 of 6 runs) passed. The rows were
added in commit ``0ba0daa``, the commit before the release, and the release
commit adds only the time of CI. ``.ci/run`` took 9 min 31 s from a clean
clone with an empty HOME at commit ``0ba0daa``.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - figure
     - release 1.1 (r24)
     - release 1.2 (r25, r26)
   * - cells added, removed, resized, moved
     -
     - 537 (367 cone cells, 64 flip-flops, 16 port buffers, 4 clock leaf
       buffer copies, 86 repair buffers), 190, 0, 0
   * - nets routed again
     -
     - 1,173
   * - scan chains
     - 7 x 1,980 to 1,981 and 145
     - chain 2 2,013, chain 7 177
   * - setup, hold (ns)
     - +0.055, +0.030
     - +0.054, +0.030
   * - power (mW), static drop
     - 105.99, 0.061%
     - 106.38, 0.061%
   * - DRC (main decks), LVS
     - clean, 11 of 11
     - clean, 11 of 11
   * - field cycles, ``wl_1_15``
     - 23,531
     - 23,531
   * - mutants, coverage
     - 28 of 30, 99.1% and 98.4%
     - 28 of 30, 99.1% and 98.4%

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - exit criterion, ECO'd block
     - figure
     - run
   * - E1, sign-off passes at every target, nothing pending
     - SIGNOFF PASS, 29 checks, with the approximation row in
       ``signoff/pending``
     - r26
   * - E2, the sustained run meets the cycle bound
     - 23,531 cycles against 24,000 at four lanes, unchanged
     - r25
   * - E3, the slice columns hold
     - every lane register in its column in bit order, ``make
       eco1-routed-checks``
     - r25

The views of the ECO'd block (``make eco1-handoff``, from r25) passed ``make
check-views`` with the ECO's configuration, 52 of 52 items. The LEF abstract
differs from that of release 1.1 only in antenna areas (run record r25).

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

- ``make eco1-equivalence``, the flow's own proof of the ECO's routed
  netlist against the patched RTL, ends undecided at its budget with 786
  registers unpaired. The ECO's netlist rests on the ``equiv`` and ``rtl``
  checks of the sign-off and on the proof of the patch before layout.
- The new ``clk`` flip-flops lengthen scan chain 2 to 2,013, and the chains
  were not balanced again.
- No floor logic was in the mutant draw. Hand-made bad designs stand in
  (run record "Checks on bad inputs").
- Mutant 0 of the periphery unit bench no longer matched its line in
  ``rtl/jd_input.sv``, so it was not applied. This was found while the floor
  patch was written, and it was not mended in this release.
- The table of targets and results kept the figures of release 1.1 (see
  "State at release 1.1"), because the base design still built and signed
  off unchanged.

The other open items are those of release 1.1.

Release 1.1
-----------

Release 1.1 is commit ``ae58165`` on the layout of release 1.0, with run r24
(run record r24). In the clean checkout of r22, ``make signoff
SIGNOFF_ARGS=--release`` gave SIGNOFF PASS with every figure equal to the
record, the routed netlist was proved equal to the RTL, and the project's
own checks passed. ``make handoff SIGNOFF_RUN=build/signoff/hatchetfish_jd``
built the views from that run.

The sign-off command gave SIGNOFF PASS on the routed design both for ``make
signoff SIGNOFF_ARGS=--record`` from a clean checkout (r22) and for the
release run with the release bars of the command (r24). One item that the
command does not judge stays in ``signoff/pending``, so the exit criterion
"nothing pending" does not hold in full. The approximation limit against
exact zero forcing fails on six of the 29 test cases, for reasons that the
specification derives (section "Approximation error"). The extra DRC rules
of the kit, which the sign-off configuration leaves out as a release of this
size does, ran once on the same layout by the sign-off command and found no
marker (r23).

Changes
~~~~~~~

- ``make signoff`` also proves the netlist that the sign-off takes, the one
  of the ECO stage, equal to the RTL (``make equivalence-routed``). It
  proved 1,810 of 1,810 compare points in 36 s (r24). It fails on any point
  left unproved or undecided, and was seen failing on a swapped gate and on
  spoiled reports.
- The approximation limit is explained case by case (specification,
  "Approximation error", and ``model/approximation.py``), and the pending
  row gives the cause of each miss.
- The extra DRC rules of the kit ran again by the sign-off command with
  stretched time-outs and passed with 862 rules, no marker, in 16,930 s
  (r23). The row ``drc_extra_rules`` left ``signoff/pending``.
- The model checks run on one linear-algebra thread (31 s in place of 591 s
  on a loaded machine).

Exit criteria
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 50 15

   * - exit criterion
     - figure
     - run
   * - E1, sign-off passes at every target, nothing pending
     - SIGNOFF PASS, 29 checks with the release bars. ``signoff/pending``
       holds only the approximation row (6 of 29 cases above -30 dB). The
       extra DRC rules pass.
     - r24, r23
   * - E2, the sustained run meets the cycle bound at the lanes built
     - 23,531 cycles against 24,000 at four lanes, bench ``workload``
     - r24
   * - E3, the floorplan check reports the slice columns as met
     - every lane register in its column in bit order on the routed design,
       ``make routed-checks``
     - r24

E2 and E3 hold. E1 holds for every target that the sign-off command judges,
the extra DRC rules included, and not for the approximation limit.

The long steps were timed in these runs on eight threads while other jobs
ran on the machine. The layout from synthesis to GDS took 21 minutes (r22).
The sign-off command took 51 minutes with eight jobs (r24) and 75 minutes
with six (r22). The extra DRC rules of the kit took 4 h 42 min by the
command, with up to four of its parts at a time (r23).

State at release 1.1
~~~~~~~~~~~~~~~~~~~~

The figures come from run r24, the release run at commit ``ae58165`` in a
clean checkout, unless the row names another run. They equal those of r20
and r22 (``runs/signoff.csv``), since the layout had not changed since r19.

.. list-table::
   :header-rows: 1
   :widths: 18 24 26 14 18

   * - target
     - specification
     - measured
     - run
     - state
   * - field cycles at 4 lanes, demapper ready
     - 12000 + 48000/LANES = 24,000, aim 5% below (22,800)
     - 23,531 (``wl_1_15``, the longest field that the schedule allows),
       2.0% below
     - r24, bench ``workload``
     - met, the aim missed by 731
   * - lanes
     - 3 to 6
     - 4, the only count that meets the bound
     - r24
     - met
   * - setup in ``func`` and ``shift`` at the slow, typical and fast
       corners, 5% OCV, 0.22 ns uncertainty
     - 7.30 ns (``clk``), 16.276 ns (``ctrl_clk``), 20 ns in ``shift``
     - worst +0.055 ns (``func``, slow)
     - r24
     - met
   * - hold at the slow, typical and fast corners
     - 0 at sign-off, 50 ps repaired in the flow
     - worst +0.030 ns (fast)
     - r24
     - met at sign-off, below the 50 ps of the flow
   * - clock trees, port skew, clock slew
     - the bars of the sign-off
     - 16 of 16 items, skew 0.129 ns, port skew 0.061 ns
     - r24
     - met
   * - slew, capacitance, fanout 8, port buffers
     - those of Liberty and the SDC
     - 19 of 19 items
     - r24
     - met
   * - power on the sustained workload
     - reported
     - 106.0 mW
     - r24
     - recorded
   * - static IR drop
     - 3% per rail
     - 0.061% (0.733 mV), worst rail
     - r24
     - met
   * - DRC (kit decks) and LVS
     - clean
     - main decks without marker (3 of 3 items), LVS 11 of 11 items
     - r24
     - met
   * - DRC, the extra rules of the kit
     - clean
     - no marker, 862 rules, 3 of 3 items, 16,930 s
     - r23, ``make drc-extra``
     - met
   * - routing layers
     - Metal1 to TopMetal1
     - wiring on Metal1 to TopMetal1 only
     - r24, ``make routed-checks``
     - met
   * - equivalence, crossings, structure, gate simulation, RTL check
     - pass
     - all pass on the routed netlist
     - r24
     - met
   * - routed netlist against the RTL, the project's own proof
     - every compare point proved
     - 1,810 of 1,810
     - r24, ``make equivalence-routed``
     - met
   * - scan shift through every chain
     - every chain flushes
     - 8 of 8 chains on the routed netlist
     - r24, ``make scan-flush``
     - met
   * - control outputs after reset, four states
     - never unknown
     - 6 of 6 runs (RTL and routed netlist)
     - r24, ``make reset-x``
     - met
   * - slice columns
     - every lane register in its column, in bit order
     - all in place after routing
     - r24, ``make routed-checks``
     - met
   * - outline
     - fixed, die area 4,700,000 to 4,710,000 um2, aspect 3.99 to 4.01
     - 4,339.20 x 1,084.86 um, 4,707,425 um2, aspect 4.000
     - r24
     - met
   * - utilization counting SRAM halos
     - reported at the floorplan and routed
     - 53.87% at the floorplan, 56.55% routed
     - r19, r24
     - recorded
   * - cells
     - about 31,000 estimated, planned size 180,000
     - 110,069 synthesized, 125,114 placed
     - r24
     - size check passes, 3.6 times the estimate
   * - testbench
     - every run passes, field cycles equal to the schedule
     - 11 runs on the RTL and both netlists, ``LAST_FIELD`` equal to the
       model on all 29 cases
     - r24
     - met
   * - mutants
     - 85% overall, 70% in control
     - 28 of 30, 20 of 20
     - r24
     - met, two survivors listed below
   * - coverage
     - 90% of lines and branches
     - 99.1% of lines, 98.4% of branches
     - r24
     - met
   * - 16QAM code carrying only noise
     - not detected at the reset threshold
     - 3.2% of 500 detected (was 82.4%)
     - ``make model``
     - met
   * - approximation error against exact zero forcing
     - -30 dB on the test channels
     - 6 of 29 cases miss, down to 0 dB
     - ``make model``
     - open
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - r24
     - met

Closed at release 1.1 were the specification with its memory maps and
schedule, the interface and register map, the bit-exact reference model and
its 29 cases, the RTL (bit-exact on every case), the testbench with its
mutants and coverage, one SDC for each mode, synthesis, the fixed outline,
the power grid, scan insertion and stitching, slice placement, placement,
the clock trees with the trunk of ``clk``, hold repair at both corners in
both modes, routing, antenna repair, fill, the ECO stage and the GDS. The
timing of the flow reads within 14 ps of the sign-off's (records r17 and
r19). Every check of the sign-off command passed on the routed design of r22
and r24, and the extra DRC rules of the kit passed on it (r23).
``signoff/pending`` held one row that the command does not judge, the
approximation limit.

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

- Approximation (design review R14). Six of the 29 cases miss the -30 dB
  limit against exact zero forcing (specification, "Approximation error").
  The figures come from ``python3 model/approximation.py``, with the table
  in ``runs/approximation.rst``. ``full_both`` (0.0 dB) and ``wl_none``
  (-7.2 dB) miss because the factor memories hold two exact block rows. In
  floating point they reach only -7.1 and -15.2 dB with three rows, and need
  eight and five. ``wl_8_8`` (-26.7 dB) and ``wl_1_15`` (-21.0 dB) miss with
  two rows in floating point as well (-28.8 and -28.1 dB) and pass there
  with three. Three rows need 352 of the 256 row words and lengthen
  ``wl_1_15`` by at least 2,178 cycles against its margin of 469.
  ``wl_1_15`` also loses 7.1 dB to the rounding of the R scale (R0 uses
  4,662 of its 32,767 range), so with the present arithmetic a third row
  brings it only to -26.0 dB. ``two_tap`` (-12.1 dB, the same in floating
  point) sends one code through two equal taps 15 chips apart and needs five
  exact block rows. ``saturate`` (-10.4 dB, -80.7 dB in floating point)
  saturates ``y`` and ``R0`` by design. No change within the specified
  formats closes a case, so the arithmetic is unchanged.
- Throughput margin. The worst field meets the bound by 469 cycles (2.0%),
  short of the aim of 5%. Factor and solve, which take 17,472 of its cycles,
  were not changed. At five and six lanes the design misses those bounds.
- 16QAM decisions. The floor of 168 keeps noise-only 16QAM codes from being
  detected (3.2% of 500), but real 16QAM codes at 6, 8 and 10 dB are
  detected in only 48%, 69% and 85% of trials in the model. Below an
  amplitude of about 100 LSB noise passes more often (run record "Changes to
  the RTL after freeze").
- Mutants. Two survive. One is a shortened status hold-off after a core
  reset, which no port-level run can reach and only the unit bench of the
  periphery shows. The other is the enable of the decision clock gate stuck
  at 1, which changes only power. An assertion on the gated clocks catches
  the second in a copy of the testbench that reads the state of the field
  controller, which the bench of the sign-off may not do, and an assertion
  in the RTL does not reach the mutant runs.
- Timing margins are small, +55 ps of setup and +30 ps of hold at sign-off.
  Hold is below the 50 ps that the flow repairs to, because the ECO stage
  repairs only endpoints below zero.
- Size. 110,069 synthesized cells are 3.6 times the estimate of 31,000 and
  within the planned 180,000.
- Slice columns. The placement script puts the operand register file and
  the accumulators of each lane in bit columns. The operand pipeline
  registers of the multiplier, those of the second multiplier included, are
  placed freely.
- Test mode. With ``test_mode`` at 1 the tap register of the builder shifts
  in every cycle, so fields are not processed exactly. Resets and registers
  work. The interface document states it.
- Not run. Metal density was not checked, because the fill of the chip
  decides it. The scan flush is a zero-delay simulation, so shift timing
  rests on the ``shift`` mode of the sign-off. The reset check drives idle
  inputs only. The stricter antenna deck found no marker on r16 and r19, but
  was not shown failing on a spoiled input.

Release 1.0
-----------

Release 1.0 is commit ``2b5cbf8``, with run r21 (run record r21). ``make
signoff SIGNOFF_ARGS=--release`` in the clean checkout of r20, whose stages
were built from an empty build folder, gave SIGNOFF PASS with every figure
equal to the record of r20, and the project's own checks passed.

.. list-table::
   :header-rows: 1
   :widths: 35 50 15

   * - exit criterion
     - figure
     - run
   * - E1, sign-off passes at every target, nothing pending
     - SIGNOFF PASS, 30 checks. ``signoff/pending`` holds the approximation
       row (6 of 29 cases above -30 dB) and the extra DRC rules (not
       finished).
     - r21
   * - E2, the sustained run meets the cycle bound at the lanes built
     - 23,531 cycles against 24,000 at four lanes, bench ``workload``
     - r21
   * - E3, the floorplan check reports the slice columns as met
     - every lane register in its column in bit order on the routed design,
       ``make routed-checks``
     - r21

E2 and E3 hold. E1 holds for every target that the sign-off command judges,
and not for the approximation limit or the extra DRC rules.

``make handoff SIGNOFF_RUN=build/signoff/hatchetfish_jd`` builds the views
after such a run into ``build/handoff``. They are the merged GDS, the LEF
abstract, Liberty models of each mode at the slow, typical and fast corners
(each written by a run of its own), the sign-off
netlist with and without supply pins, the SPEF of each corner and the SDC of
each mode. ``make check-views`` reads them back against the RTL ports, the
pin sides of the floorplan and the port budgets (52 of 52 items in r21). The
integration notes give the outline, pins, supplies, clocks with their
insertion delays, resets, crossings, budgets, scan, keep-outs and the views.

The RTL was frozen at commit ``d2a9a5f`` and changed twice after that, each
time for a failing test or goal (run record "Changes to the RTL after
freeze"). 16QAM codes are tested against a threshold of at least 168
(design review R15). The schedule was changed to meet the throughput bound
with a second complex multiplier in each lane for match and correlate,
match 1 and correlate as one command, and factor 2 alongside the cancel
(design review R16 to R26). The last change to ``rtl/`` up to release 1.2
is in commit ``b933b0c``.

``make signoff`` took about 50 minutes in r20 on built stages, and the
layout from synthesis to GDS about 30 minutes, on eight threads.
