Design review
=============

The plan was reviewed against the requirements before design work started,
and again later by working further cases through it. Each finding below
holds for the plan as first written. The table gives the failing case, its
severity, the fix that the specification now carries, and the test or run
that shows it. A run named as ``bench <test>`` is a run of the top-level
testbench with ``+test=<test>``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - 1 code detected and 15 remaining at 4 lanes: a 9-cycle substitution
       loop with a reciprocal multiply gives 24,808 cycles against the bound
       of 24,000
     - serious
     - ``L`` has a unit diagonal and ``D^-1`` is applied on write-back, so no
       reciprocal lies in the loop
     - ``bench workload`` prints ``field_cycles``, held to the bound by the
       sign-off goal
   * - R2
     - field A's descriptors arrive after field B's chips have started and
       are written into B's buffer
     - moderate
     - each input port keeps its own write pointer to the oldest claimed
       buffer still missing its kind of data
     - ``bench desc_order``
   * - R3
     - a flop drives an SRAM data input through one delay cell: +7 ps of hold
       at the fast corner, -33 ps at the slow corner
     - moderate
     - hold is repaired and signed off at both the slow and the fast corner
       with 50 ps
     - hold repair with both corners and both modes loaded; sign-off hold
       slack in run r20 of +0.030 ns at the fast corner and +0.139 ns at the
       slow corner
   * - R4
     - a reset of the sending domain clears a handshake's data register
       inside the receiver's setup window, so the receiver takes a mix of bits
     - moderate
     - handshake data registers take no reset; after a one-sided reset the
       sender starts a new transfer
     - ``bench core_reset``, ``bench ctrl_reset``
   * - R5
     - ``rst_n`` pulses after beat 100 of 184 and every later field is offset
       by 100 beats
     - moderate
     - after a core reset the next beat and descriptor word start a new
       field; the estimator restarts at a field boundary
     - ``bench core_reset``
   * - R6
     - 16 codes with a threshold above or below every SNR: no symbol leaves
       the block
     - minor
     - when the second pass is skipped, all first pass symbols are sent
       after decide
     - ``bench workload`` fields ``wl_none`` and ``wl_all``
   * - R7
     - cancel with two or more detected codes: the single-port residual
       memory allows one chip update a cycle, not two
     - minor
     - the unit is specified at one chip update a cycle
     - cycle count of ``wl_15_1`` in ``bench workload``
   * - R8
     - matched filter lanes take whole codes, so ``ceil(K/LANES)`` rounds of
       682 cycles; three lanes leave 4% against the bound
     - note
     - the budget uses rounds; ``LANES`` is set by cell count and bound
       together
     - trial synthesis cell count and ``bench workload``
   * - R9
     - one code, two equal taps at delays 0 and 15: reusing ``L10``
       (computed with ``D0``) beside ``D1`` returns 0.47 instead of 1 for
       alternating symbols without noise
     - serious
     - every coupling block is computed from the ``L`` and ``D`` of the row
       above it (``C2 = R1 L1^-H D1^-1``), and ``C1`` is applied exactly
       through ``R1`` and ``L0``; the model reports the error against exact
       zero forcing
     - model case ``two_tap``; model check of the -30 dB pass limit
   * - R10
     - a short core reset leaves the control side's old acknowledge high, the
       core takes it as the answer to its new status request, and the status
       transfer is lost
     - moderate
     - after a reset a sender keeps its request low for 16 cycles and then
       waits for a synchronized low acknowledge
     - periphery unit bench ``tb_jd_handshake +test=stale`` (a 0.5 ns core
       reset just after the acknowledge); no port-level run can show it,
       because a new status needs a whole field after the reset
   * - R11
     - a weak code's diagonal rounds to 0 while its cross-correlation is 40,
       so the pivot is 0 and ``L = 40/0``
     - moderate
     - a pivot at or below zero excludes its code: reciprocal and ``L``
       column 0, symbols sent as zeros, never detected, reported in
       ``LAST_CODES``
     - model and bench case ``excluded``
   * - R12
     - after a core reset alone the core's copy of the threshold is lost or
       unknown while the register still reads the programmed value
     - moderate
     - the core copy is invalid after a core reset, the control side re-sends
       ``CONFIG`` continuously, and no field starts without a valid copy
     - ``bench core_reset``, ``bench config_tear``
   * - R13
     - after a core reset the demapper cannot tell the new field's first
       symbols from the rest of the cut field
     - moderate
     - tag bit 38 marks the first symbol of every field
     - ``bench core_reset``
   * - R14
     - 16 codes from two cells with delay spread: two exact block rows leave
       the Schur complement far from convergence, and the first pass misses
       zero forcing by -7 to 0 dB on such fields
     - serious
     - none. The factor memories hold two exact block rows (248 of 256 row
       words, three need 352), and a third row would lengthen ``wl_1_15``
       by at least 2,178 cycles against a margin of 469. In floating point
       ``full_both`` and ``wl_none`` miss with three exact rows as well,
       and ``wl_8_8`` and ``wl_1_15`` pass with three. ``wl_1_15`` also
       loses 7.1 dB to the rounding of the R scale and would need a finer
       one. The -30 dB limit stays open for these fields (specification,
       "Approximation error")
     - model cases ``full_both``, ``wl_none``, ``wl_1_15``, ``wl_8_8``
       (expected failures of the approximation check);
       ``python3 model/approximation.py``, whose floating-point errors a
       model check holds within 0.5 dB
   * - R15
     - a 16QAM code that carries only noise: the amplitude estimate follows
       the noise, the slicer error stays small, and the code is detected at
       the reset threshold in most trials
     - moderate
     - a 16QAM code is tested against ``max(THR, 168)``, which noise-only
       codes pass in fewer than 5% of fields, and QPSK codes keep ``THR``.
       Codes 5 and 14 of ``full_serving`` and the six 16QAM codes of
       ``full_both`` that were detected are no longer detected. Release
       1.2 makes the floor a register field (``CONFIG[31:16]``, reset 168),
       so that a deployment can trade it against the detection of weak
       16QAM codes
     - model check ``test_noise_16qam_not_detected`` (fewer than 5% of 500
       noise-only codes), decision unit vectors ``floor*`` (16QAM codes at,
       just below and just above 168, QPSK codes below it, at ``THR`` 0, 64,
       167, 168 and 169); release 1.2: cases ``floor_*`` and bench run
       ``floors``

Schedule for the throughput bound
---------------------------------

