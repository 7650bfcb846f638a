Checks on bad inputs
====================

Each check of ``make checks``, and each stop that the flow makes by itself,
was run once on a database or constraint file spoiled on purpose and seen to
fail. The spoiled inputs were made from the placed and floorplan databases of
r03, and for the rows marked r07 from those of r07, by
scratch scripts in the build folder, which are not kept. Every check passed on
the unspoiled databases of the same runs.

Floorplan check
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - spoiled input
     - output
   * - ``u_factor0`` turned to R0, moved 40 um north and unfixed
     - ``FAILED u_factor0.u_macro orientation R0 on the south row, needs MX``;
       ``stands 51.34 um from the south core edge``; ``placement status
       PLACED``; ``cells in SRAM halos or channels: 656``
   * - ``chip_data[0]`` moved to the west edge
     - ``FAILED pins off their side: 1 of 224``, with ``chip_data[0] lies off
       the north edge`` in the report
   * - a clock gate cell moved 5 um into the halo of ``u_data0``
     - ``FAILED cells in SRAM halos or channels: 1``
   * - top routing layer set to TopMetal2
     - ``FAILED routing layers Metal2 to TopMetal2, top TopMetal1``
   * - every fifth cell removed from the floorplan (while the outline
       followed the netlist, before it was fixed)
     - ``FAILED utilization counting SRAM halos 45.58% ... target 53 +- 0.5``
   * - (r07) ``u_data0`` moved 300.003 um east onto ``u_data1``,
       ``u_residual`` moved 50 um east past the core
     - ``FAILED u_data0.u_macro on the manufacturing grid``; ``FAILED
       u_data0.u_macro overlaps u_data1.u_macro``; ``FAILED
       u_residual.u_macro inside the core``
   * - (r07) die 100 um taller, ``u_symbol`` removed, a VDD strap on
       TopMetal2 and a VDD pin on Metal5
     - ``FAILED seven SRAMs found (6)``; ``FAILED die ... aspect 3.650``;
       ``FAILED supply shapes above TopMetal1: 1``; ``FAILED pins off their
       side: 85 of 224``, with ``supply pin VDD on Metal5`` in the report
   * - (r07) every pin of VSS removed
     - ``FAILED supply pin shapes of VSS on TopMetal1: 0``

Each of these ended with ``FAIL check_floorplan`` and exit status 1.

Once the outline was fixed and the symbol port moved west of the symbol SRAM,
the floorplan check was run on the tree stage's database of r15 (the outline
and pins of before), unchanged. It gave ``FAILED die 4158.24 x 1039.50 um,
fixed at 4339.20 x 1084.86``, ``FAILED die area 4322490 um2, 4,700,000 to
4,710,000`` and ``FAILED symbol port pins away from the symbol SRAM's west
side: 42 of 42``, then ``FAIL check_floorplan placed: 3 failed`` and exit
status 1. The aspect of that outline was 4.000, so the aspect item was not
seen to fail there; it failed on the r07 input above (3.650).

The checks that only the routed design gets (``STAGE=routed``) were run on
the routed database and DEF of r14, spoiled by a scratch script: one
``sg13g2_decap_4`` added to the database, and the first ``ROUTED Metal2`` of
the DEF turned into ``ROUTED TopMetal2``. The output was ``FAILED signal
wiring on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2, outside
Metal1 to TopMetal1: 1`` and ``FAILED fill cells 170613, decap cells 1``,
then ``FAIL check_floorplan routed: 2 failed`` and exit status 1.

Scan check
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - spoiled input
     - output
   * - scan input of one register file flip-flop disconnected
     - ``FAILED chain 1 runs from scan_in to scan_out through 1594
       flip-flops``; ``FAILED flip-flops on no chain: 379``
   * - a control flip-flop (``u_regs.reg_rdata[5]``) moved to the end of
       chain 0
     - ``FAILED chain 0 stays in one clock domain: clk ctrl_clk``
   * - the first stage of the core reset synchronizer moved to the end of
       chain 0
     - ``FAILED chain 0 ends on u_core_reset.stage1$_DFF_PN0_, not on a first
       synchronizer stage``
   * - (r07) scan enable of one flip-flop taken from a neighbour's output
     - ``FAILED scan enables not driven by scan_en: 1``
   * - (r07) one register file flip-flop replaced by a plain flip-flop
     - ``FAILED flip-flops without a scan input: 1``
   * - (r07) a scan input tied to the net of another flip-flop's scan input
     - ``FAILED chain 1 branches after 431 flip-flops``

