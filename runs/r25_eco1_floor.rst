r25: functional ECO of the programmable floor
=============================================

Release 1.2 makes the 16QAM decision floor programmable (CONFIG[31:16]) as
a functional ECO on the routed database of the release. ``rtl/``, ``tb/``
and the flow scripts stay as they are, so ``make gds`` still builds the
release. The change is a set of patches in ``eco/`` that ``make eco1-src``
applies to a copy of ``rtl/``, ``tb/``, ``design.json`` and the other files
that the patches name, in ``build/flow/eco1/src``. The copy's
``design.json`` points into the copy, and ``ECO1_TESTS`` adds the ECO's own
bench runs (``+test=NAME``).

Flow
----

.. list-table::
   :header-rows: 1

   * - target
     - step
     - output in ``build/flow/eco1``
   * - ``eco1-src``
     - copy and patch the sources
     - ``src/``
   * - ``eco1-synth``
     - synthesis of the copy with the release's script and settings
     - ``synth/hatchetfish_jd.v``
   * - ``eco1-layout``
     - changed registers and their cones (``scripts/eco_cones.py``), proof
       of the patch, the edit of the release's database
       (``flow/eco_functional.tcl``), extraction and timing as in the ECO
       stage
     - ``layout/cones.txt``, ``layout/proof_function/``, ``layout/changes.txt``,
       ``layout/instances.txt``, ``layout/eco1.odb``, DEF, netlist,
       ``timing_before.txt``, ``scenes.txt``
   * - ``eco1-gds``
     - GDS from the ECO's DEF
     - ``layout/hatchetfish_jd.gds``
   * - ``eco1-signoff``
     - the sign-off command on ``signoff/hatchetfish_jd_eco1.toml``, the
       routed checks, the scan flush and the reset check
     - ``checks/``, ``scan_flush/``, ``reset_x/``

``ECO_BASE`` names the release's routed database, by default the one of the
same build, so a clean checkout builds the release first. The synthesized
netlist of the release (``ECO_BASE_SYNTH``) and the DEF, netlist and
parasitics beside ``ECO_BASE`` are read too.

Finding the patch
-----------------

Synthesis draws much of the netlist anew for any change of the RTL. The
change of the ID revision alone (trial 1 below) left 11,927 of the 57,862
register, clock gate, macro and output inputs with logic of another
structure, all but two of them equal in function. The changed registers are
therefore found by function: both netlists are evaluated on the same drawn
values of every register output, input port and SRAM output (six rounds of
4,096 values, with shares of ones of 0.5, 0.5, 0.125, 0.875, 0.03 and
0.97), and an input whose values differ has changed. New registers and
their fan-in cones up to registers, ports and SRAMs are taken from the
ECO's netlist. A gate of the cone is replaced by a gate of the release where
the two are alike in structure, or alike in every drawn value and in the
registers and ports that they read. Buffers of the ECO's netlist are left
out. The clock and reset pins of a new register are taken from registers of
the release whose clock or reset logic is alike.

The drawn values can miss a change, and a gate alike in them can differ, so
the release's synthesized netlist with the patch is proved equal to the
ECO's netlist, register by register, before the database is touched. If
that proof fails, the patch is made again with gates reused by structure
alone and proved again, and the target fails if the second proof fails
too.

Edit of the database
--------------------

``flow/eco_functional.tcl`` reads the release's database with its
extraction and records the timing (``timing_before.txt``). It removes fill,
opens incremental global routing and creates the cone cells and the new
flip-flops, these as scan flip-flops. Each new cell is placed at the mean of
what it connects to, and legalized with every cell of the release locked.
Each leaf pin then joins the copy of its net nearest to it: the net that the
register, gate or port drives, or a buffered copy of it, but never an input
port's own net. An input that the release left unread gets a buffer of its
own at the port. A new flip-flop takes its clock, reset and scan enable
from the nearest like flip-flop whose net has fewer than eight loads. Where
every clock leaf or scan enable branch nearby is full, a copy of the nearest
one's buffer on the same parent net drives the new flip-flops.

Each new flip-flop is stitched into the chain of the nearest flip-flop of
the same clock, between that one and its successor. The changed register
pins and output ports then take their new cones, and the old logic that
drives nothing any more is removed with its diodes.

