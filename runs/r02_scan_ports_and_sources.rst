r02: scan port constraints and the sources of equivalence
=========================================================

Two failures in one round decided how the scan ports are constrained in
functional mode and which sources the equivalence check reads.

Scan ports in functional mode
-----------------------------

The first ``func.sdc`` gave ``scan_in`` and ``scan_out`` the stream budgets of
their chain's clock. Sign-off's early run refused that, because the locked
limits give these ports no budget in functional mode::

    FAIL  sdc          21 of 23 items passed, 168 s
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more:
            no [[timing.port]] gives input_ns

The ports are now bounded like asynchronous ports, with ``set_max_delay 7.30
-ignore_clock_latency`` and no hold check. The timer's own ``check_setup``
then lists the first scan input of each chain as unconstrained, although the
bound gives it a slack (6.945 ns in this run), so ``flow/timed.tcl`` counts
an endpoint as timed when it has a finite slack. An early run on the placed
design of r07 then passed every item that an early run judges::

    PASS  exceptions   3 of 3 items passed, 141 s
    PASS  constrained  19 of 19 items passed, 142 s
            note: timed by set_max_delay alone, with no port budget: ctrl_rst_n, rst_n
    PASS  sdc          23 of 23 items passed, 142 s
    SIGNOFF PARTIAL hatchetfish_jd (not signed off): 4 passed

That run used a configuration of the flow's own in the build folder, because
``signoff/hatchetfish_jd.toml`` did not exist yet.

Sources of equivalence
----------------------

The equivalence check failed with a difference at the read enable of the
``u_symbol`` SRAM (its lines are kept with the tools). The RTL had changed in
the minute between synthesis and the writing of the reference netlist, so the
two sides were built from different sources. The
synthesis step now copies the sources into its own folder, and the reference
is written from that copy. The next check (r03) was equivalent.