Slice check
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - spoiled input
     - output
   * - ``rf[7][4]`` of lane 2 moved 10 um west
     - ``FAIL check_slices: 1 registers out of their column or bit order``,
       with the register marked ``no`` under ``in_column``
   * - ``acc_i[4]`` and ``acc_i[5]`` of lane 1 swapped
     - ``FAIL check_slices: 2 registers out of their column or bit order``

Stops in the flow
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - spoiled input
     - output
   * - a constraint naming a port that does not exist
     - ``get_ports nosuchport matches nothing`` from ``flow/setup.tcl``
   * - ``func.sdc`` without the output delays of the symbol stream
     - ``place: 41 untimed endpoints or constraint faults, such as
       {sym_data[0]} ...`` from ``flow/timed.tcl``
   * - the Metal4 to Metal5 vias over ``u_data0`` removed
     - ``PSM-0039 Unconnected instance u_data0.u_macro/VDD!`` and
       ``PSM-0069 Check connectivity failed on VDD``
   * - (r07) ``rf[3][4]`` of lane 0 fixed on top of ``rf[3][3]`` in the
       floorplan
     - ``[ERROR DPL-0033] detailed placement checks failed during check
       placement`` at the end of ``flow/place.tcl``

Every item of the three checks, and each stop of the flow, failed at least
once above.

Testbench, model and reports
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - spoiled input
     - output
   * - ``wl_8_8/meta.hex`` with the field cycles at 4 lanes set one higher
       (24001), ``+test=workload``
     - ``BENCH FAIL workload: field 1 (wl_8_8): LAST_FIELD counts 24000
       cycles, the schedule gives 24001 at 4 lanes``
   * - the model's SOLVE table entry for 4 lanes and ``K' = 15`` set one
       higher
     - ``test_cycle_estimate`` fails with ``assert 27868 == 27867``
   * - ``scripts/unit_cells.py`` given a top that is not in the netlist
     - ``unit_cells: top jd_nothing is not in the netlist``, exit 1
   * - the model's decision called with a threshold of 0 in
       ``test_noise_qpsk_not_detected``
     - ``AssertionError`` (every noise-only QPSK code detected)

Scan flush
----------

``make scan-flush`` (``scripts/scan_flush.py``) was run on the placed netlist
of r12 and passed all eight chains (``scan flush: 8 passed, 0 failed``). With
``--break-chain 3`` it cuts one flip-flop out of chain 3 in a copy of the
netlist and keeps the expected lengths of the uncut one, so the simulation
itself has to find the fault.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - spoiled input
     - output
   * - chain 3 cut at position 932 (``--break-chain 3``)
     - ``chain 3 cycle 1866: scan_out is 1, expected 0``; ``chain 3: length
       1865 (clk), compared 513, mismatches 259, failed``; ``scan flush: 7
       passed, 1 failed``, exit status 1

Reset check
-----------

``make reset-x`` (``scripts/reset_x.py``) was run on the RTL and on the
placed netlist of r12 and passed all six runs (``reset x: 6 passed, 0
failed``). With ``--cut-reset`` it ties the reset pin high on the named
registers in a copy of the netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - spoiled input
     - output
   * - reset pin of ``u_regs.done_irq`` tied high (``--cut-reset
       'u_regs\.done_irq'``)
     - ``done_irq is x at 0.600 ns during the control reset, must be 0``;
       ``reset x: 0 passed, 3 failed``, exit status 1

Equivalence of the routed netlist
---------------------------------

``make equivalence-routed`` passed on the routed netlist of the ECO stage of
r19, the layout that r20 and r21 signed off, with 1,810 of 1,810 compare
points proved. Spoiled copies of that netlist, made by ``sed`` in the build
folder, were run through the same target with ``BUILD`` pointing at them,
each beside a copy of the synthesis folder of r19. The checker's own lines
for these runs are kept among the tools' log excerpts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - spoiled input
     - output
   * - the ``sg13g2_nand2_1`` instance ``_139902_`` (driving ``_043854_``)
       changed to ``sg13g2_nor2_1``
     - after 982 s the checker found a difference at
       ``u_factor0.u_macro.A_DIN[35]`` in cycle 1103 and exited with status
       1; the report check gave ``FAILED checker exit status 1``, ``FAILED
       1 differences`` and ``proved 0``
   * - the unchanged netlist with the proof budget cut to 15 s
       (``EQUIV_BUDGET=15``)
     - the checker ran out of time without an answer (exit status 2); the
       report check gave ``FAILED checker exit status 2`` and ``FAILED no
       compare points``

