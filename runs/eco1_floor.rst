Functional ECO of the programmable floor
========================================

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
read-back. The release patch is ``eco/floor_rtl.patch``. Trial 1 ran an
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
   * - release patch
     - 64
     - 67
     - 11,953
     - 367
     - 96
     - 188

The release patch changes ``reg_rdata`` (18 bits: the ID revision and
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
     - release patch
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

Of the 86 repair buffers of the release patch, 48 came from setup repair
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

The sign-off command judged the release patch's layout with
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
     - a bound of 100 on the release patch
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

Not checked
-----------

The rest of the sign-off (timing, electrical, clocks, DRC, LVS, antenna,
bench, gate simulation, the goals that need them) was not run on the ECO's
layout, and neither was ``make eco1-signoff`` as a whole. The release's
bench was not run on the patched RTL. It expects ID revision 1 and
CONFIG's reset value 0x00000040, so it needs the ECO's bench patch first. The ECO's own bench runs are
not named yet, so ``ECO1_TESTS`` is empty. The clock skew with the four
buffer copies was not looked at. The reset check reads the release's file
list, so a source that a patch adds would be missing from its RTL run.
The database edit handles new and changed registers and output ports; a
changed clock pin, a register that changes its kind and a removed register
that still drives logic stop the run, and removed registers were not tried.
