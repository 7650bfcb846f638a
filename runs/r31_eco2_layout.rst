r31: the metal-only ECO of release 2.1
======================================

r31 is ``make eco2-gds BUILD=build/release21 ECO_BASE=build/flow/eco/eco.odb
THREADS=8`` in the clean checkout of release 2.0's runs r29 and r30, at
commit ``6a84b58``. ``ECO_BASE`` is release 2.0's routed database, which that
checkout had built (its DEF is the one that r29 and r30 signed off), and
``BUILD`` keeps the ECO's folders apart from it. The stage took 3 minutes.

What the ECO has to do
----------------------

In release 2.0 the test pins (SCE) of all 234 clock gates hang on the
``test_mode`` buffer tree, a tree of 69 nets. The ECO must put them on
``scan_en`` without a new cell. The plan (``flow/eco_scan_en.tcl``) found
that the ``scan_en`` tree cannot take 234 more loads. Of its 2,297 nets,
1,970 already have eight loads, the kit's fanout limit, and 48 more reach
Metal4 or above and would change those masks if rerouted. Moving each test
pin to the nearest net with room reached only 20 of the 234 pins within
40 um.

The plan therefore moves whole branches of the ``test_mode`` tree. Eight of
its nets must keep ``test_mode``, because they lead to the two reset
synchronizer bypass muxes (``_081236_`` and ``_081550_``). Below them, two
buffers feed nothing but clock gates and further buffers of the tree.
Their inputs leave ``test_mode`` for the nearest ``scan_en`` net of the
same polarity with room, and their 61 nets follow without a change of net.
One gate (``u_core.u_field_ctrl.u_config_gate``) hangs on a net that keeps
``test_mode``, and its test pin moves on its own:

.. list-table::
   :header-rows: 1

   * - pin
     - old net
     - new net
     - distance (um)
     - gates served
   * - ``rebuffer8377/A`` (an inverter)
     - ``net30151``
     - ``scan_en_branch_0_76``
     - 60.38
     - 232
   * - ``rebuffer31641/A``
     - ``net32007``
     - ``scan_en_branch_0_39``
     - 13.77
     - 1 (``u_count_gate``)
   * - ``u_config_gate.u_cell/SCE``
     - ``net8429``
     - ``net33779``
     - 8.99
     - 1

No ``test_mode`` buffer is left without a load: each of the three old nets
still drives a reset mux or the next buffer of the kept branch, so the
structure check has nothing new to allow. The plan lists every net of the
``test_mode`` tree in ``test_mode_tree.tsv`` of the stage folder.

How the wires were held
-----------------------

``scripts/eco_def.py`` rewires the three pins in release 2.0's DEF. A net
that gains a pin loses its wiring, to be routed again. A net that loses a
pin is routed again too if all its wiring lies on Metal1 to Metal3
(``net32007``, ``net30151``). ``net8429`` has 77 um of Metal4, so its
wiring is trimmed instead: the via stack and the Metal2 wire that led to the
moved pin go, up to its Metal3 wire, which stays. A first try trimmed the
Metal3 wire too and left a bare via pad on Metal3 under the minimum area,
and trimming ``net30151`` left a Metal2 wire over the moved pin that the
new net could not pass at Metal1 spacing; the router reported both.

``flow/eco_route.tcl`` then reads that DEF in a session of its own, turns
the wires of all other 111,853 signal nets (2,001,972 shapes) into special
wires, which the router keeps as drawn, and routes the five nets on Metal1
to Metal3 alone (Metal2 and Metal3 as routing layers). Detailed routing
ended with 0 violations in 20 seconds. ``eco_def.py splice`` copies the new
wiring into the rewired DEF, and ``flow/eco_database.tcl`` writes the
database, DEF and netlist. The written DEF differs from release 2.0's in
the six nets alone; check_antennas found no violation.

.. list-table::
   :header-rows: 1

   * - net
     - change
     - before: Metal2 / Metal3 / Metal4 (um), vias
     - after
   * - ``net32007``
     - loses a pin, rerouted
     - 22.26 / 22.02 / 0, 6
     - 21.42 / 19.20 / 0, 4
   * - ``net30151``
     - loses a pin, rerouted
     - 1.80 / 2.40 / 0, 5
     - 0.84 / 3.36 / 0, 4
   * - ``net8429``
     - loses a pin, trimmed
     - 2.94 / 3.84 / 76.98, 8
     - 0.42 / 3.84 / 76.98, 6
   * - ``scan_en_branch_0_39``
     - gains a pin, rerouted
     - 11.76 / 127.98 / 0, 10
     - 28.62 / 127.14 / 0, 12
   * - ``scan_en_branch_0_76``
     - gains a pin, rerouted
     - 28.98 / 36.96 / 0, 10
     - 90.42 / 36.96 / 0, 12
   * - ``net33779``
     - gains a pin, rerouted
     - 36.60 / 121.32 / 0, 11
     - 37.44 / 120.48 / 0, 15

Masks
-----

The ECO changes Metal1 (via pads), Via1, Metal2, Via2 and Metal3. The
sign-off's frozen check against release 2.0's routed DEF
(``signoff run signoff/hatchetfish_jd_eco2.toml ... --only frozen``, 285 s)
passed 15 of 15 items:

::

   PASS  frozen       15 of 15 items passed, 285 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

The items are base layers, placement, clock tree, ports, pins, pin order and
outline, and the layers Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2, each with 0 changes.

Timing in the flow
------------------

The flow's own timing on OpenROAD's extraction of the ECO's DEF equals
release 2.0's in every scene (``scenes.txt`` of both stages):

::

   func_slow   setup +0.170 hold +0.211
   func_fast   setup +2.547 hold +0.086
   shift_slow  setup +1.879 hold +0.211
   shift_fast  setup +5.155 hold +0.086

The 384 capacitance violations of both are the SRAM read-data pins, which
the configurations hold to the SDC's limit (``[[timing.macro_pin]]``).

The ``scan_en`` tree afterwards
-------------------------------

``make eco2-scan-en`` (``scripts/scan_en_report.tcl``) times ``scan_en``
unheld at the slow corner of ``shift`` with the flow's extraction. On this
layout it read:

::

   scan_en tree: 2358 nets, 0 above 8 loads
   most loads: 8 on scan_en_branch_2_10
   largest load: 0.4974 pF on scan_en
   slowest slew: 2.103 ns at the driver of scan_en_branch_0_923
   clock gate test pins reached from scan_en: 234 of 234
   delay from scan_en to a test pin: 3.896 to 15.517 ns, the latest at u_core.u_solver.g_lane[3].u_lane.g_entry[29].u_gate.u_cell/SCE

The largest load is the port's own net (0.497 pF of wire), and the slowest
slew lies on a net that the ECO did not touch; both are release 2.0's. The
long delay comes from the former ``test_mode`` chains, which the flow
buffered as a static net along the lanes: the deepest gates sit 27 nets
below the moved inverter ``rebuffer8377``. On release 2.0's layout the same report fails, with
0 of 234 test pins reached from ``scan_en``. The figure is given to
integration in the integration notes ("Scan").

Not done here
-------------

The moved pins were chosen by distance and room alone; no plan that cuts
the ``test_mode`` tree lower, with shorter ``scan_en`` delay but more
rerouted nets, was tried.