Each ended with ``FAIL equivalence build/.../equivalence_routed``, exit
status 1 from the report check and 2 from make.

The report check (``tools/equiv_report.py``) was then run by hand on copies
of the passing run's folder whose report was spoiled by a scratch script,
which is not kept, with the exit status kept at 0. The last row is a real
report, from a job that lacked the list of cells to drop.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - spoiled report
     - output
   * - 1,809 of 1,810 compare points compared
     - ``FAILED 1809 of 1810 compare points compared``
   * - one open point in the netlist
     - a ``FAILED`` line counting one open point of the netlist
   * - one RTL point skipped on a combinational loop
     - a ``FAILED`` line counting one skipped point of the RTL
   * - the solver's result unknown
     - a ``FAILED`` line giving the solver's result
   * - one dropped instance, where the netlist holds two antenna diodes
     - ``FAILED instances dropped [0, 1], the netlist holds 2 of the ignored
       cells``
   * - six SRAMs compared at their pins, where the netlist holds seven
     - ``FAILED unexpected assumption`` and ``FAILED assumption missing``,
       naming the count of SRAMs
   * - no report
     - a ``FAILED`` line saying that the report is missing
   * - a job without the list of cells to drop, where the checker passed
       with exit status 0 after letting the two diodes off by itself
     - ``FAILED cells let off by the checker's own choice: 2`` and ``FAILED
       unexpected assumption``, naming the diodes let off

Each ended with ``FAIL equivalence`` and exit status 1. A job whose list of
cells to drop named a cell with an output (``sg13g2_dlygate4sd3_1``) was
refused by the checker itself, with exit status 3 and the undriven net
``net39506`` named. The placed netlist of r19 passed the same report check
in ``make equivalence`` (1,810 of 1,810 proved). No spoiled placed netlist
was run.

Views check
-----------

``make check-views`` (``scripts/check_views.py``) was run on the views that
``make handoff`` built from the routed DEF and GDS of r15 and the netlists
and parasitics of its sign-off run. It passed every item but the outline,
because r15 was laid out on the earlier outline: ``FAILED outline 4158.24 x
1039.50 um, the floorplan fixes 4339.20 x 1084.86``, ``FAIL check_views: 51
passed, 1 failed``, exit status 1. Copies of those views were then spoiled
by scratch scripts in the build folder, which are not kept, and each copy
failed with the outline item and the lines below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - spoiled input
     - output
   * - LEF with ``sym_valid`` moved from the south edge to the west edge
     - ``FAILED signal pins on their floorplan edge and layer: 1 faults``,
       with ``sym_valid on the west edge, not south``
   * - LEF with ``reg_wdata[31]`` removed, the first ``VDD`` strap on Metal5
       and an obstruction on TopMetal2
     - ``FAILED LEF signal pins are the RTL ports: 223 pins, 224 ports,
       missing ['reg_wdata[31]']``; ``FAILED VDD a power pin with 82
       shapes, all on TopMetal1, also on ['Metal5']``; ``FAILED nothing on
       TopMetal2``; and for each of the six Liberty models ``Liberty pins
       are the LEF pins (224), extra ['reg_wdata[31]']``
   * - ``func`` slow model without the setup arc of ``chip_valid``
     - ``FAILED hatchetfish_jd_func_slow_1p08V_125C.lib: port arcs, 1
       faults``, with ``chip_valid lacks a setup or a hold arc
       (['hold_rising'])``; ``FAILED func slow_1p08V_125C: port timing
       within the budgets, 1 faults``
   * - ``func`` typical model with one arc of ``chip_ready`` related to
       ``ctrl_clk``
     - ``chip_ready has arcs from ['clk', 'ctrl_clk'], the interface gives
       clk`` under ``FAILED ... port arcs, 1 faults``
   * - ``func`` fast model replaced by the slow one
     - ``FAILED hatchetfish_jd_func_fast_1p32V_m40C.lib: library at 1.08 V
       and 125.0 C, the corner fast_1p32V_m40C``; ``FAILED func
       fast_1p32V_m40C: port timing within the budgets, 85 faults``, such as
       ``chip_data[0] misses its budget, setup margin 3.862 ns, hold margin
       -0.547 ns``; ``FAILED func: every clock-to-output grows from fast to
       slow, 85 do not``
   * - ``shift`` typical model cut off halfway
     - ``FAILED cannot read the views: ... hatchetfish_jd_shift_typ_1p20V_25C.lib:
       cannot read the library (')' is not in list)``