Repair follows the ECO stage: design repair where a limit is broken, setup
repair where setup misses, and hold repair when anything misses. Cells of
the release are marked untouchable during repair, so repair adds buffers and
sizes new cells only, and no cell of the release changes its size or moves.
Hold is repaired only at ends that miss a margin of the release's own worst
hold slack, rounded down to whole picoseconds (29 ps), because the release
holds many ends under the stage's 50 ps. The layout tool's hold repair
also pads ends that meet the margin unless told not to (its option is in
``tools/``); with the padding, trial 2 got 219 hold buffers across the block
for a patch that missed no hold end. The touched nets are then routed again
as in the ECO stage, antennas are checked, and fill goes back.

Runs
----

All runs started from the routed database of the release (the ECO stage of
the release build, copied into this build), on six threads. Trials 1 and 2 used scratch
patches that are not in the repository: trial 1 changed only the ID
revision to 2, trial 2 also added the CONFIG[31:16] register with its
read-back. The floor patch is ``eco/floor_rtl.patch``. Trial 1 ran an
earlier state of the layout script, without the hold option and the
untouchable cells, which it did not need, since nothing missed.

.. list-table:: cones
   :header-rows: 1

   * - run
     - new registers
     - pins whose function changed
     - inputs built otherwise by synthesis
     - new cells
     - gates of the release reused
     - old cells freed
   * - trial 1
     - 0
     - 2
     - 11,927
     - 10
     - 8
     - 7
   * - trial 2
     - 16
     - 18
     - 15,480
     - 84
     - 22
     - 29
   * - floor patch
     - 64
     - 67
     - 11,953
     - 367
     - 96
     - 188

The floor patch changes ``reg_rdata`` (18 bits: the ID revision and
CONFIG[31:16]), ``compare_floor`` and the 48 bits of ``compare_product`` in
the decision unit, and adds ``u_regs.config_floor``,
``u_regs.u_cfg_send.xfer_data[31:16]``, ``u_link.cfg_floor`` and
``u_core.u_field_ctrl.qam_floor``. Its first patch, with gates reused by
drawn values alone, failed the proof at ``compare_floor``: a gate of the
release had matched a gate of the new comparator in every drawn value. The
filter on the registers and ports that a gate reads was added then, and
the patch with it was proved (``EQUIVALENT (mode strict)``).

.. list-table:: layout changes (``changes.txt``)
   :header-rows: 1

   * - change
     - trial 1
     - floor patch
   * - cells added
     - 10
     - 537
   * - of them cone cells and flip-flops
     - 10
     - 367 and 64
   * - of them buffers of the unread ``reg_wdata[31:16]``
     - 0
     - 16
   * - of them copies of clock leaf buffers
     - 0
     - 4
   * - of them repair buffers
     - 0
     - 86
   * - cells removed
     - 7
     - 190
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 29
     - 875
   * - router violations at the end
     - 0
     - 0
   * - antenna violations after routing
     - 0
     - 0

Of the 86 repair buffers of the floor patch, 48 came from setup repair
and 38 from design repair (fanout, capacitance and slew on the new cones'
nets, which synthesis leaves to layout). The 32 new flip-flops of
``ctrl_clk`` went into chain 7 (145 to 177 flip-flops) and the 32 of
``clk`` into chain 2 (1,981 to 2,013). The layout script took 57 s, and
``make eco1-gds`` 5 min 54 s, of which the cone search took about 90 s.