The schedule was changed after RTL freeze because the worst field took
27,867 cycles against 24,000 at four lanes: each lane gained a second complex
multiplier for match and correlate, match 1 and correlate became one
command, and factor 2 moved alongside the cancel. The changed specification
was then worked through against the requirements alone, which gave the
findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R16
     - ``wl_15_1``: output 1 reads the symbol memory from the cancel's launch
       and the cancel reads code 0's symbols in its first 19 cycles, while
       the text said overlapped phases share no memory
     - moderate
     - the cancel has priority on the symbol memory and the out engine
       issues no read in its 22 read cycles a code
     - simulation assertion that at most one unit requests each SRAM port
       in a cycle, in every bench test
   * - R17
     - ``K = 16``, codes 0 to 13 detected, code 15 excluded only by factor 2,
       which ends while output 1 still sends: a merged excluded set sends
       code 15 twice
     - moderate
     - two excluded sets by code number, the second taken at factor 2's
       done; the solver clears its own at every factor launch;
       ``LAST_CODES[31:16]`` is their OR
     - bench ``workload`` and ``codes`` against the model's symbol stream
       and ``LAST_CODES``
   * - R18
     - ``LANES = 5``, ``K = 16``: in round 3 lanes 1 to 4 keep codes 11 to 14
       and write ``y`` and ``R1`` as codes 16 to 19 over other entries
     - moderate
     - lanes at or beyond ``K`` in a round's last pass write nothing; the
       walk still takes ``L`` cycles
     - solver unit tests at ``LANES = 5``, ``K = 16`` and ``LANES = 6``,
       ``K'`` = 13 to 15
   * - R19
     - an ``R1`` entry formed as the conjugate of the transposed sum: an
       imaginary sum of -18,150,000 reads -32767 instead of -32768
     - moderate
     - the conjugate is taken on the operand that carries the row code's
       response, before the products
     - solver unit test with saturating responses against the model
   * - R20
     - ``F(K')`` was measured on contiguous code lists only, while the second
       pass gathers by code number with gaps (``wl_1_15``, code 0 detected)
     - moderate
     - factor counts measured with gapped lists
     - solver unit test sweep over contiguous, first-removed and
       every-other lists
   * - R21
     - factor 2's launch stated as the 16th cycle after the cancel's launch
       in one place and as the cycle after the code list in another (one
       cycle apart)
     - minor
     - launched in cycle ``C + 16``, stated once
     - bench ``LAST_FIELD`` equal to the model's ``estimate_cycles`` on every
       case
   * - R22
     - the field count started at build in one section and at
       ``field_take`` in another (6 cycles apart)
     - minor
     - counted from ``field_take`` throughout
     - as R21
   * - R23
     - a lane clock gate decoded from the controller's phase stops the lanes
       for all of factor 2 during the cancel
     - minor
     - the lanes' gate follows the solver's busy signal
     - bench ``workload`` (second pass fields) with the clock gates in the
       simulation
   * - R24
     - a solve that reads register-file entries left by factor passes the
       first pass and fails in the second, where match 2 runs in between
     - minor
     - the register-file scoreboard is cleared at every command, and solve
       reads only entries written in the same command
     - solver unit test in the second pass order (factor, match, solve)
   * - R25
     - three to six lanes are allowed, but five and six miss their bounds
       and no fallback is stated if four lanes do not fit or close timing
     - minor
     - stated that only ``LANES = 4`` meets the bound; the size estimate
       includes the second multipliers
     - synthesis cell count against the size limit
   * - R26
     - the register file's write width was not stated, while a round's load
       writes an entry pair a cycle
     - minor
     - both write forms stated
     - solver unit tests at ``K = 16``

Clock gating
------------

The clock gating plan of release 2.0 (specification, "Clock gating") and its
RTL were worked through for enable timing, hold across the gated branches,
scan, resets of one domain and the first write after a reset, and every gate
was held open in turn against the top-level testbench. The review benches
and ``tests/review/run.sh`` that runs them are named below. A run named
``open <n>`` is mutant ``n`` of ``tests/gates/run.py`` (``make gates``),
which holds each gate open in turn against the top-level testbench.

Release 2.1 moves every gate's test pin from ``test_mode`` to ``scan_en``
(R31). Its ECO was worked through on a patched copy of the sources for
shift, capture, a fall of ``scan_en`` with the clocks stopped, functional
mode and a reset of either domain alone in test mode (R33 to R35). Those
runs were made at release 2.1's commit, where ``make eco2-review`` ran the
review benches on the patched copy and ``make review-rtl`` on release 2.0's
sources. Release 3.0 carries the change in ``rtl/``, and ``make review``
runs ``tests/review/run.sh`` on ``rtl/`` with every test pin expected on
``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R27
     - the solver's finish queue gates take ``issue``, which is the whole
       stall decision behind the sequencer (42 levels of two-input gates
       from ``u_sequencer.count``), and the pass 2 code list gate takes
       ``remaining`` through the shift of ``code_count`` and a 16-to-1
       select (17 levels). Every other enable is at most 7 levels behind a
       register. Both paths lose the branch below the gate and the latch
       setup to the plan's rule of a compare and an AND
     - moderate
     - the plan states both deep enables, and every enable is timed at its
       gate. The RTL is kept: the worst enable, that of a finish queue
       entry, has +0.350 ns of setup slack on the routed design of r28.
       Writing the entry a cycle after the issue from registers remains
       the fix if a later layout misses it
     - ``tests/review/enable_depth.py`` on a generic-gate netlist of the
       block (``run.sh``, a listed miss while the two enables stay deep);
       setup slack at the gates' enable pins in r28 and the sign-off
   * - R28
     - the request gates of the two data memories take ``en`` from
       ``chip_valid`` and ``desc_valid`` through the input unit (7 levels),
       so the enable comes from a port with 2.92 ns of input delay, and the
       request registers, which are the chip and descriptor ports' first
       registers, move onto a gated branch
     - minor
     - kept, and stated in the plan: the port paths to both gates are
       timed against the ports' budgets and met in r28 and the sign-off
     - ``tests/review/enable_depth.py`` flags both gates as fed from a
       port; port budgets in sign-off
   * - R29
     - an SRAM read-data gate held open changes no result: with the kit's
       model the macro output changes only in the edge that sets
       ``read_q``, so ``rdata`` takes the same value with and without the
       gate. The plan calls these gates functional
     - minor
     - the plan lists the read-data gates as power only, valid while the
       macro holds its output between reads as the kit's model does; the
       periphery unit bench spoils the macro output between reads and so
       sees them held open
     - ``tb_sram_request_gate +variant=2`` passes with the gate held open
       (a listed miss of ``run.sh``); ``open 26``, ``open 28``; periphery
       unit mutants 30 and 31
   * - R30
     - held open, the field controller's ``excluded_second`` gate and the
       solver sequencer's command gate pass every top-level test. The
       register's next value equals its held value wherever it is read,
       and the field controller holds the command inputs while the solver
       runs
     - minor
     - the sequencer gate is left to the solver unit bench, which changes
       the command inputs during a command, and the core unit bench checks
       that ``excluded_second`` changes only at the take and at factor 2's
       end. Both stay listed misses of the top-level testbench
     - ``open 9``, ``open 24`` (survive the top-level testbench); solver
       unit gate mutant 10; the core unit bench fails 12 of its 60 runs with
       the ``excluded_second`` gate held open
   * - R31
     - in capture (``scan_en`` 0, ``test_mode`` 1) every gate is held open
       by ``test_mode``, so every gated bank loads on each capture edge and
       a stuck-at fault in an enable decode never shows. 316 generic gates
       feed only gate enables, besides the GATE pins of the 234 cells.
       A stuck-at-0 on one entry decode shows in 32 of 200 patterns with the
       test pin on ``scan_en`` and in none with it on ``test_mode``
     - minor
     - release 2.1 drives every gate's test pin from ``scan_en``, so the
       gates are open while the chains shift and follow their enables in
       capture. In release 2.1 the change was the patch
       ``eco/scan_en_gates.patch``, which ``make eco2-src`` applied to a copy
       of ``rtl/`` and ``tb/`` at release 2.1's commit. Release 3.0 has it in
       ``rtl/``, where ``test_mode`` keeps only the reset synchronizer
       bypass (R34)
     - ``tb_gate_capture +style=1`` takes the test pins of lane 0's
       register-file gates from the block. At release 2.1's commit it
       failed on release 2.0's sources (``make review-rtl``, a listed miss),
       with 642 entries changed without a write in 200 patterns and the
       fault seen in none, and passed on the copy (``make eco2-review``),
       with the fault seen in 32 of 200 patterns. On ``rtl/`` of release
       3.0 it passes in ``make review`` with the fault seen in 32 of 200
       patterns, and ``tb_test_mode_gates +pin=scan_en`` finds the 234 test
       pins on ``scan_en``, every gate open in shift and following its
       enable in capture. On the ECO's routed netlist, ``make gate-capture``
       saw all 234 gates hold with their enable low after scan loads (run
       r34), and on release 2.0's none
   * - R32
     - the plan's gate table accounts for 226 gates, while the RTL has 234:
       the seven gates of the field controller's banks (field parameters,
       header, both exclusion sets, output launch, pass 2 list, field
       count) and the sequencer's command gate are missing
     - minor
     - the field control banks and the command registers are in the
       table, with their enables and kind, and the plan gives the count of
       234
     - ``tb_test_mode_gates`` counts 234 gate cells
   * - R33
     - with the test pins on ``scan_en``, a gate passes the capture edge
       only if ``scan_en`` is low at its test pin, with the cell's setup,
       before the edge reaches its clock pin. While the clock is low the
       latch is transparent, so with the clocks stopped low the first
       capture edge passes exactly when the enable is high. If ``scan_en``
       arrives later, the latch closes with the test pin high, the gate
       passes the capture edge as in shift, and on the way back it holds
       back the first unload edge. With ``scan_en`` at the gates 1 ns after
       the capture edge, 642 entries changed without a write and 36 writes
       were missed in 200 patterns, and the control bits came out shifted
       in 86. Neither timing mode of release 2.1 checks this, because both
       hold ``scan_en`` constant, and the gates' clock pins sit at the roots
       of their branches, ahead of the flip-flops
     - moderate
     - the timed ``scan_en`` of shift mode (release 3.0). The ``shift``
       constraints no longer hold ``scan_en`` and give it the shift budget
       of 8.0 ns against both clocks, and the cell's setup on SCE against
       the rising clock edge is the latch's condition, so a late
       ``scan_en`` is a setup miss at the test pin, on its fall before
       capture and on its rise before unload alike (R36). Release 2.1 left
       this open, with the integration notes ("Scan") requiring the settle
       and giving 15.517 ns from the pin to the farthest test pin
       (``make eco2-scan-en`` at release 2.1's commit, run r33)
     - the ``scan_en`` report of r36 (``make scan-en-report``): 0.805 ns
       to 3.122 ns from the pin to the test pins at the slow corner, worst
       setup slack from ``scan_en`` 6.642 ns at a test pin; the sign-off
       slack check of r38, the record run. ``tb_gate_capture +style=1
       +settle=100`` (clocks stopped low for 100 ns) passes with ``+lag=99``
       and fails with ``+lag=101`` in ``make review`` on ``rtl/``, as it
       did at release 2.1's commit (``make eco2-review``)
   * - R34
     - ``test_mode`` keeps two loads, the reset synchronizer bypass of each
       domain. In capture it passes each reset from its pin straight to the
       domain's flip-flops, in assertion and in release, and the second
       synchronizer stage is not used, so a stuck-at fault between that
       stage and the bypass multiplexer can't be tested. With the gates
       following their enables in test mode, a reset of one domain alone
       is now a functional event there, for the handshakes and the gated
       banks alike
     - minor
     - none needed, and the bypass stays: while the chains shift, the
       synchronizer flip-flops hold chain data, which would otherwise reset
       the domain during the shift. The tester must change a reset only
       with the clocks stopped, because the pin reaches the flip-flops
       without a synchronizer. The ``shift`` constraints bound the reset
       paths to one core period without a hold check
     - ``bench test_mode +fields=1`` on the copy: 5 fields and 330 symbols
       exact across a control reset alone and a core reset alone during a
       field (``make eco2-review`` at release 2.1's commit; on ``rtl/`` of
       release 3.0 see R37). With ``tb_test_mode_gates
       +pin=scan_en``, no gate opens in the 100 cycles after a core or a
       control reset alone in capture, counted now from the first edge
       after the release (the bench counted from the second before)
   * - R35
     - release 2.0's documents and constraints describe the test pins on
       ``test_mode``. The specification ("Clocks, resets and modes", "Clock
       gating") has ``test_mode`` force every gate on and the enable
       decodes untestable, the interface ("Test ports") says that fields
       are not processed exactly in test mode, the integration notes
       ("Scan") treat ``scan_en`` as a static pin, and the comments of the
       ``shift`` constraints and of the testbench's ``+fields`` say the
       same. On the copy, ``bench test_mode +fields=1`` passes, while on
       release 2.0's sources it stops at the watchdog with no symbol of
       field 0 after 80,000 cycles
     - minor
     - the specification, the interface document and the integration
       notes describe release 2.1, and the interface states that fields are
       processed exactly with ``test_mode`` at 1 and ``scan_en`` at 0. The
       comments of the constraints and of the testbench stay those of
       release 2.0: the constraints are inputs of both layouts, so a change
       would rebuild release 2.0's, and the testbench is the locked copy.
       In release 3.0 the ``shift`` constraints describe the timed
       ``scan_en``, and the testbench's comment on ``+fields`` still says
       that fields come out wrong
     - ``bench test_mode +fields=1`` in ``run.sh``, expected to fail with
       the test pins on ``test_mode`` and to pass with them on ``scan_en``.
       The runs were made with ``make review-rtl`` and ``make eco2-review``
       at release 2.1's commit; ``make review`` on ``rtl/`` of release 3.0
       passes it (R37)

Scan enable network and spare cells
-----------------------------------

Release 3.0 builds the ``scan_en`` network in a layout stage of its own,
times ``scan_en`` in shift mode instead of holding it, and places 107 spare
cell groups before global placement. Both were worked through on ``rtl/``
and on the routed layout of run r36, from its netlist, DEF, extracted
parasitics and ``scan_en`` report. The sign-off runs read were structure,
electrical, slack, power and clocks on r35, the first layout of the
release, and slack, power, sdc, constrained, exceptions, crossings, corners
and parasitics on r36. The sign-off's equiv, rtl, gatesim, structure,
electrical and placement checks had not run on r36, so the rows reason
from their documentation there. Bench runs are those of ``make review`` on
``rtl/``, and of its ``tb_gate_capture`` build with the plusargs named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R36
     - shift to capture and back through the farthest clock gate,
       ``u_core.u_solver.g_lane[3].u_lane.g_entry[25].u_gate``, which
       ``scan_en`` reaches through the twelve spine repeaters, the root of
       column 11 and three tree levels, 3.122 ns after the pin at the slow
       corner. The tester changes ``scan_en`` at most 8.0 ns after a clock
       edge, and the gate's latch closes at the next rising edge. Found
       sound: the path is timed, with 7.586 ns of setup slack at that test
       pin, so ``scan_en`` may take up to 10.708 ns from the pin. The worst
       test pin is that of ``u_core.u_lanes_gate``, with 6.642 ns, whose
       clock arrives about 1.1 ns earlier. With the tester's timing
       (``scan_en`` 12 ns ahead of the next rising edge, on its fall before
       capture and on its rise before unload) the bench passes with lags
       of 0, 3.124, 10.708 and 11.9 ns and fails with 12.1 ns, where 642
       entries changed without a write, 36 writes were missed and the
       control bits came out shifted in 86 of 200 patterns. The bench's
       cell has no setup time and its clock no insertion delay, so it fails
       only past 12 ns, 1.3 ns beyond the timed limit
     - moderate, found sound
     - none needed. The timed ``scan_en`` of shift mode closes R33
     - ``scan_en`` report of r36 (``make scan-en-report``); sign-off slack
       check on r36 (shift setup worst 6.009 ns, on a register path) and
       on r38; ``tb_gate_capture +style=1 +settle=12`` with ``+lag=0``,
       ``3.124``, ``10.708`` and ``11.9`` (pass) and ``+lag=12.1`` (fails)
   * - R37
     - a core reset alone and a control reset alone with ``test_mode`` at 1
       on ``rtl/`` of release 3.0 (R34's case). ``test_mode`` has two
       loads, the bypass multiplexers of the two reset synchronizers, and
       every test pin is on ``scan_en``. Found sound, as in R34. The spare
       flip-flops have ``RESET_B`` tied high and no clock, so neither reset
       reaches them
     - minor, found sound
     - none needed. R34's rule for the tester stands
     - ``bench test_mode +fields=1`` in ``make review``: 5 fields and 330
       symbols exact, 53 register accesses. ``tb_test_mode_gates
       +pin=scan_en``: of 234 gates none opens after a core or a control
       reset alone, in capture or in functional mode
   * - R38
     - a spare flip-flop or gate as the sign-off checks see it. The
       structure check (r35) has no finding, the spares' outputs carrying
       no net. The electrical check (r35) gives a worst fanout of 8, so the
       low tie nets with 21 loads each are not counted, tie outputs being
       constant. To the slack, constrained and crossings checks (r36) a
       clock pin held by a tie is neither a register clock pin without a
       clock nor one that can switch, no register is "clocked in no mode",
       and the tied ``D`` is no endpoint, so the 107 spare flip-flops pass
       unseen. A functional flip-flop whose clock were tied by mistake
       would pass these three the same way. The spares add leakage alone
       to the power of r36 (63.264 mW). The placement check has not run on
       r36, where the spares are placed FIRM and the ``scan_en`` stage's
       placement check passed. Equiv and rtl have not run on r36. By their
       documentation they compare the outputs and the matched registers'
       next states, and the spare flip-flops drive nothing, so they lie in
       no compared cone. Gatesim has not run on r36 either. There a spare
       flip-flop starts random, is never clocked and drives nothing
     - minor
     - none needed for unused spares. A stuck clock on a functional
       flip-flop is left to the equivalence proof, the gate-level
       simulation and the project's checks of R39
     - sign-off runs on r35 (structure, electrical) and r36 (slack, power,
       constrained, crossings); the project's equivalence proof on r36's
       routed netlist (``make equivalence-given``): equivalent, 2,497
       compare points proved and none one-sided, 41 s
   * - R39
     - a spare flip-flop as the project's checks see it. ``flow/timed.tcl``
       and ``scripts/check_scan.tcl`` take a flip-flop as a spare only if
       it is named ``spare_`` and its clock comes from a tie cell, and
       leave out 107 on r36. ``scripts/gate_capture.py`` takes spares by
       name and fails a spare whose input is not tied or whose output is
       read; it passed on r36 with 107 spare flip-flops and 1,391 spare
       cells. ``scripts/scan_flush.py`` does not know spares: it counts
       the 107 as flip-flops that reach no scan input and fails, so ``make
       scan-flush`` and with it ``make signoff`` fail on release 3.0's
       layout. Its last line still reads "8 passed, 0 failed" while it
       exits with 1
     - moderate
     - fixed in release 3.0: the scan flush leaves out a flip-flop named
       ``spare_`` whose every input comes from a tie cell or a constant,
       names each, and still fails on any other flip-flop off the chains.
       Its last line counts the chains only, and the run's verdict is its
       exit status
     - ``make scan-flush`` on r36's routed netlist, before the fix: 8
       chains flushed without a mismatch, then "107 flip-flops reach no
       scan input, so the run fails", exit 1, 14 s; after it: 107 spares
       named, 8 of 8 chains, exit 0, and on a copy with a spare's ``D`` on
       ``scan_en``: "1 flip-flops reach no scan input", exit 2 from make
       (record "Checks on bad inputs", release 3.0); the scan flush of
       ``make signoff`` in r38
   * - R40
     - a later metal-only ECO that uses a spare group. The sign-off's
       ``[frozen]`` table must start from the released DEF and keep
       ``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order`` and
       ``outline``, with ``layers`` naming every layer that the ECO leaves
       as drawn. ``logic``, and ``clock_tree`` if a flip-flop is used, need
       ``except`` with the used group's instance names (``spare_0_*``) and a
       reason. Release 2.1's ECO (its ``flow/eco_route.tcl`` and
       ``scripts/eco_def.py``) moves pins between existing nets, trims a net
       that loses a pin from that pin up to Metal3, strips every net that
       gains one, and routes those on Metal1 to Metal3 with every other net
       held as special wires. It cannot make a new net, so a spare's output
       needs one added first. A dry run on a copy of r36 moved
       ``spare_0_dff_0``'s ``D`` and ``CLK`` off the low tie net, onto the
       ``Q`` net of ``u_core.u_solver.g_lane[3].u_lane.result_i[13]`` and
       onto that register's leaf clock net 18.7 um away. The router left no
       violation and no antenna, the tie net kept its Metal4 wire, and the
       slack of the two modes stayed that of r36. The new register has
       0.218 ns of hold slack and 6.040 ns of setup slack, and the joined
       net's wire grew from 0.0467 pF to 0.0580 pF, taking its worst path
       from 1.195 ns to 1.091 ns. The traps seen: the joined data net had
       14 wiring statements on Metal4 and 9 on Metal5, which the reroute
       removed, so a table that keeps the layers from Via3 up would fail
       there. The nearest clock net was a gated branch
       (``u_result_gate``), and a flip-flop must take the branch of its own
       enable. The scan check
       fails the used spare (no scan input, on no chain), and so does the
       capture test (its ``D`` and ``CLK`` not tied). Besides, 560 of r36's
       4,243 clock nets already carry the eight loads of the fanout limit,
       and the only delay a group offers for hold is one ``sg13g2_buf_2``.
       A register with a reset needs its ``RESET_B`` moved to the domain's
       reset net, and the used spares and tie nets must leave dont_touch.
       The
       nearest spare flip-flop lies at a median of 93 um from a flip-flop
       of r36, 204 um for 90 % of them and at most 418 um
       (``u_symbol.wdata_q[37]``), and a group's cells lie up to 78.2 um
       from its grid point
     - minor
     - open, for the plan of such an ECO: the used spares are named in
       ``except`` and in the scan, capture and flush checks, a flip-flop
       joins the clock branch of its enable below the fanout limit and with
       hold met, ``layers`` leaves out every layer of a stripped net, and
       the ECO scripts of release 2.1 gain new nets. Release 4.1 is such
       an ECO (revision 3 of the register block on release 4.0's layout,
       R54 to R63). Its stage makes new nets, ``except`` names the two
       used flip-flops, and the scan, capture and flush checks follow them
       behind their scan multiplexers (R58)
     - dry run on a copy of r36, with release 2.1's ECO scripts from commit
       ``9361d86``, the flow's extraction and timing, the scan check and the
       capture test; the sign-off's frozen check was not run, as two other
       sign-off runs were in progress. Tie nets, clock net loads and
       distances counted from r36's DEF
   * - R41
     - ``scan_en`` hold at the nearest scan enables, and the network kept
       as built. The tester may change ``scan_en`` at the clock edge
       (minimum input delay 0), and the worst hold slack is 0.135 ns at
       the fast corner, at ``u_core.u_decision.compare_step[2]``. The
       network is dont_touch, so no later hold repair can add delay there.
       The 2,083 buffers of the stage are the 2,083 that r36's report
       finds, so no later step added or removed one. The 177 scan enables
       of ``ctrl_clk`` hang on the same tree and are timed against
       ``ctrl_clk`` as well. At every scan enable the hold false paths
       between the two clocks cut only the check against the other clock.
       Found sound on r36
     - minor, found sound
     - none needed. A layout whose hold at a scan enable goes negative
       must be fixed in the ``scan_en`` stage itself
     - ``scan_en`` report of r36; input delays of ``scan_en`` against both
       clocks in the sign-off's timing of r36 (shift, slow corner)
   * - R42
     - slew and load of the tree. The slowest slew is 0.418 ns at the slow
       corner, at ``scan_en_c6_l2_0_out`` (eight loads, 0.2574 pF, level 2
       of column 6), far inside the kit's limits for ``sg13g2_buf_4``
       (2.5074 ns, 1.2 pF). The ``scan_en`` report fails on more than eight
       loads and on negative slack but has no slew or capacitance limit of
       its own, and the sign-off electrical check ran on r35, whose tree
       had 2,079 buffers against r36's 2,083. Found sound on r36 by the
       layout's own count of slew and capacitance misses
     - minor, found sound
     - none needed; the sign-off's electrical check runs on the record
       layout in r38
     - ``scan_en`` report of r36; timing report of r36's last layout stage
       (no slew miss, and capacitance misses only at the 384 listed SRAM
       pins)
   * - R43
     - every spare group's ``sg13g2_tielo`` holds 21 input pins (all those
       of the gates, the multiplexer, the buffer and the flip-flop's
       ``D`` and ``CLK``) and its ``sg13g2_tiehi`` one (``RESET_B``). The
       low tie wires span a median of 23 um and up to 207 um
       (``spare_9_lo``). The layout tool warned that 107 ties hold too many
       pins or too much wire and left them, being dont_touch. A glitch on a
       long tie net could clock a spare flip-flop, whose outputs are open,
       so no function changes
     - minor
     - none needed for unused spares; an ECO meets the long tie nets as
       R40 states
     - tie nets counted from r36's DEF; logs of r36's placement, clock
       tree and routing stages (the warnings); sign-off electrical check
       on r35 (fanout worst 8)
   * - R44
     - release 3.0's documents still describe release 2.1's ``scan_en``.
       The integration notes ("Scan" and the list of what the port check
       leaves out) say that both modes hold ``scan_en`` by case analysis,
       that the path to the gates is timed in neither, and give 15.517 ns
       of r33. The floorplan document has no sections "Scan enable" and
       "Spare cells", which the comments of the two new stages cite, and
       its "Scan" section describes release 2.0's tree. The specification
       ("Clock gating") says that ``make signoff`` rebuilds release 2.0's
       layout with the test pins on ``test_mode``
     - minor
     - fixed in release 3.0: the floorplan document has the sections
       "Scan enable" and "Spare cells" and its "Scan" section names the
       stage; the integration notes ("Scan", "Spare cells") give the timed
       requirement and the figures of r36, whose layout r38 rebuilt byte
       for byte; the specification and the interface document describe the
       test pins on ``scan_en`` in the RTL and ``scan_en`` timed in shift
     - read against ``flow/scan_en.tcl``, ``flow/spares.tcl`` and the
       ``shift`` constraints, before and after the documents were
       changed
   * - R45
     - release 4.0's grade at 6.667 ns, each class of r40 timed again on
       r41's extracted ECO stage. No class is open at any corner. At the
       slow corner the worst is the solver's broadcast at +0.045 ns
       (``control[149]`` into lane 0's ``y_odd_sum[16]``), with 58
       endpoints under +0.2 ns and 229 under +0.3 ns, as the plan states.
       That path stays within lane 0's columns (start at x = 2,852 um,
       end at x = 2,865 um, 881 um of travel, mostly north to south), so
       it is cell delay as the plan reads it. At the typical and fast
       corners the port paths are the worst (+1.578 ns and +2.292 ns in
       the sign-off). The SRAM reads keep +0.211 ns with a
       ``sg13g2_buf_1`` still on the read wire of ``u_residual`` (0.429
       ns), so they did not close by the sizing that step 1 expected. The
       SRAM views give no minimum cycle, only a pulse width of 0.4 ns
       (+2.93 ns of slack)
     - minor, found sound
     - none needed for the design; the section "Speed grade" now says
       that the SRAM read class closed with the ``buf_1`` left in place
     - grade timing script at ``CORE_PERIOD`` 6.667 on r41's ECO stage
       (figures and classes as in the plan); full path of the broadcast
       with the placed cell locations; sign-off slack check on r41 with
       the 150 MHz configuration (slow, typical and fast corners)
   * - R46
     - port paths at the locked budgets on r41. All are met. The plan
       gives ``chip_valid`` 3.747 ns inside the block, but its endpoint
       is the request gate of ``u_data0``, whose clock pin is reached at
       2.365 ns at the slow corner, 1.015 ns before the mean arrival at
       the registers (3.380 ns) from which the input budget counts. The
       path has 2.205 ns for its 1.957 ns of logic and keeps +0.248 ns.
       Outputs keep +1.782 ns (``sym_data[16]``, the sign-off gives
       +1.929 ns). Every path from or to the register port (68 input and
       34 output endpoints) ends on ``ctrl_clk``, worst +5.552 ns in and
       +7.182 ns out, so the 8.1 ns budget does not see the core period.
       Hold at the ports at the fast corner is at least +0.077 ns
     - minor
     - none needed for the design; the section "Speed grade" now gives
       the request gate's share (2.205 ns), since this path is the first
       port path that a shorter period or a later input would break
     - timing of r41's ECO stage in the layout tool with the flow's
       scenes: every path from and to the stream ports and the register
       port, setup and hold, at the slow and fast corners
   * - R47
     - hold at the fast corner in both modes. Both sign-off configurations
       give the same hold on r41 (+0.049 ns fast, +0.129 ns slow, in
       ``func`` and ``shift``), because no exception inside a clock
       depends on the period. The worst is ``u_data1.wmask_q[34]`` into
       the SRAM's ``A_BM[34]`` (+0.0485 ns), then chain hops between the
       gated branches of the out engine's queue (+0.059 ns). Step 2 of the
       plan, a delay at the root of the lane gates' branches, would take
       its delay off the hold of every path into a delayed branch from
       outside it. At the fast corner r41 has 63 chain hops from outside
       the lanes into lane registers under +0.19 ns, the least +0.108 ns
       (``u_factor1.wdata_q[57]`` into lane 3's ``g_entry[6].word[0]``),
       and 1,390 chain hops inside the lanes under +0.19 ns, the least
       +0.074 ns, which lose hold wherever only the capturing end sits
       behind a delayed gate. No functional path into the lanes has less
       than +0.19 ns. The plan bounds step 2 by the lane-to-lane class,
       which loses nothing where both ends are delayed alike; the paths
       that lose setup are those out of the lanes into the solver (worst
       +0.340 ns into ``stage8_i[32]`` on r41, -0.216 ns on r40)
     - minor
     - none needed for r41, which did not use step 2. If step 2 is used
       later, it must be followed by hold repair on the chain hops into
       the lanes, and its setup bound is the lane-to-solver class
     - sign-off slack check on r41 with both configurations (hold
       figures); hold paths into every lane register at the fast corner
       with their startpoints; setup paths out of the lanes at the slow
       corner
   * - R48
     - power and IR drop at 150 MHz. The sign-off of r41 with the 150
       MHz configuration as committed fails its power check, because the
       workload runs ``clk`` at 7.30 ns while ``func`` signs off at 6.667
       ns, yet the section "Speed grade" says that the first step closed
       the grade on slack alone. With ``test=workload +period_ns=6.667``
       as the power workload, the check passes at 70.61 mW (goal at most
       72.0 mW, 13.89 mW of it in the clock tree), with 42.91 uJ for the
       workload against 42.95 uJ at 7.30 ns, and the bench still gives
       23,531 field cycles. The bench's clock runs at 6.668 ns because
       its half period is rounded to the picosecond. The IR drop check
       has run on neither configuration of r41. Scaled from r38 (0.946 mV
       at 63.3 mW) it would be about 1.06 mV, 0.09% against the limit of
       3%
     - moderate
     - fixed in release 4.0: the 150 MHz configuration's power workload
       runs ``clk`` at 6.667 ns; the section "Speed grade" gives r41's
       power at both grades, and the whole sign-off of each grade (r43,
       r44) runs the IR drop check
     - sign-off power check on r41 with the committed configuration
       (fails on the workload's period) and with the power workload at
       6.667 ns (70.61 mW, passes); the 137 MHz configuration's power
       check on r41 (64.57 mW)
   * - R49
     - electromigration at 150 MHz, which the sign-off does not judge.
       Clock nets are drawn at the minimum width of 0.2 um on Metal2 to
       Metal5 (the non-default rule of the three trunk nets widens only
       the spacing). The largest,
       ``clknet_leaf_0_clk_trunk_10``, has 0.329 pF and 2,560 um of wire
       behind a ``sg13g2_buf_16``. At 1.32 V and 150 MHz it draws about
       65 uA on average in each direction, against the kit's 0.6 mA for
       a line of 0.2 to 0.3 um and 0.4 mA for each via. The 58.8 mA of
       the whole block (70.61 mW at 1.2 V) enters over 86 TopMetal1
       straps of 3 um a supply, each good for 45 mA at the kit's 15 mA/um
     - minor
     - none needed for the grade. A single check of the clock tree's
       average and RMS currents against the kit's limits would confirm
       the estimate, and is worth running if the period shrinks further
     - capacitance and length of every clock net behind a
       ``sg13g2_buf_16`` on r41 at the fast corner (235 nets); the kit's
       SG13G2 Process Specification, "Maximum Current Densities"
   * - R50
     - the crossings' bound of one core period at 6.667 ns, with
       ``ctrl_clk`` at 16.276 ns. The receiving side of each handshake
       takes the data at the second edge after its synchronizer's first
       stage has caught the request, so the data has two receiving periods
       after the request arrives (13.33 ns for the configuration into
       ``clk``, 32.55 ns for the status into ``ctrl_clk``), and 6.667 ns
       lies well inside both. The sender's holdoff of 16 cycles after a
       reset is 106.7 ns at 150 MHz, against about 62 ns for a stale
       acknowledge to fall through both synchronizers. The worst bounded
       crossing keeps +5.392 ns
     - minor, found sound
     - none needed
     - read against the handshake and synchronizer RTL; timing of every
       crossing of r41 in both directions at the slow corner (66 endpoints
       into ``ctrl_clk``, 34 into ``clk``)
   * - R51
     - scan shift at 50 MHz with the ``scan_en`` network of release 3.0.
       ``scan_en`` keeps its 8.0 ns budget against both clocks at 20 ns
       (worst +6.806 ns, at the enable of ``u_lanes_gate``), which does
       not depend on the core period. But ``shift.sdc`` bounds the resets
       and the crossings to one core period. With ``test_mode`` high the
       reset reaches every flip-flop directly, so shift's worst setup is
       the recovery from ``rst_n`` (5.07 ns of tree), which fell from
       +1.954 ns at 7.30 ns to +1.321 ns at 6.667 ns, although the tester
       holds the resets while it shifts
     - minor
     - the bounds stay one core period in both modes, as the constraints
       of release 4.0 set them; the section "Speed grade" says that the
       shift figures of resets and crossings move with the grade
     - timing of r41's ECO stage in ``shift`` at the slow corner (worst
       of each group); sign-off slack check of r41 with both
       configurations (shift setup)
   * - R52
     - figures of the section "Speed grade" and its configuration. The
       run record of r41's grade timing that the section names is not in
       the repository, and neither r40 nor r41 is in the runs table. The
       text says every class but the SRAM reads has 29 to 38 levels and
       under 5% wire, where its own table gives 27 to 28 levels and up to
       8.9% for the read registers into the decision and lanes. The 150
       MHz configuration says the cycle counts do not depend on the
       period, but field 4 of the workload takes 13,577 cycles at 6.667
       ns against 13,576 at 7.30 ns (the worst field is 23,531 at both)
     - minor
     - fixed in release 4.0: r40 and r41 are in the runs table, r41's
       grade timing report is ``runs/r41_grade_timing.txt``, the section
       gives 27 to 38 levels and wire shares up to 8.9%, and the 150 MHz
       configuration says that the worst field was counted at 6.667 ns
       too
     - grade timing script on r41 at 6.667 ns (reproduces the section's
       figures); the workload's log in both power checks
   * - R53
     - the claim that the west room would not help. For the broadcast the
       claim holds (R45). It does not hold for the field controller's
       class, which r40 lists as cell delay. Its worst path on r41
       (``u_field_ctrl.state[3]`` into lane 3's ``x_sum[16]``, +0.350 ns)
       runs 3,225 um from x = 1,115 um to x = 3,935 um, and 1.218 ns of
       it is in buffers and inverters, which the wire share counts as
       cells. The global route's overflow of r41 is 1,212 tracks on 1,028
       edges against r36's 887 on 728, and 855 of its 902 congested
       places lie in the lane span east of x = 2,604 um. The west strip
       under x = 434 um carries 4% to 11% of cell area
     - minor
     - none needed for the grade; the section "Speed grade" now reads the
       field controller's class as distance, names a copy of its
       lane-side decode beside the lanes as the fix on hand, and gives
       r41's overflow
     - full path of the field controller's worst lane path with the
       placed cell locations; the global route log and congestion report
       of r41 and r36; cell area of r41 by strips of 217 um
   * - R54
     - a field status that arrives in the cycle of a write of 1 to
       ``IRQ_STATUS[0]`` or ``IRQ_STATUS[1]``, release 4.1. On the ECO's
       routed netlist the registers run met every order of write and
       arrival (4 writes first, 2 in the same cycle and 2 arrivals first
       for a clear of bit 0, and 2, 4 and 2 for each of the three other
       kinds of clear), and a write of 0x2 that meets an arrival with bit 0
       set leaves bit 1 set, as required. The requirement sets bit 1 on
       every arrival while bit 0 is still set and keeps a bit that an
       arrival sets against a write of 1 in the same cycle. The
       specification instead sets no overrun in the cycle of a write of 1
       to bit 0. A write of 0x1 that meets an arrival with bit 0 set leaves
       bit 1 as it was, and a write of 0x3 clears it, where the requirement
       has it set. The specification, the bench's model (``status_next``)
       and the netlist agree with each other. The requirements leave the
       cycle in which a write of 1 to bit 0 meets an arrival to the
       specification, and its rule hides no loss from the driver of the
       interface document ("Registers"), which reads the status after the
       clear and counts losses from ``LAST_FIELD[31:16]``
     - minor, settled by the specification
     - none needed. The section "Register block" gives the rule with the
       other meeting cycles. Had bit 1 to be set on every arrival while bit
       0 is set, the overrun's set term would become ``take &
       IRQ_STATUS[0]``, which in metal moves ``B`` of ``spare_102_nor2_0``
       from ``eco3_status_clear`` to the group's low tie
     - bench ``registers`` on the ECO's routed netlist with the kit's cell
       models (51 fields, 405 register accesses, pass, counts from its
       ``MEETING`` lines); the comparison of next states in R63
   * - R55
     - the clear that the interface gives for bit 1 set. The driver reads
       ``LAST_CODES``, ``LAST_FIELD`` and then ``IRQ_STATUS``, and writes
       0x3 when bit 1 reads set. A status that arrives after that read and
       before the write finds both bits set, so the write clears both, and
       the new field's status stays in ``LAST_CODES`` and ``LAST_FIELD``
       with no bit left to show it. The interface says that the sequence
       keeps an overrun that arrives after the read, which holds for the
       write of 0x1 alone. The registers run shows the case as expected
       behaviour ("clear both from 3", arrival first, ``IRQ_STATUS`` 0)
     - moderate
     - fixed in the interface document ("Registers"). The driver reads
       ``IRQ_STATUS`` and writes the value back before it reads the status,
       then reads ``LAST_FIELD``, ``LAST_CODES`` and ``LAST_FIELD`` until
       both counts agree. A status that arrives before the write is read
       after it, and one that arrives at the write or after it leaves bit 0
       set. The driver counts lost fields from ``LAST_FIELD[31:16]``, since
       bit 1 can be set by a status that arrives after the earlier one was
       read. The hardware needs no change
     - worked from the specification's next-state equations, which the
       netlist matches (R63); bench ``registers`` on the ECO's routed
       netlist, whose log gives the case above
   * - R56
     - back-to-back fields with the interrupt masked. With both enables at
       0 the first status sets bit 0, the second sets bit 1 and, by the
       equations, a further one leaves both set, while ``done_irq`` stays
       low. ``done_irq`` then follows each later write of ``IRQ_ENABLE``,
       because its register loads from the new enables. Found sound on the
       routed netlist
     - minor, found sound
     - none needed
     - bench ``ctrl_reset`` (``IRQ_STATUS`` reads 0x3 after two fields with
       ``IRQ_ENABLE`` at its reset value) and bench ``registers``
       (``done_irq`` with ``IRQ_ENABLE`` written to 1, 2, 3 and 0 while
       both bits are set), both on the ECO's routed netlist, pass
   * - R57
     - a reset of either domain alone, and a core reset with a status in
       flight. ``RESET_B`` of ``spare_101_dff_0`` and ``spare_92_dff_0`` is
       on ``net9463`` and ``net9468``, whose fan-in in the routed netlist
       is ``ctrl_rst_n``, ``test_mode`` and ``u_ctrl_reset.stage2`` alone,
       so ``rst_n`` cannot reach either register. Recovery keeps +5.624 ns
       (``shift_slow``) and removal +0.463 ns (``func_fast``) there. Both
       bits survive a core reset alone, with both set and with bit 1 alone,
       and a control reset alone clears them. Of 12 core resets 0 to 11
       cycles after a field's last symbol, 4 dropped the status
       (``IRQ_STATUS`` stays 1), 4 delivered it across the reset and 4
       ahead of it (``IRQ_STATUS`` 3). Found sound
     - minor, found sound
     - none needed
     - bench ``ctrl_reset`` on the ECO's routed netlist (25 fields, 1,584
       symbols, 169 register accesses, pass, ``FLIGHT`` line 4, 4 and 4)
       and bench ``core_reset`` (9 fields, 824 symbols, pass); the reset
       check on the ECO's netlist (6 of 6 passed); fan-in of the reset nets
       read from the netlist; recovery and removal at the two registers in
       the layout tool at ``CORE_PERIOD`` 7.30
   * - R58
     - shift and capture through the two new registers. Traced from
       ``scan_out[7]`` with ``scan_en`` at 1, chain 7 runs back to
       ``scan_in[7]`` through 179 flip-flops on ``ctrl_clk`` leaves, the
       two spares entering through ``A1`` of their multiplexers between
       ``u_regs.u_cfg_send.xfer_data[18]`` and ``u_regs.irq_status``. The
       scan flush testbench with chain 7 set to 179 flip-flops on
       ``ctrl_clk`` compared 2,319 bits with no mismatch (583 rises, 582
       falls), and with 178 it fails with 1,167 mismatches. In capture the
       multiplexers pass the functional next state (R63). Hold at the fast
       corner is +0.202 ns at ``spare_92_dff_0`` in ``shift`` and +0.233 ns
       at the ``SCD`` of ``irq_status``. But the layout's own checks do not
       follow a spare multiplexer. The scan check stops chain 7 after 134
       flip-flops and finds 45 on no chain (3 failed), the scan flush
       leaves chain 7 untraced (7 passed, 1 failed, 45 flip-flops reach no
       scan input), and the capture test fails at the same ``SCD``. The
       integration notes ("Scan") still say that every flip-flop is a scan
       flip-flop and that chain 7 has 177
     - moderate
     - fixed. The scan check, the scan flush, the capture test and the
       ``scan_en`` report take a plain flip-flop behind an
       ``sg13g2_mux2_1`` that drives its ``D`` alone, with ``S`` on the
       ``scan_en`` network (not inverted), the chain on ``A1`` and the
       function on ``A0``, and name each pair. The capture test takes the
       ECO's table and requires each new flip-flop on a chain and seen
       loading a new value. The integration notes give chain 7's 179
       flip-flops
     - chain traced from the ECO's routed netlist; the repository's scan
       flush testbench on that netlist with chain 7 added (pass at 179,
       fails at 178); before the fix ``scripts/check_scan.tcl``,
       ``scripts/scan_flush.py`` and ``scripts/gate_capture.py`` failed on
       the ECO's layout; after it the four checks pass there (r48), and
       ``make eco3-scan-mutants`` fails each of them on ten bad inputs
       (select off ``scan_en`` or inverted, inputs swapped, chain tied or
       bypassed, a new flip-flop on ``clk``, extra loads)
   * - R59
     - an address that aliases a rebuilt decode. The table builds the clear
       of bit 1 and the read of bit 1 from ``_001913_`` (not word 4) and
       ``_001915_`` (word 5), and the read of ``ID[8]`` from ``_001938_``
       and ``_001902_``. Each of these nets, and ``_002014_``,
       ``_025446_``, ``_025447_``, ``_025450_`` and ``_001901_``, equals
       its full decode of ``reg_addr[7:2]`` over all 64 words in release
       4.0's routed netlist. On the ECO's netlist the next values of
       ``reg_rdata[1]``, ``reg_rdata[8]``, the two new registers,
       ``irq_status`` and ``done_irq`` equal the patched RTL at every word,
       so ``ID``, ``CONFIG``, ``LAST_CODES``, ``LAST_FIELD`` and the
       unlisted words keep their revision 2 bits apart from ``ID[8]``.
       Found sound
     - minor, found sound
     - none needed
     - truth tables of the decode nets from release 4.0's routed netlist;
       the comparison of R63; bench ``registers`` on the ECO's routed
       netlist (reads all six registers)
   * - R60
     - timing of the new paths against the register port's budget of 8.1
       ns, at both grades, and hold. Every new path lies in ``ctrl_clk``,
       whose timing is the same at ``CORE_PERIOD`` 7.30 and 6.667. The
       worst is ``reg_addr[7]`` into ``done_irq`` with +2.328 ns at the
       slow corner, against +6.062 ns on the same endpoint in release 4.0,
       and the worst of the port goes from +5.551 ns (``reg_rdata[15]``) to
       +2.328 ns. The loss is wire to the spare groups. Six ``_1`` drivers
       on that path now carry 0.043 to 0.056 pF each, and ``_082468_``
       (``sg13g2_nor3_1`` on ``_001915_``) takes 0.965 ns with a 1.102 ns
       slew, against 0.283 ns at 0.009 pF before. The new registers keep
       +3.225 ns (``spare_92_dff_0``) and +4.682 ns of setup. Hold at the
       changed endpoints is at least +0.163 ns (``irq_enable``, +0.164 ns
       in release 4.0) and +0.202 ns at a new register, and the stage's
       worst hold stays +0.049 ns. The layout's report has no slew or
       fanout miss. The integration notes give only release 4.0's port
       margin (5.587 ns in its views)
     - minor
     - none needed for the design. The integration notes ("Register
       revision 3") give release 4.1's register port margin, and a later
       change on the port decode would meet this path first
     - timing of the ECO's layout stage in the layout tool with the flow's
       scenes and parasitics, at ``CORE_PERIOD`` 6.667 and 7.30, and of
       release 4.0's ECO stage at 6.667 (setup and hold at every changed
       endpoint, path with slew and load)
   * - R61
     - the eight-load rule of the ``scan_en`` network and of the clock
       leaves. The multiplexer selects join ``scan_en_c0_l1_5_out`` (5
       loads) and ``scan_en_c0_l0_43_out`` (6 loads). The first is a level
       1 net of column 0, which also drives four level 0 buffers, so one
       select sits a level above the scan enables. The ``scan_en`` report
       of the ECO finds 2,080 nets and 2,079 buffers with none above 8
       loads and passes, worst hold +0.148 ns. It counts the 14,072 ``SCE``
       pins and the 234 test pins only, so the two selects are in none of
       its figures. They keep +0.232 ns of hold and +7.527 ns of setup from
       ``scan_en``. ``clknet_leaf_3_ctrl_clk`` now carries 8 loads, at the
       limit, and ``clknet_leaf_17_ctrl_clk`` 7
     - minor, found sound
     - fixed with R58. The ``scan_en`` report lists each multiplexer
       select with its delay and slack and prints their count, and fails on
       any other load
     - ``scripts/scan_en_report.tcl`` on the ECO's layout (pass); load
       counts and ``scan_en`` paths to the selects in the layout tool
   * - R62
     - whether the ECO is metal-only at every net. The ``COMPONENTS`` of
       the ECO's DEF equal release 4.0's byte for byte (310,337 instances),
       and so do ``PINS``, ``SPECIALNETS``, ``BLOCKAGES``, ``VIAS`` and
       ``NONDEFAULTRULES``. ``NETS`` gains the 24 ``eco3_`` nets and
       changes 27, the 25 rerouted ones and ``spare_101_hi`` and
       ``spare_92_hi``, which keep only their tie cell. The netlists differ
       in exactly the 77 pins of the table. In the GDS the 349 cell layouts
       are unchanged, the top cell's shapes change on Metal1 to Metal4
       alone, and its vias only on Via1 to Via3 (264 placed, 121 removed).
       Metal5, TopMetal1 and the layers from Via4 up are as in release 4.0,
       so seven masks change (Metal1, Via1, Metal2, Via2, Metal3, Via3 and
       Metal4). Found sound
     - minor, found sound
     - none needed. The sign-off counts 51 rerouted nets where the plan
       gives 49, because the two stripped tie nets count too
     - comparison of the two DEFs by section and net; comparison of the two
       GDS files by layer and placed via; sign-off frozen check with
       ``signoff/hatchetfish_jd_eco3.toml`` (pass, 14 of 14 items, 0 cells
       added, removed, resized or moved, 460 s)
   * - R63
     - the ECO's next-state logic against the patched RTL. Over every value
       of their inputs, with the registers matched by function and
       ``scan_en`` at 0, the routed netlist's next states equal the patched
       RTL: overrun (65,536 vectors), overrun enable (4,096),
       ``irq_status`` (8,192), ``done_irq`` (131,072), ``reg_rdata[1]``
       (16,384) and ``reg_rdata[8]`` (4,096), none differing. With
       ``scan_en`` at 1 the two registers take the chain. The same
       comparison on release 4.0's netlist finds 18,415, 1,024 and 8
       differences (overrun, overrun enable, ``reg_rdata[8]``). The
       sign-off's rtl check passes (12,708 of 14,075 registers proved,
       1,367 compare points in ``u_cancel`` and others on 64 random runs of
       20,000 cycles), but its equiv check ends in error. 36 product
       registers of lanes 1 to 3 stay undecided against ``files.synth``,
       which is a new synthesis of the patched RTL and not the netlist that
       the layout came from. The project's proof also ended undecided
       (r47), while the configuration's ``[[retimed]]`` reason says that
       ``make eco3-signoff`` proves the ECO's netlist equal to the patched
       RTL
     - moderate
     - open. The patched RTL is now synthesized like release 4.0
       (with release 4.0's operator choices, 191 of 195 operators built
       alike), which leaves 27 registers undecided, all
       ``product_cross_y`` of lane 1. The equiv check stays in
       ``signoff/pending`` as a fault of the sign-off command, whose solver
       stops at a fixed conflict limit, and the project's own proofs stand
       in (run record r48). The ``[[retimed]]`` reason no longer claims a
       proof. Tried again in r53: with every operator built as release
       4.0's choices tell, and with the time-outs four times as long, the
       same 27 stay; synthesis still plans one 17 x 16 product anew, an
       effect of the overrun logic alone. In r57, with only the builder's
       tap arrays and partial sums under ``[[retimed]]``, the same 27 stay
       and no other register is undecided
     - comparison of the gates of the routed netlists (kit cell functions)
       with the patched RTL's equations, made for this review; sign-off
       with ``signoff/hatchetfish_jd_eco3.toml --only frozen,equiv,rtl`` on
       a copy of the build (frozen and rtl pass, equiv error, 19 min);
       the equiv check alone three ways in r53
