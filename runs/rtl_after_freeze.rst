Changes to the RTL after freeze
===============================

The RTL was frozen at ``d2a9a5f``. Two changes followed, each for a failing
test or goal, and each went through the specification, the model, the unit
benches and the top-level testbench before the layout was run again.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - commit
     - reason
     - change
   * - ``7bad70a``
     - design review R15: the model check
       ``test_noise_16qam_not_detected`` failed (about 80% of 500
       noise-only 16QAM codes detected at the reset threshold)
     - 16QAM codes are tested against ``max(THR, 168)``, QPSK codes against
       ``THR`` as before; one register in the decision unit selects the
       floor, and the test still takes 17 cycles
   * - ``8331d8d``, ``d6dee24``
     - the sign-off goal ``field_cycles_over_bound`` failed: the worst field
       (``wl_1_15``) took 27,867 cycles against 24,000 at four lanes
     - each lane got a second complex multiplier, so match and correlate
       take both chips of a word in a cycle; match 1 and correlate became one
       solver command; factor 2 runs alongside the cancel. The specification
       was changed first and its schedule worked through against the
       requirements (design review R16 to R26)

Results
-------

Measured by the sign-off command's bench, coverage and mutants
(``--only design,bench,coverage,mutants``) on the merged RTL, and by
``make unit`` and ``make model``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``d2a9a5f``
     - after both changes
   * - worst field, ``wl_1_15``, four lanes
     - 27,867
     - 23,531
   * - ``wl_8_8``, ``wl_15_1``, ``wl_none``, ``wl_all``
     - 24,000, 22,842, 16,224, 16,202
     - 19,783, 19,819, 13,582, 13,560
   * - noise-only 16QAM codes detected at ``THR`` 64 (500)
     - 82.4%
     - 3.2%
   * - bench runs
     - 15 of 15 items
     - 15 of 15 items
   * - mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.3%, 99.0%
     - 99.3%, 99.0%
   * - synthesized cells
     - 89,587 (r15)
     - 110,076 (r19)

The worst field meets the bound by 469 cycles (2.0%), short of the aim of 5%
below it (22,800). Factor and solve take 17,472 of its cycles and were not
changed. At five and six lanes the same field misses its bounds (23,087
against 21,600 and 22,547 against 20,000), so four lanes is the only
configuration that meets the bound.

The 16QAM floor costs detection of real 16QAM codes at low SNR. In the
model, at ``THR`` 64, codes at 6, 8 and 10 dB are detected in 47.9%, 69.3% and
85.4% of trials, against 99.7% or more before, and in 95.0% at 12 dB. Two
cases changed their decisions: codes 5 and 14 of ``full_serving`` and the six
16QAM codes of ``full_both`` are no longer detected. Below an amplitude of
about 100 LSB the floor shift of each error term lowers ``Eerr``, and noise
passes more often (5.6% at 80, 8.7% at 32).

Surviving mutants
-----------------

Two mutants survive in every draw so far, as before the changes:

- a shortened status hold-off after a core reset (``jd_handshake_send``,
  bit 0 of ``holdoff + 1`` inverted). It only raises the sender's ready 8
  to 15 cycles early after a core reset. A field needs all 184 chip beats
  after the release before a new status exists, and the sender shares its
  reset with the input buffers and the field controller, so no port-level
  run reaches the early window. A probe run put a 0.5 ns core reset 9 to 15
  cycles after a field's last symbol: the stale acknowledge was high at 5 of
  7 releases, and every status and field came out right with and without
  the mutant. The periphery's unit bench shows it.
- the decision unit's clock gate enable stuck at 1. While the unit is idle
  its free-running clock changes only registers that nothing reads then, so
  only power changes; this was reasoned from the RTL, not proved. An
  assertion that each gated clock stays still while its unit is idle fails
  on this mutant in a copy of the testbench that reads the field
  controller's phase, but the sign-off's bench rules forbid reaching inside
  the design. The same check written as an assertion in ``jd_core`` left the
  mutant alive, because the mutants are simulated from the RTL as synthesis
  reads it, without assertions.