Each ended with ``FAIL check_views`` and exit status 1. An arc on an unread
or static input, a clock pin without clock tree arcs and a garbled line in a
clock report were not tried.

With ``SIGNOFF_RUN``, ``make handoff`` first checks that the sign-off run
read the DEF of ``HANDOFF_SOURCE``, by its checksum among the run's inputs.
Given a copy of the r15 sign-off report with that checksum changed, it
stopped with ``handoff: the sign-off run did not read
build/r15/flow/route/hatchetfish_jd.def`` and exit status 1.

Testbench of the floor patch (release 1.2)
------------------------------------------

Each bad design is the RTL with ``eco/floor_rtl.patch`` applied and one more
change, run in Verilator with ``+test=floors`` and ``+test=registers`` and the
bench of ``eco/floor_tb.patch``; the spoiled case files were given to the same
bench. The patched design passes both runs. Every input below failed, with
the message shown (``+test=floors`` unless the line names another run).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - spoiled input
     - message
   * - ID revision left at 1
     - ``BENCH FAIL floors: ID reads 4a440104``. In the sign-off bench, all 12 runs fail with it.
   * - floor still fixed at 168 in the decision unit (register, read-back and transfer as patched)
     - ``field 0 (floor_169) symbol 22: got 02ffd5ff5f, expected 04fe3b019e``. In the sign-off bench, only ``run/test=floors`` fails and the 11 release runs pass.
   * - CONFIG reads ``{16'd0, THR}``
     - ``CONFIG read-back, register 04 reads 00000040, expected 00a90040``. registers: ``after power-on reset ... expected 00a80040``
   * - CONFIG read-back of FLOOR[15:8] stuck at 0
     - registers: ``CONFIG all bits, register 04 reads 00ffffff, expected ffffffff``
   * - FLOOR write bit 17 taken as bit 17 AND bit 16
     - registers: ``CONFIG alternate bits, register 04 reads 5a58a5a5, expected 5a5aa5a5``. floors: ``CONFIG read-back ... reads 00480040, expected 004a0040``
   * - FLOOR reset value 0
     - ``CONFIG after a control reset, register 04 reads 00000040, expected 00a80040``
   * - FLOOR register without control reset
     - same message as above (registers passes)
   * - FLOOR register set to 168 while ``rst_n`` is low
     - ``CONFIG during a core reset, register 04 reads 00a8002c, expected 01b1002c``
   * - first write after a control reset lost (CONFIG leaves reset one cycle after the port)
     - ``CONFIG written in the first cycle after a control reset, register 04 reads 00a80040, expected 00000000``
   * - FLOOR applied to QPSK codes too
     - ``field 2 (floor_65535) symbol 0: got 4001de0543, expected 44fe3b019e``
   * - 16QAM always tested against FLOOR (no max with THR)
     - ``field 14 (thr_433) symbol 22: got 0101330110, expected 1101280111``
   * - core FLOOR bit 4 stuck at 0
     - ``field 7 (floor_112) symbol 66: ...``
   * - core FLOOR bit 10 stuck at 1
     - ``field 1 (floor_0) symbol 22: ...``
   * - FLOOR not sampled at field start (decision sees the live copy)
     - ``field 18 (floor_169) symbol 22: got 010012fffd, expected 04fe3b019e`` (write-during-field pair)
   * - FLOOR taken from the register through a two-flop synchronizer, not from the transfer
     - ``field 24 (thr_433) symbol 22: ...`` (field started during a control reset)
   * - FLOOR one transfer behind THR in the core
     - ``field 30 (thr_0) symbol 22: got 020056002c, expected 0101330110 or, at the other CONFIG, 1101280111`` (tear sweep)
   * - core copy not invalidated by ``rst_n``
     - ``field 22 (thr_64) started after a core reset with no configuration transfer``
   * - sender data from a shadow that the control reset does not reset
     - ``field 22 (thr_64) symbol 44: got 020056002c, expected 120057002d`` (the reset value did not reach the core)
   * - sender hold-off removed
     - ``field 27 (thr_433) symbol 22: ...`` (the field released at once after a control reset ran at the reset value)
   * - second field buffer never filled while the first is claimed
     - ``field 16 (thr_8141) ended before the write during it could reach the core``
   * - CONFIG reaches the sender only 64 control cycles after the last write
     - ``plan error: the fields never started before the transfer of the word just written, or never after``
   * - field start delayed 48 cycles
     - ``field 27 (thr_433) symbol 22: ...``
   * - bench plan with B = (THR 0, FLOOR 433)
     - ``plan error: no thr case detects 101``
   * - ``floor_0/floor.hex`` removed
     - ``case floor_0: cannot open tests/cases/floor_0/floor.hex``
   * - ``floor_74/floor.hex`` = 00010000
     - ``case floor_74: FLOOR 65536 out of range``
   * - ``floor_112/meta.hex`` THR = 00010040
     - ``case floor_112: THR 65600 out of range``
   * - ``thr_64/meta.hex`` detected mask 1
     - ``plan error: field 12 (thr_64) detects 0001, the thr field at CONFIG 01b00040 detects 0003``
   * - ``floor_167/meta.hex`` detected mask 0x11
     - ``plan error: field 18 (floor_169) and field 19 (floor_167) detect the same codes``
   * - one chip of ``thr_0/chips.hex`` changed
     - ``plan error: the alternative of field 29 (thr_433) is another field``
   * - ``thr_0/symbols.hex`` replaced by ``thr_433``'s
     - ``plan error: field 29 (thr_433) sends the same symbols at both words``

The check that the last chip beat is not accepted while ``ctrl_rst_n`` is
asserted was not seen failing: its bad design stopped one step earlier, at a
watchdog. No floor logic was in the sign-off's random mutant draw, so the
hand-made designs above stand in for floor mutants.

Extra DRC rules outside the sign-off command
--------------------------------------------

``scripts/drc_extra.py`` (``make drc-extra-standin``) was given a GDS whose
top cell ``hatchetfish_jd`` holds one NWell square of 0.3 um, below the
deck's minimum width. It ran the kit's extra-rules deck in 7 s and stopped
with ``FAIL drc_extra: 2 markers: NW.a (2)`` and exit status 1. A path to a
missing GDS stopped it with ``FAIL drc_extra: no GDS at ...``.

Clock gating checks of release 2.0
----------------------------------

Each check below was seen to fail on the bad input named, and to pass on the
design of commit ``34fa62c`` or its successors.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check and bad input
     - output
   * - gate placement check of ``flow/clock_gates.tcl``, without its margin
       of 20 um, on the placement of the gated design
     - ``clock gates: 76 gates left their lane's columns in legalization``
   * - ``scripts/clock_summary.py`` with the ungated kind removed from its
       table, and on an empty report
     - ``clock_summary: branch ungated fits no kind``;
       ``clock_summary: no branch in the report``, exit status 1 each
   * - solver unit bench, each of its 11 clock gates held open
       (``tests/unit/solver/gate_mutants.py``)
     - 11 of 11 caught, the three multiplier stage gates by the hold check
       (``ERROR lane``), the others by wrong results
   * - periphery unit bench, the SRAM request and read data gates held open
       (``tests/unit/periphery/mutants.py``, mutants 28 to 31)
     - caught by the wrapper bench's idle checks, which spoil the macro
       output between reads
   * - core unit bench, the ``excluded_second`` gate held open
     - 12 of 60 runs fail with ``excluded_second changed outside the take
       and factor 2's end``
   * - ``tests/gates/run.py`` with ``u_config_gate`` listed as power only
     - ``CHANGED A RESULT +test=registers (fail)``, exit status 1
   * - ``tests/gates/run.py`` on RTL whose ``u_lanes_gate`` enable spans two
       lines
     - ``ERROR jd_core.sv:213: the enable of u_lanes_gate does not close on
       its line``
   * - review benches of ``tests/review/run.sh``: a gate whose test pin is
       tied low, one on ``scan_en``, one held open; an SRAM wrapper with
       ``en_q`` and ``read_q`` gated; a lane enable one cycle late
     - each fails as it must (``tb_test_mode_gates``, ``tb_sram_request_gate
       +variant=1`` with 497 read errors, ``tb_lane_gate_cascade +delay=1``
       with 35 mismatches)

Capture through the clock gates
-------------------------------

``make gate-capture`` (``scripts/gate_capture.py``) loads 32 random states
through the eight chains of a routed netlist and gives each one capture edge
with ``scan_en`` at 0 and ``test_mode`` at 1. Every register behind a clock
gate must then keep its value if a gate on its clock path has its enable
low, and load its D if every one is high. The check passed on a copy of
release 2.0's routed netlist whose 234 gates take their test pin from
``scan_en``, made by a scratch script in the build folder, which is not
kept: ``gates with enable low that held: 234 of 234 (6684 gate-states)``,
``gates with enable high that loaded: 82 of 234 (611 gate-states)`` and
``violations: gates 0, gate-states 0`` in 55 s. The other 152 gates, most
of them the write gates of the lane and pivot entries, were never seen open
with registers of their own, so their loading went unchecked.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bad input
     - output
   * - release 2.0's routed netlist, whose gates take their test pin from
       ``test_mode``
     - ``violation \u_core.u_lanes_gate.u_cell: 17 of 32 states, state 0:
       GATE 0, SCE 1, closed, 3401 of 6824 registers changed``, and such a
       line for each of the 234 gates; ``gates with enable low that held: 0
       of 234 (0 gate-states)``; ``violations: gates 234, gate-states
       6795``; 59 s
   * - the passing copy above, with the scan enable of the 974 flip-flops
       behind ``u_core.u_cancel_gate`` tied high
     - ``violation \u_core.u_cancel_gate.u_cell: 27 of 32 states, state 0:
       GATE 1, SCE 0, open, 478 of 974 registers did not load D``;
       ``violations: gates 1, gate-states 27``; 48 s

Each ended with ``gate capture: failed``, exit status 1 from the script and
2 from make.

The ECO's own routed netlist passed the same check in r33.

Solved states
~~~~~~~~~~~~~

The capture test now loads states solved on the netlist's own logic after
its 32 random ones (``scripts/capture_states.py``). The cell functions are
read from the kit's typical Liberty, and Z3 finds register values that set
high the enable of a gate and those of the gates above it, with the
capture's inputs as the testbench holds them. Up to eight registers of the
gate whose D the netlist computes from the scan state are added, and one of
them must have D unlike Q. Gates whose conditions agree share a state, and
the registers outside their cones take random values. Every gate is still
judged on what the simulation samples. A gate that clocks only other gates
(``u_core.u_lanes_gate``) loads when one of its children loads. The run
fails unless each gate is seen holding with its enable low and loading with
its enable high, and names each gate short of either with its reason, such
as an enable that no scan state sets high. A gate solved open that the
simulation finds closed fails the run too. A flip-flop outside the chains
fails it unless it is a spare cell, named ``spare_*`` with its inputs tied
and its outputs driving only other spares.

On release 2.1's routed netlist the run passed with 38 solved states
opening 233 gates, found in 12 s: ``gates with enable low that held: 234 of
234 (14440 gate-states)``, ``gates with enable high that loaded: 234 of 234
(1673 gate-states)`` and ``violations: gates 0, gate-states 0``, in 77 s
with 49 s in the simulator. 146 gates were seen loading in solved states
only. No gate is left that no scan state opens. A copy with seven spare
cells added (three ``sg13g2_dfrbp_1`` with the clock tied low, a scan
flip-flop, a clock gate, a NAND gate and a tie cell) passed with the same
counts in 70 s.

The read-data gates of the seven memories load the macros' outputs, which
the solver does not see, so only their enables are solved. They were seen
loading because the memories return known data after the reads that the
random request registers make while the chains shift. The spoiled netlists
below were made by a scratch script in the build folder, which is not kept.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bad input
     - output
   * - release 2.0's routed netlist, whose gates take their test pin from
       ``test_mode``
     - ``violation \u_core.u_builder.u_tap_gate.u_cell: 56 of 70 states,
       state 0: GATE 0, SCE 1, closed, 192 of 384 registers changed``, and
       such a line for each of the 234 gates; ``gates with enable low that
       held: 0 of 234 (0 gate-states)``; ``violations: gates 234,
       gate-states 14585``; 109 s
   * - release 2.1's routed netlist with the GATE pin of lane 0's entry 10
       write gate tied to 0, on which the test with random states alone
       passed (82 of 234 gates seen loading)
     - ``missed \u_core.u_solver.g_lane[0].u_lane.g_entry[10].u_gate.u_cell:
       no scan state sets its enable high with those of the gates above
       it``; ``gates with enable high that loaded: 233 of 234``; 69 s
   * - the copy with spare cells, and a ``sg13g2_dfrbp_1`` named
       ``extra_dff_0`` on ``clk``
     - ``sg13g2_dfrbp_1 extra_dff_0 is on no chain, in no gate tree and not
       a spare``; 10 s, before the simulation
   * - the copy with spare cells, with the Q of a spare flip-flop driving an
       inverter outside the spares
     - ``spare spare_dff_2 drives spare_q2 from pin Q``; 9 s

Each ended with ``gate capture: failed`` and exit status 2 from make.

Checks of release 2.1's ECO
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check and bad input
     - output
   * - ``make eco2-scan-en`` (``scripts/scan_en_report.tcl``) on release
       2.0's routed database, whose gates take their test pin from
       ``test_mode``
     - ``clock gate test pins reached from scan_en: 0 of 234`` and ``FAIL
       scan_en report``, exit status 1
   * - ``scripts/gds_compare.py`` on release 2.0's GDS against the ECO's
       GDS of r31
     - ``FAIL gds compare: ... differ in cells, layers and shapes``, exit
       status 1
   * - the ECO's router step (``flow/eco_route.tcl``) on a first rewired DEF
       that trimmed ``net8429`` down to Metal3 and ``net30151`` at the moved
       pin
     - two violations in its ``drc.rpt``, a Metal3 minimum area on
       ``net8429`` and a Metal1 spacing between ``net30151`` and
       ``scan_en_branch_0_76`` (run record r31). The recipe's test of that
       file, run alone on a one-line report, printed ``eco2: the router left
       violations`` and stopped make
   * - ``make eco2-equivalence`` guided by the stages of the patched RTL's
       own synthesis (r33)
     - ``Verdict: INCONCLUSIVE (exit 2): budget-exhausted 1120 compare
       points are not decided``, and ``FAIL equivalence``
   * - ``make review-rtl`` and ``make review``: the review benches expect
       the test pins on ``test_mode`` or on ``scan_en``, so each fails on
       the other tree (design review R31, R33 to R35)
     - on release 2.0's sources ``gate_capture +style=1`` fails (642 entries
       changed without a write, fault seen in no pattern) and the top-level
       testbench with fields in test mode stops at its watchdog; on the
       patched copy ``gate_capture +style=1 +settle=100 +lag=101`` fails