.. list-table:: timing, worst slack in ns (before: the release; after: the
   extraction of the ECO's DEF)
   :header-rows: 1

   * - scene
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, slow
     - +0.054
     - +0.053
     - +0.139
     - +0.139
   * - func, fast
     - +2.648
     - +2.646
     - +0.030
     - +0.030
   * - shift, slow
     - +1.134
     - +1.103
     - +0.139
     - +0.139
   * - shift, fast
     - +4.909
     - +4.899
     - +0.030
     - +0.030

On its estimates of the new wires the script read -0.713 ns of setup at
``func``, slow, with 47 ends missing, after the patch and before repair,
and +0.041 ns after repair. No end misses setup or hold after extraction,
and there is no slew or fanout violation. The 384 capacitance violations
are the SRAM read data pins, as on the release. Trial 1's timing after
extraction equals the release's in every scene.

The sign-off command judged the floor patch's layout with
``signoff run signoff/hatchetfish_jd_eco1.toml --only
frozen,equiv,placement,routing -j 4``. Before ``[frozen]`` had its
exceptions, it failed exactly on the new flip-flops and the four clock
buffer copies in the clock tree (68 changes) and the removed cells in the
placement (190), which ``make eco1-except`` now prints for the
configuration. With them:

::

    PASS  placement    3 of 3 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 276 s
    PASS  frozen       7 of 7 items passed, 502 s
            note: clock_tree: frozen.except allows 68 changes
            note: placement: frozen.except allows 190 changes
    PASS  routing      6 of 6 items passed, 1464 s
    SIGNOFF PARTIAL hatchetfish_jd_eco1 (not signed off): 4 passed

with the figures ``cells_added`` 537, ``cells_removed`` 190,
``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 1,173 and
``router_violations`` 0. A run of ``--only frozen,goals`` passed the three
goals of the ECO on these figures (``cells_added`` at most 560,
``cells_moved`` and ``cells_resized`` 0); the goals that need the bench or
the layout's figures had none in that run.

The project's own checks passed on the ECO's database and netlist:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco1-routed-checks``
     - ``PASS check_floorplan routed``, ``PASS check_scan``,
       ``PASS check_slices``
   * - scan flush
     - ``scan flush: 8 passed, 0 failed``, 14,072 flip-flops on chains,
       chain 2 of 2,013 and chain 7 of 177
   * - reset check, with the patched RTL
     - ``reset x: 6 passed, 0 failed``

``make eco1-gds`` run again with the final scripts wrote the same DEF and
netlist, byte for byte, as the run that these checks judged.

Checks on bad inputs
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - proof of the patch
     - the release's netlist without the patch, against the ECO's netlist
     - ``NOT-EQUIVALENT``, first difference at ``reg_rdata[19]``; make
       exits 2
   * - proof of the patch
     - the first patch of the release change, with gates reused by drawn
       values alone
     - ``NOT-EQUIVALENT`` at ``compare_floor``
   * - fall-back to reuse by structure
     - the first patch replaced by the release's netlist, by a wrapper of
       the cone script outside the repository
     - the first proof ``NOT-EQUIVALENT`` (after 399 s), the patch made
       again with 611 new cells and 92 gates reused by structure,
       ``EQUIVALENT``, and the layout finished: 737 cells added, 357
       removed, none resized or moved, setup +0.053 ns at ``func``, slow
   * - size of the patch (``eco_cones.py --max-cells``)
     - a bound of 100 on the floor patch
     - ``367 new cells, more than 100``, exit 1
   * - ``eco_design.py``
     - a ``design.json`` that names a missing source
     - ``1 files ... are missing``, exit 1
   * - ``eco_except.py``
     - a line that is not a change, and an empty list
     - exit 1 with the line, and with ``names no cell``
   * - ``eco_functional.tcl``
     - a cone whose leaf names a port that does not exist
     - ``leaf port reg_writes is not in the database``, exit 1

Sign-off from a clean checkout
------------------------------

In the clean checkout of r22 and r24, moved on to commit ``ae58165``, ``make
eco1-signoff`` patched the sources (``eco/floor_rtl.patch`` and
``eco/floor_tb.patch``, bench run ``floors`` added), synthesized the copy,
made the ECO on the release database built there and ran the sign-off
command on ``signoff/hatchetfish_jd_eco1.toml`` with four jobs. The ECO came
out as in the runs above: 537 cells added, 190 removed, none resized or
moved. A first attempt of the command was ended by the kernel for lack of
memory while the release run shared the machine; its own checks had
passed. The second gave::

    PASS  frozen       7 of 7 items passed, 1077 s
    PASS  drc          3 of 3 items passed, 3946 s
    PASS  mutants      2 of 2 items passed, 4391 s
    PASS  rtl          7 of 7 items passed, 4393 s
            note: not a full proof: 1402 of 44014 compare points rest on 20000 random cycles
    PASS  goals        12 of 12 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hatchetfish_jd_eco1: run once with --record, and commit it
    SIGNOFF FAIL hatchetfish_jd_eco1 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

Every check but ``record`` passed: the ECO's configuration had never been
recorded.Run r26 repeated the target with ``--record`` in the same
checkout and twelve jobs, on the same layout (no stage rebuilt)::

    PASS  lvs          11 of 11 items passed, 2732 s
    PASS  drc          3 of 3 items passed, 2898 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hatchetfish_jd_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its figures equal r25's, and its routed checks, scan flush (8 of 8 chains)
and reset check (6 of 6 runs) passed. The ECO's rows of
``runs/signoff.csv`` come from it.

.. list-table:: the release (r24) and the ECO (r25)
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO
   * - setup slack, worst (ns)
     - +0.055
     - +0.054
   * - hold slack, worst (ns)
     - +0.030
     - +0.030
   * - power on the workload (mW)
     - 105.99
     - 106.38
   * - static drop, worst rail (mV)
     - 0.733
     - 0.733
   * - synthesized cells
     - 110,069
     - 110,605
   * - placed cells
     - 125,114
     - 125,461
   * - cell area (um2)
     - 1,916,172
     - 1,922,912
   * - wire length (um)
     - 8,156,098
     - 8,212,292
   * - registers
     - 14,008
     - 14,072
   * - clock skew, port skew (ns)
     - 0.129, 0.061
     - 0.127, 0.058
   * - field cycles, ``wl_1_15``
     - 23,531
     - 23,531
   * - DRC (main decks), LVS
     - clean, 11 of 11
     - clean, 11 of 11
   * - mutants, control mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches (%)
     - 99.1, 98.4
     - 99.1, 98.4

The goals of the ECO's configuration held: cells moved 0, cells resized 0,
cells added 537 against a bound of 560, and the worst field's cycles
unchanged. The sign-off counted 1,173 nets routed again. The bench ran 12
runs on the patched RTL and both netlists, the 11 of the release and
``floors``. No floor logic was in the mutant draw, so the floor's own
faults rest on the hand-made bad designs of the record "Checks on bad
inputs". The routed checks, the scan flush (8 of 8 chains) and the reset
check (6 of 6 runs) passed on the ECO's database and netlist.

``make eco1-equivalence``, the flow's own proof of the ECO's routed netlist
against the patched RTL, ran once on the layout of the runs above and ended
undecided at its budget of 1,200 s, with 786 registers unpaired and 1,137
compare points undecided. It is not part of ``make eco1-signoff``; the
sign-off's ``equiv`` and ``rtl`` checks and the proof of the patch above
cover the ECO's netlist instead.

Not checked
-----------

The clock tree was judged by the sign-off's ``clocks`` check, but the
four copied leaf buffers were not looked at beyond it. All 32 new ``clk``
flip-flops went into chain 2 (2,013 against 1,980 or 1,981), and the chains
were not balanced again. The reset check reads the release's file list, so
a source that a patch adds would be missing from its RTL run. The database
edit handles new and changed registers and output ports; a changed clock
pin, a register that changes its kind and a removed register that still
drives logic stop the run, and removed registers were not tried. The
``[frozen]`` exceptions and the bound on cells added fit this patch only.

Views
-----

``make handoff`` with the ECO's layout as ``HANDOFF_SOURCE`` and the
sign-off run above as ``SIGNOFF_RUN`` built the views into
``build/handoff_eco1``. Its ``make check-views`` read them against the
release's configuration, because the checkout's Makefile did not yet pass
``CHECK_VIEWS_ARGS``, and failed 6 of 52 items: the Liberty models give
``reg_wdata[31:16]`` arcs that the release lists as unread. Run again with
the ECO's configuration and the patched RTL, as ``make eco1-handoff`` now
does, it passed all 52 items. The LEF abstract differs from release 1.1's
only in ``ANTENNA`` lines (115 lines). ``ctrl_clk`` arrives at 0.381 ns
(release 0.364) at the slow corner with a port skew of 0.044 ns, and
``clk`` at 2.839 ns (release 2.837).
