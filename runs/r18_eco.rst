r18: ECO stage after routing
============================

The ECO stage (``make eco``, ``flow/eco.tcl``) follows routing. It reads
the routed database with the wires of the routing stage's extraction (the
slow and fast files of ``flow/extract.tcl``), counts what misses, and makes
the last setup, hold and limit repairs with global routing kept open for
incremental updates. Every cell that the repairs did not add or resize is
locked while the new cells are legalized. The wires of each net whose pins
changed or whose cells were resized or moved are destroyed, and those nets
are routed again, globally and then in detail. Antennas are checked after
routing and repaired if any reappear (up to three rounds), and fill goes
back last. The stage then writes its own database, DEF and netlist without
fill, and is extracted and timed like the routing stage. The GDS, the
sign-off's DEF and the routed checks, the scan flush and the reset check
take their inputs from ``build/flow/eco``.

What counts as a miss:

.. list-table::
   :header-rows: 1

   * - kind
     - miss
     - repair
   * - setup
     - an endpoint with negative slack in any scene
     - sizing only, logic kept (no pin swaps), no cell moved
   * - hold
     - an endpoint with negative slack in any scene
     - up to 50 ps of slack at every corner and mode, as in routing
   * - slew, capacitance, fanout
     - a limit violation, but for the SRAM read data pins, which the SDC
       holds to 0.064 pF and the sign-off lists as accepted
     - the design repair of the earlier stages

Hold is repaired whenever anything is, because setup repair can take hold
slack. Where nothing misses, the stage removes no fill, routes nothing and
writes the design as it read it.

Runs
----

Both runs started from the routed database of r15 and the routing stage's
new extraction of its DEF (``build/r15flow/route``), with four threads.

The first ran with the project's SDC. Nothing missed, so the stage wrote the
design as it read it: its DEF and netlist are byte for byte those of the
routing stage, and so is the SPEF of its extraction.

::

    nothing to fix: the design is written as it was read
    instances added 0, removed 0, resized 0, moved 0
    nets routed again 0
    router violations: no detailed route was run
    run time 9 s

r15 has nothing to fix, so a second run was made on a bad input: the same
database timed with a scratch copy of the functional SDC in which the
period of ``clk`` is 6.50 ns in place of 7.30 and the hold uncertainty is
0.15 ns in place of 0.05. That copy served this demonstration alone and is
not in the repository. Its figures:

.. list-table::
   :header-rows: 1

   * - scene
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, slow
     - -0.108
     - -0.027
     - +0.122
     - +0.323
   * - func, fast
     - +2.030
     - +2.027
     - -0.039
     - +0.061
   * - shift, slow
     - +2.373
     - +2.367
     - +0.222
     - +0.341
   * - shift, fast
     - +5.340
     - +5.339
     - +0.061
     - +0.101

"Before" is the stage's timing as it read the design, "after" the timing of
its output on a new extraction of its DEF. Setup misses fell from 19
endpoints to 6 and hold misses from 37 to none. Sizing alone did not close
the 108 ps setup miss: repair stopped at -0.026 ns on its estimate of the
changed wires, and the extraction read -0.027 ns.

.. list-table::
   :header-rows: 1

   * - change
     - count
   * - hold buffers added
     - 2,435
   * - instances resized (master changed at the end)
     - 173
   * - instances moved, unchanged in size
     - 11
   * - instances removed
     - 0
   * - nets whose wires were destroyed and routed again
     - 4,651
   * - router violations at the end
     - 0
   * - antenna violations after routing
     - 0

Hold repair found 691 endpoints under its 50 ps margin, far more than the
37 that missed, because the scratch SDC raised the hold uncertainty by
0.10 ns everywhere. Detailed routing started from 833 violations and ended
with none after four passes, in 17 s. The stage's script took 88 s, and the
whole make target, with the extraction of the new DEF and its timing, took
4 min 41 s. The run without misses took 9 s in the script and 2 min 44 s in
all, most of it the extraction. The layout tool's own log lines of this run are kept among the
tools' log excerpts.

The output of the bad-input run was then timed with the project's SDC, by
the flow (``flow/report.tcl``) and by the sign-off command (``signoff run
... --only slack,electrical -j 4``, with the ECO stage's DEF and GDS and the
synthesized netlist of r15). Both passed in the sign-off::

    PASS  electrical   19 of 19 items passed, 710 s
    PASS  slack        39 of 39 items passed, 712 s
    figures: period_ns=7.3 setup_slack_ns=0.77382 hold_slack_ns=0.10158

.. list-table::
   :header-rows: 1

   * - scene
     - setup, flow
     - setup, sign-off
     - hold, flow
     - hold, sign-off
   * - func, slow
     - +0.773
     - +0.774
     - +0.423
     - +0.423
   * - func, fast
     - +2.827
     - +2.856
     - +0.161
     - +0.161
   * - shift, slow
     - +2.367
     - +2.368
     - +0.341
     - +0.342
   * - shift, fast
     - +5.339
     - +5.339
     - +0.101
     - +0.102

On this second layout, too, the flow's timing stands within 1 ps of the
sign-off's but for setup at the fast corner in ``func`` (29 ps low), the
case of the output ports that the record "r17: timing correlation with
sign-off" describes.

The project's checks ran on the same output, with the ECO stage's database
and netlist:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan check
     - ``PASS check_scan``
   * - slice check
     - ``PASS check_slices``
   * - floorplan check
     - ``FAIL check_floorplan routed: 3 failed`` (die size, die area and
       the symbol port pins), the same three items as on the routing
       stage's database of r15, whose outline is older than the current
       floorplan
   * - scan flush
     - ``scan flush: 8 passed, 0 failed``
   * - reset check
     - ``reset x: 6 passed, 0 failed``

Not checked
-----------

The stage has not run on a layout that the new clock tree and routing steps
made, since neither was run again. Equivalence of the ECO netlist with the
RTL was not run, although the repairs only size cells and add buffers.
DRC, LVS and the rest of the sign-off were not run on the stage's output.
The stage's handling of DRT-1231 (the router giving up on nets that the ECO
did not touch) did not occur in either run and is untried. Eleven cells moved without a change of
size although repairs were told to move none; which step moved them was not
traced.