Checks of release 3.0
---------------------

The spoiled inputs below were made in the build folder by scratch scripts
that are not kept: a copy of the routed netlist of r36 with one line
changed, and copies of the placed and routed databases of r36 in which
``spare_0_dff_0`` had its clock pin taken off its tie net (its and the
net's ``dont_touch`` cleared first). Each check passed on the unspoiled
input of r36.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check and bad input
     - output
   * - ``make scan-flush`` on the routed netlist with the D pin of
       ``spare_0_dff_0`` on ``scan_en`` instead of its tie net
     - ``of which 106 spares and 1 others that reach no scan input``,
       ``reaches no scan input: spare_0_dff_0``, ``scan flush: 1
       flip-flops reach no scan input, so the run fails``; exit status 2
       from make. On r36's netlist: 107 spares named one by one, ``scan
       flush: 8 passed, 0 failed``
   * - the placement stage's timed check (``flow/timed.tcl``) on the placed
       database with the spare's clock left open
     - ``timed: 106 spare flip-flops unclocked, as tied`` and ``place: 1
       untimed endpoints or constraint faults, such as
       spare_0_dff_0/CLK``
   * - ``scripts/check_scan.tcl`` on the routed database with the spare's
       clock left open
     - ``FAILED spare_0_dff_0 has clocks none``, ``FAILED flip-flops without
       a scan input: 1``, ``FAILED flip-flops on no chain: 1``, ``FAIL
       check_scan: 3 failed``
   * - ``scripts/scan_en_report.tcl`` (``make scan-en-report``) on release
       2.0's routed database and parasitics, whose gates take their test
       pin from ``test_mode``
     - ``FAIL scan_en report: 0 of 234 test pins reached from scan_en``,
       exit status 1
   * - ``scripts/check_views.py`` on r39's views with a copy of the
       interface document whose ``scan_en`` row names ``clk`` alone
     - ``scan_en has arcs from ['clk', 'ctrl_clk'], the interface gives
       clk`` in each ``shift`` corner, exit status 1; with the document as
       it is, 52 of 52 items pass
