r47: release 4.1's metal ECO on release 4.0's layout (not signed off)
=====================================================================

Commit d693243 (stage and table) with the bench patch of 633ce3a.
Release 4.0's database was rebuilt from the RTL with make gds; its timing
matches r41 (func_slow setup +0.045 ns, func_fast hold +0.049 ns). Then
make eco3-src eco3-synth eco3-layout eco3-gds ran the metal ECO on a copy
of that routed database::

   eco_spares: 77 pins rewired, 24 nets made, 49 nets to route, 2 left with one pin (spare_101_hi, spare_92_hi); cells 310337, nets 113918 -> 113942
   eco_splice: wiring of 49 nets spliced in

The router left no violation on the 49 nets, which were routed on Metal1 to
Metal4 with Via4 and above held. Timing of the flow's own extraction after
the ECO, against release 4.0's:

.. list-table::
   :header-rows: 1

   * - scene
     - release 4.0 setup / hold (ns)
     - release 4.1 setup / hold (ns)
   * - func_slow
     - +0.045 / +0.129
     - +0.045 / +0.129
   * - func_fast
     - +2.272 / +0.049
     - +2.272 / +0.049
   * - shift_slow
     - +1.320 / +0.129
     - +1.319 / +0.129
   * - shift_fast
     - +4.543 / +0.049
     - +4.543 / +0.049

Extra DRC rules
---------------

make eco3-drc-extra ran the sign-off command's DRC with the kit's extra
rules on the ECO's GDS (sha256 of the GDS kept in the build folder): PASS,
862 KLayout rules, 0 violations, 4,692 s on eight jobs. Density was not
checked and the SRAMs are black boxes, as in r42.

Bench and RTL checks
--------------------

signoff run signoff/hatchetfish_jd_eco3.toml --only lock,design,bench
with the folded bench: lock, design and bench PASS (16 of 16 items, 12
runs). The registers run met every writing order of the four meeting cases
(for instance "clear bit 0: 4 write first, 2 same cycle, 2 arrival first"),
and the ctrl_reset run dropped 4 statuses in a core reset and delivered 4
across it. On release 4.0's RTL with only ID raised to revision 3, the
patched bench fails in both runs that hold the new checks ("IRQ_ENABLE bits
1:0 only, register 14 reads 00000000, expected 00000002"; ctrl_reset reads
IRQ_STATUS 1 where 3 is expected). An earlier run with the two new checks as
runs of their own (14 runs) passed coverage and mutants (3 of 3 and 2 of 2
items, survivor 13 in the status hold-off as in release 4.0) but failed the
limit of 12 bench runs, which the fold mends; coverage and mutants were not
run again on the folded bench.

Open
----

- The project's proof of the ECO's routed netlist against the patched RTL
  ended INCONCLUSIVE (exit 2) with the patched synthesis stages as hints:
  1,146 compare points undecided when its 2,400 s budget ran out. An earlier
  try with release 4.0's stages as hints found no compare points. Neither
  is a pass.
- The scan flush, capture test, reset check, scan check and scan_en
  report do not yet follow a spare flip-flop behind a spare multiplexer
  used as scan multiplexer, so chain 7 (179 flip-flops) is not yet checked
  on the ECO's netlist.
- The sign-off command has not run in full on either ECO configuration, so
  release 4.1 is not signed off; no record or release run was made.
