Integration notes
=================

HATCHETFISH-JD is delivered as one hard block, ``hatchetfish_jd``, with its
GDS, LEF abstract, Liberty timing models, netlists, SPEF and SDC. The modem
top places it as a macro between the channel estimator to the north and the
demapper to the south, drives its two clocks and two resets, and runs its
supply grid over it on TopMetal2. Ports and registers are specified in the
interface document, and the block's clocking in the specification (sections
Clocks, resets and modes, and Timing plan).

The figures come from run r21, the release run of release 1.0, and from the
views made of its layout, unless they name another run. Release 1.1 (run
r24) has the same layout, and its views gave the same figures. Release 2.0
has a new layout; its power and clock figures are those of runs r29 and r30
and of the views of r30, as the tables name. Release 2.1 is a metal-only ECO
of release 2.0's layout. Release 3.0 is a new layout from the RTL at the
same outline, pins and pin order; its figures are those of runs r36 to r39
where a table or a sentence names them. Release 4.0 is again a new layout
from the same RTL, outline, pins and pin order, closed at 6.667 ns; it
signs off as the 137 MHz block and as the 150 MHz grade, and its figures
are those of runs r41 to r46.

Outline and pins
----------------

The die is 4,339.20 x 1,084.86 um and is fixed. The core stands 10.08 um
inside the east and west edges and 11.34 um inside the north and south edges.
The origin is the south-west corner. The block must be placed in R0, the
only orientation that keeps each interface on the edge that faces its
neighbour.

Every signal pin is a rectangle that abuts the die edge. The exact positions
are those of the LEF abstract.

.. list-table::
   :header-rows: 1
   :widths: 10 12 48 30

   * - edge
     - layer
     - ports
     - stretch
   * - north
     - Metal2
     - ``chip_valid``, ``chip_ready``, ``chip_data[47:0]``, ``desc_valid``,
       ``desc_ready``, ``desc_data[31:0]`` (84 pins)
     - above the west end, clear of the north SRAM row
   * - south
     - Metal2
     - ``sym_valid``, ``sym_ready``, ``sym_data[39:0]`` (42 pins)
     - west of the symbol SRAM (``u_symbol``)
   * - west
     - Metal3
     - ``clk`` at the middle of the edge, ``ctrl_clk`` 20 um below it
     -
   * - west
     - Metal3
     - ``rst_n``, ``ctrl_rst_n``, ``reg_req``, ``reg_ack``, ``reg_write``,
       ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``,
       ``done_irq``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]`` (96 pins)
     - along the edge

The east edge has no pins.

Supplies and the chip grid
--------------------------

``VDD`` and ``VSS`` are pins on TopMetal1. They are straps 3.0 um wide at a
pitch of 50.4 um that run north to south over the whole core, alternating
between the two nets. In run r21 ``VDD`` had 86 straps and ``VSS`` 85. Inside the block the
straps feed Metal5 straps over the SRAMs and the Metal1 rails of the cell
rows. Nothing of the block is drawn on TopMetal2.

The chip grid joins the block only from TopMetal2, with TopVia2 cuts on the
TopMetal1 straps. Its TopMetal2 straps over the block must run east to west,
so that each of them crosses every TopMetal1 strap of its net. The drop
inside the block was measured with every strap fed at its pin shapes, which
assumes this arrangement.

The requirements allow a static drop of 3% per rail for the chip, shared
between the levels because their drops add. The block uses the following
part of it.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 16 24

   * - figure
     - r21
     - r29 (release 2.0)
     - r38 (release 3.0)
     - r44, r43 (release 4.0, 137 / 150 MHz)
   * - power on the sustained workload
     - 106.0 mW
     - 63.7 mW
     - 63.3 mW
     - 64.6 mW / 70.6 mW
   * - drop on the worst rail inside the block
     - 0.733 mV (0.06%), VSS
     - 0.570 mV (0.05%)
     - 0.946 mV (0.08%), VSS
     - 0.608 mV (0.05%) / 0.665 mV (0.06%), VDD
   * - drop on VDD inside the block
     - 0.459 mV (0.04%)
     -
     - 0.482 mV (0.04%)
     - 0.608 mV (0.05%) / 0.665 mV (0.06%)

The rest of the 3%, that is 2.94% per rail in run r21, is left for the chip
grid and the package down to the TopMetal1 straps.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - clock
     - ``func``
     - ``shift``
     - serves
   * - ``clk``
     - 7.30 ns (137 MHz); 6.667 ns (150 MHz) in the faster grade
     - 20 ns (50 MHz)
     - everything but the register block
   * - ``ctrl_clk``
     - 16.276 ns (61.44 MHz)
     - 20 ns (50 MHz)
     - register block

The two clocks are asynchronous to each other, and the top must give each
its own tree. The setup uncertainty is 0.22 ns and the hold uncertainty
50 ps in both modes. Inside the block ``clk`` runs from its pin along a
trunk of ``sg13g2_buf_16`` cells to the centre of the lane array, where its
tree starts. The SRAMs are clocked earlier than the registers on purpose,
because their reads bind.

The port budgets count from the mean clock arrival at the block's
registers, so the top must clock its registers on these paths about one
block insertion delay after the edge reaches the block's clock pin. The
Liberty models give the insertion as clock tree arcs on ``clk`` and
``ctrl_clk``. The views check reports the arrivals below, measured from the
clock pin with no driving cell, midway between the early and the late
arrival. The port registers are those that take or drive a port with a
budget.

.. list-table:: Clock insertion delay in ns, views of run r39 (release 3.0), ``func``
   :header-rows: 1
   :widths: 14 18 14 24 12 18

   * - clock
     - corner
     - mean
     - port registers
     - skew
     - SRAMs
   * - ``clk``
     - slow
     - 3.095
     - 2.246 to 3.147
     - 0.902
     - 2.664 to 2.739
   * - ``clk``
     - typical
     - 1.996
     - 1.441 to 2.049
     - 0.609
     - 1.704 to 1.766
   * - ``clk``
     - fast
     - 1.378
     - 1.001 to 1.437
     - 0.435
     - 1.180 to 1.230
   * - ``ctrl_clk``
     - slow
     - 0.403
     - 0.399 to 0.406
     - 0.006
     -
   * - ``ctrl_clk``
     - typical
     - 0.260
     - 0.257 to 0.263
     - 0.005
     -
   * - ``ctrl_clk``
     - fast
     - 0.183
     - 0.180 to 0.185
     - 0.005
     -

In the views of run r30 (release 2.0) the mean of ``clk`` at the slow
corner was 3.156 ns, with the port registers from 2.349 to 3.234 ns and
the SRAMs from 2.794 to 2.861 ns, and that of ``ctrl_clk`` 0.427 ns.

The port registers of ``clk`` include the clock pins of the two request
gates that ``chip_valid`` and ``desc_valid`` reach, which are clocked about
0.8 ns before the registers; without them the span is that of the
registers. In run r21 the mean of ``clk`` at the slow corner was 2.837 ns,
with the port registers from 2.777 to 2.896 ns.

In run r39, 265 registers or gates took or drove a budgeted port on ``clk``
and 68 on ``ctrl_clk`` (263 and 52 in r21). The sign-off reports a mean
arrival of 3.196 ns for ``clk`` at the slow corner in run r38 (3.258 ns in
r29, 2.941 ns in r20). That figure includes the ``sg13g2_buf_4`` driving
cell that the SDC puts on the clock pin, about 0.1 ns there, and is not the
insertion from the pin.

The clock pins loaded the top's tree with 44 fF (``clk``) and 55 fF
(``ctrl_clk``) at the slow corner in run r15; the release was not measured.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ctrl_rst_n`` the ``ctrl_clk``
domain. Both are asynchronous and active low. Assertion takes effect at once,
and release passes through a two-flip-flop synchronizer, so it takes effect
after two edges of the domain's clock. Either reset may be asserted alone, in
any order and in mid-traffic. The resets have no budget. Inside the block
they are bounded to one core period from the pin, with no hold check.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset alone
     - seen at the ports
   * - ``rst_n``
     - ``chip_ready``, ``desc_ready`` and ``sym_valid`` are low while the
       reset is asserted and in the cycle in which the synchronized reset is
       released. The field in progress and both field buffers are dropped,
       so ``sym_data`` can stop without a last-symbol mark. The register port
       keeps working, and ``done_irq`` and the registers keep their values.
       No field starts until a configuration transfer has arrived, and the
       first field completed after the reset reports a count of 1 in
       ``LAST_FIELD``.
   * - ``ctrl_rst_n``
     - ``reg_ack`` stays low and ``done_irq`` falls while the reset is
       asserted. The registers return to their reset values. The field in
       progress sends all its symbols, and no further field starts until the
       reset has ended and that field's status has crossed, so both streams
       stop once both buffers are full. The core keeps its
       configuration until the first transfer after the reset has crossed,
       and fields that start after that use the threshold and floor that it
       carries, the reset values unless a write came first (interface
       document, "Configuration transfer"). A status
       transfer that the reset cut short can set ``IRQ_STATUS[0]`` once more
       after the reset.

In ``shift`` the tester holds both resets released, and ``test_mode``
bypasses the synchronizers.

Crossings
---------

Every port belongs to one clock, given in the interface document, and the
top must time it against that clock only. The block has two crossings inside
it, both four-phase handshakes with two-flip-flop synchronizers on request
and acknowledge and data held while the request is high: the configuration
from ``ctrl_clk`` to ``clk`` and the field status back. Each is bounded to
one core period in the block's SDC (7.30 ns, or 6.667 ns in the 150 MHz
grade), without clock latency and without hold checks.
They do not appear in the timing models. No path may be added at the top
between a port on ``clk`` and a port on ``ctrl_clk``.

Port budgets
------------

The top owns the part of each period outside the block, and the block the
rest. Budgets count from the mean clock arrival at the block's registers.
Inputs are driven by an ``sg13g2_buf_4`` and outputs see 15 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 14 22

   * - ports
     - clock
     - input delay
     - output delay
     - mode
   * - ``chip_*``, ``desc_*``, ``sym_*``
     - ``clk``
     - 0 to 2.92 ns
     - 0 to 3.29 ns
     - ``func``
   * - ``reg_*``, ``done_irq``
     - ``ctrl_clk``
     - 0 to 8.1 ns
     - 0 to 8.1 ns
     - ``func``
   * - every port with a clock
     - both
     - 0 to 8.0 ns
     - 0 to 8.0 ns
     - ``shift``

The views check reads the Liberty models at each corner and holds every
budgeted port to them. The period of ``clk`` in ``func`` is the grade's
``CORE_PERIOD``, or the limits' period where the configuration sets none.
For an input, the setup arc plus the late mean arrival must not exceed the
period less the setup uncertainty and the input budget, and the hold arc
must not exceed the early mean arrival less the hold uncertainty. For an
output, the late clock-to-output arc, derated by the SDC's 1.05, less the
early mean arrival must not exceed the period less the setup uncertainty and
the output budget, and the early arc, derated by 0.95, must exceed the late
mean arrival by the hold uncertainty. The tables are
read at 0.1 ns transition on data and clock pins and at the 15 fF load. No
credit is taken for clock reconvergence. In run r15 the check gave
``chip_ready`` 0.18 ns less setup margin than the block's own timing at the
slow corner, 0.15 ns of it that credit, and ``chip_valid`` 6 ps less; this
was not compared again for the release.

.. list-table:: Worst port margins in ns, run r21, ``func``
   :header-rows: 1
   :widths: 46 14 20 20

   * - ports
     - clock
     - setup (slow)
     - hold (fast)
   * - ``chip_valid``, ``chip_data``
     - ``clk``
     - 0.920
     - 0.096
   * - ``chip_ready``
     - ``clk``
     - 2.724
     - 0.122
   * - ``desc_valid``, ``desc_data``
     - ``clk``
     - 0.427
     - 0.123
   * - ``desc_ready``
     - ``clk``
     - 2.829
     - 0.094
   * - ``sym_ready``
     - ``clk``
     - 1.060
     - 0.115
   * - ``sym_valid``, ``sym_data``
     - ``clk``
     - 2.133
     - 0.148
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``ctrl_clk``
     - 5.809
     - 0.101
   * - ``reg_ack``, ``reg_rdata``, ``done_irq``
     - ``ctrl_clk``
     - 7.118
     - 0.163

Every budgeted port met its budget at every corner in both modes in run r21
and in the views of runs r30 and r39; the margins of release 3.0 are given
with its release paragraph below.

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains, and each chain
stays in one clock domain. ``scan_out`` is tied low in the RTL, and the
layout connects each chain's last flip-flop in its place. Both ends of every
chain lie near the west edge.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 30 22

   * - chains
     - clock
     - flip-flops, r21
     - flip-flops, r29 and r38 (releases 2.0 and 3.0; release 4.0 alike in r48)
     - flip-flops, r48 (release 4.1)
   * - 0 to 6
     - ``clk``
     - 1,980 to 1,981 each
     - 1,985 each
     - 1,985 each
   * - 7
     - ``ctrl_clk``
     - 145
     - 177
     - 179

In ``shift`` both clocks run at 50 MHz from the tester, ``test_mode`` is
held at 1 and ``scan_en`` is 1 while the chains shift. For capture
``scan_en`` falls to 0 and ``test_mode`` stays at 1. In ``func`` both must
be held at 0. ``scan_en`` selects the scan input of every flip-flop and
drives the test pin of each of the 234 clock gates, so every gate is open
while the chains shift and follows its enable in capture. A bank whose
enable is low then keeps its value, so scan patterns can test the enable
logic of the gates. ``test_mode`` only bypasses the reset synchronizers,
and the top must treat it as a static pin. Fields are processed exactly
with ``test_mode`` at 1 and ``scan_en`` at 0 (see the interface document).
Spare flip-flops (section "Spare cells") are on no chain. In release 4.1 the
registers of ``IRQ_STATUS[1]`` and ``IRQ_ENABLE[1]`` are two spare flip-flops
without a scan input. Each sits behind a spare multiplexer whose select is
on the ``scan_en`` network and which takes the chain on ``A1``, so both
shift on chain 7 like its scan flip-flops.

Each capture edge pulses one clock: ``clk`` first, then ``ctrl_clk``. The
crossings between the clocks are live paths in capture, and ``clk`` reaches
its flip-flops about 2.7 ns after ``ctrl_clk`` reaches its own (mean
register arrival 3.105 against 0.396 ns at the slow corner, views of r44).
An edge on both clocks at once would let new values from ``ctrl_clk``
flip-flops reach the first synchronizer stages and the handshake data
registers on ``clk`` ahead of their own edge, where ATPG predicts the old
value.

``scan_en`` is not a static pin. Each gate's latch takes its test pin while
``clk`` is low and closes at the rising edge, so a change of ``scan_en``
must have settled at every gate's test pin, latch setup included, before
the capture edge reaches that gate, and again before the first shift edge
after capture. From release 3.0 the ``shift`` constraints time ``scan_en``
as an input with the shift budget against both clocks: it must settle at
the block's pin within 8.0 ns after a rising edge of ``clk`` or
``ctrl_clk`` as the block's mean register arrival sees it, and hold until
that edge, at 50 MHz; the block then meets setup and hold at every scan
enable and every test pin, at every corner. Both transitions are timed
alike, so a fall for capture and a rise for unload each take one tester
cycle. The ``shift`` Liberty models carry ``scan_en``'s setup and hold arcs
against both clocks.

Inside the block ``scan_en`` drives a network built for it: a spine of
twelve repeaters along the long axis from the pin and a tree under each
(floorplan document, "Scan enable"). On release 3.0's layout (run r36,
which r38 rebuilt byte for byte):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - release 3.0 (r36)
   * - buffers, nets, most loads on a net
     - 2,083, 2,084, 8
   * - delay from the pin to a scan enable, slow corner
     - 0.694 to 3.124 ns
   * - delay from the pin to a clock gate's test pin, slow corner
     - 0.805 to 3.122 ns
   * - slowest slew, largest net
     - 0.418 ns, 0.257 pF
   * - worst setup slack from ``scan_en`` in ``shift``
     - 6.642 ns (slow corner), at the lane array gate's test pin
   * - worst hold slack from ``scan_en`` in ``shift``
     - 0.135 ns (fast corner)

In release 2.1 ``scan_en`` reached the gates through the former
``test_mode`` buffer chains in up to 15.517 ns with slews up to 2.103 ns,
and neither mode timed it (r33); the tester had to keep it a whole cycle
ahead of the edge.

``make scan-flush`` shifts a pattern through every chain of a netlist
(``NETLIST``, by default the routed one).

Spare cells
-----------

From release 3.0 the block holds 107 groups of spare cells for metal-only
fixes, 1,391 cells in all (floorplan document, "Spare cells"). Each group
has two NAND2, two NOR2, two inverters, an AOI21, a 2-to-1 multiplexer, an
XOR2, a buffer, a resettable flip-flop (``sg13g2_dfrbp_1``) and a tie-high
and a tie-low cell. Inputs are tied (the flip-flop's clock and data low,
its reset high), outputs are open, and every spare cell is fixed and
``dont_touch``. Instances are ``spare_<n>_<role>``; ``runs/r36_spares.tsv``
gives each group's region and grid point.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - region
     - groups
     - pitch
   * - lane array and the solver's control (x 480 to 1,960 um, y 10 to
       580 um)
     - 85
     - 160 x 126 um
   * - the rest of the standard-cell area
     - 22
     - 300 x 280 um

The spares are leakage only: their clocks and inputs are tied, so the
workload does not switch them. The sign-off's structure and timing checks
pass with them and name none; the layout's own checks (the timed check of
the placement step, the scan check and the scan flush) list each spare
flip-flop by name as on no chain with its clock tied.

A later metal-only fix uses a group by cutting the inputs it needs from the
tie nets, wiring them and the spare's output into the changed logic, and
routing those nets with the others held. Its sign-off configuration freezes
what must not change, as release 2.1's did: ``[frozen]`` with ``start`` at
release 3.0's routed DEF, ``keep`` naming ``base_layers``, ``placement``,
``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``,
``layers`` naming the metal and via layers that the fix leaves alone, and
``except`` naming the spare instances whose connections change, for example
``except = ["spare_12_nand2_0", "spare_12_tielo"]``, with a reason. A spare
flip-flop that a fix uses must have its clock joined to a leaf net of its
domain's tree and its hold timed like any register.

Channel estimator and demapper
------------------------------

After ``rst_n`` is released, the channel estimator must start both of its
streams at a field boundary, because the block takes the next chip beat and
the next descriptor word as the start of a new field.

The demapper must start a field at the first-symbol mark (``sym_data[38]``)
and discard any unfinished field when it sees a new mark, because a core
reset can end a field without the last-symbol mark (``sym_data[37]``).
Excluded codes send zeros. The demapper may hold ``sym_ready`` low at any
time.

Control software
----------------

The modem's software configures the block through the register port. From
release 1.2 (ID revision 2) ``CONFIG[31:16]`` holds ``FLOOR``, the lowest SNR
threshold that a 16QAM code is tested against, in the units of ``THR``. Its
reset value of 168 gives the decisions of release 1.1, so software that never
writes it needs no change. A write of ``CONFIG`` takes effect from the next
field that starts after the word has crossed to the core, and ``THR`` and
``FLOOR`` always come from the same write. A control reset returns ``CONFIG``
to 0x00A80040, and the core keeps its copy until that value has crossed. The
interface document gives the rule and the outcomes. Release 1.1 reads
``CONFIG[31:16]`` as 0 and applies a fixed floor of 168.

Release 1.2 is a functional ECO of the release 1.1 layout. Its ports, pin
shapes, pin order and outline are those of release 1.1, and its clock tree
differs only by the new flip-flops and four copies of leaf buffers, as the
sign-off's ``frozen`` check of run r25 found. ``reg_wdata[31:16]``, which
release 1.1 leaves unread, now have input buffers and timing arcs. ``make
eco1-handoff`` builds the views of the ECO'd block into
``build/handoff_eco1``. Built from run r25, its LEF abstract differed from
release 1.1's only in antenna areas, ``make check-views`` with the ECO's
configuration passed all 52 items, and the insertion delay of ``ctrl_clk``
rose from 0.364 to 0.381 ns at the slow corner (port skew 0.044 ns), that
of ``clk`` from 2.837 to 2.839 ns.

Release 2.0 is a new layout of the same ports, pin shapes, pin order and
outline, with the floor in the RTL and the register banks clock gated
(release notes). Its views, built by ``make handoff`` from the release run
r30, passed ``make check-views`` with all 52 items. Its power on the
sustained workload is 63.68 mW and its worst static drop 0.570 mV (0.048%)
(run r29). The 234 clock gates deepen the tree of ``clk``: at the slow
corner the mean register arrival from the pin is 3.156 ns (2.837 ns in r21),
``ctrl_clk`` 0.427 ns, and the SRAM clock pins 2.794 to 2.861 ns. The
port registers of ``clk`` span 2.349 to 3.234 ns, because ``chip_valid`` and
``desc_valid`` end at the request gates of the two data memories, whose
clock pins are reached before the registers (design review R28). Those two
ports keep the least margin to their budgets, 0.569 and 0.299 ns at the
slow corner.

Release 2.1 is a metal-only ECO of release 2.0's routed layout. It puts the
test pin of every clock gate on the ``scan_en`` buffer tree (section Scan)
and adds, removes, resizes or moves no cell. Its
ports are those of release 2.0. Its GDS is made at its own commit (release
notes).

Release 3.0 is a new layout from the RTL with the same ports, pin shapes,
pin order and outline. The GDS to hand over is
``build/flow/eco/hatchetfish_jd.gds``, which ``make gds`` writes, and its
views are those that ``make handoff`` builds from the release run r39.
They passed ``make check-views`` with all 52 items. Its power on the
sustained workload is 63.26 mW and its worst static drop 0.946 mV (0.079%)
(run r38). At the slow corner the mean register arrival of ``clk`` from the
pin is 3.095 ns, ``ctrl_clk`` 0.403 ns, the SRAM clock pins 2.664 to
2.739 ns and the port registers of ``clk`` 2.246 to 3.147 ns (views of
r39). The least margins to the port budgets are hold margins at the fast
corner, 0.050 ns on ``scan_in`` in ``shift`` and 0.072 ns on
``chip_data``; the least setup margin is 0.677 ns on ``chip_valid`` at the
slow corner. ``scan_en`` meets its shift budget against ``clk`` with a
setup margin of 6.800 ns at the slow corner and a hold margin of 0.103 ns
at the fast corner.

Release 4.0 is a new layout from the same RTL, ports, pin shapes, pin order
and outline, closed at 6.667 ns. One GDS, ``build/flow/eco/hatchetfish_jd.gds``
from ``make gds``, serves both grades; each grade has its own views, built
by ``make handoff SIGNOFF_CONFIG=signoff/hatchetfish_jd.toml`` (137 MHz) or
``SIGNOFF_CONFIG=signoff/hatchetfish_jd_150.toml`` (150 MHz) from that
grade's sign-off run, and each set passed ``make check-views`` with all 60
items (views of r44 and r43). The Liberty models of the two grades are
alike; the SDC files carry the grade's period, and ``sdc/core_period.sdc``
must be read before them. Power on the sustained workload is 64.57 mW at
137 MHz and 70.61 mW at 150 MHz, and the worst static drop 0.608 mV
(0.051%) and 0.665 mV (0.055%), both on VDD (r44, r43). At the slow corner
the mean register arrival of ``clk`` from the pin is 3.105 ns, ``ctrl_clk``
0.396 ns, the SRAM clock pins 2.682 to 2.733 ns and the port registers of
``clk`` 2.319 to 3.183 ns, at both grades.

.. list-table:: Least port margins of release 4.0, views of r44 and r43 (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - margin
     - port, corner
     - 137 MHz
     - 150 MHz
   * - setup, ``func``, inputs on ``clk``
     - ``chip_valid``, slow
     - 0.931
     - 0.298
   * - setup, ``func``, outputs on ``clk``
     - ``sym_data``, slow
     - 2.201
     - 1.568
   * - hold, ``func``, on ``clk``
     - ``chip_data``, fast
     - 0.045
     - 0.045
   * - setup and hold, ``func``, register port on ``ctrl_clk``
     - ``reg_addr`` slow, ``reg_wdata`` fast
     - 5.587, 0.100
     - 5.587, 0.100
   * - hold, ``shift``
     - ``scan_in``, fast
     - 0.043
     - 0.043
   * - ``scan_en`` against ``clk``, setup (slow) and hold (fast)
     - ``scan_en``
     - 6.922, 0.107
     - 6.922, 0.107

Only the setup margins of ports on ``clk`` in ``func`` depend on the grade,
each by the 0.633 ns between the periods; ``chip_valid`` is the port that a
later input would break first, since its request gate is clocked about
1 ns ahead of the registers (design review R46).

Register revision 3
~~~~~~~~~~~~~~~~~~~

Release 4.1 is a metal-only ECO of release 4.0 that brings the register
block to revision 3. It adds the overrun flag ``IRQ_STATUS[1]`` and its
enable ``IRQ_ENABLE[1]`` and leaves the port list as it is (interface
document, "Registers"). A driver that serves both releases reads
``ID[15:8]`` to know whether the overrun bit exists. At revision 3 it does,
and at revision 2 bit 1 of both registers reads 0 and ignores writes. The
procedure of the interface document ("Registers") writes back to
``IRQ_STATUS`` the value that it read there, so at revision 2 it writes
bit 0 alone, and it serves both.

The interrupt wiring does not change. ``done_irq`` is still one level
output, active high and driven by a register on ``ctrl_clk``, with the
clock and budget given in `Port budgets`_. An overrun reaches the interrupt
controller on the same line when ``IRQ_ENABLE[1]`` is set, and the driver
tells the cause from ``IRQ_STATUS``. The new paths reach the spare groups
over longer wires, so the register port's worst setup margin at the slow
corner falls to 2.328 ns (``reg_addr[7]`` into the ``done_irq`` register,
the flow's timing of the ECO stage, design review R60), and to 2.363 ns in
the views of both grades (r52), still well inside the port's budget.

Keep-outs
---------

The LEF obstructs Metal1 to TopMetal1 over the whole outline. The top may
cross the block on TopMetal2 only and must place no cell inside the outline.
Wires reach the pins from outside the outline on the pin's own layer. A
channel along the north, south and west edges must be left for the top's
buffers and pin access. The LEF gives each pin its antenna areas, so the
top's router can account for the gates and diodes behind it.

Hand-off views
--------------

``make handoff`` builds every view from the routed DEF and GDS of one layout
folder at the grade of one sign-off configuration. Nothing that it writes is
committed. The GDS of release 3.0 is that of ``build/flow/eco``; release
2.1's views were built at its own commit from its ECO layout.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - variable
     - default
     - use
   * - ``HANDOFF_SOURCE``
     - ``build/flow/eco``
     - folder of the last layout stage
   * - ``SIGNOFF_CONFIG``
     - ``signoff/hatchetfish_jd.toml``
     - sign-off configuration of the grade, such as
       ``signoff/hatchetfish_jd_150.toml`` for the 150 MHz grade
   * - ``SIGNOFF_RUN``
     - empty
     - a sign-off output folder, such as ``build/signoff/hatchetfish_jd``,
       whose netlists and parasitics are delivered
   * - ``HANDOFF``
     - ``build/handoff/NAME``
     - output folder, by default named after the configuration file

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - view
     - file
     - source
   * - GDS
     - ``gds/hatchetfish_jd.gds``
     - the GDS of the layout folder, merged with the kit's cell and SRAM
       layouts
   * - LEF
     - ``lef/hatchetfish_jd.lef``
     - written from the DEF
   * - Liberty
     - ``lib/hatchetfish_jd_MODE_CORNER.lib``
     - one session for each mode and corner, with the SPEF of that corner
   * - netlist
     - ``netlist/hatchetfish_jd.v``, ``netlist/hatchetfish_jd.pg.v``
     - the sign-off run's, or written from the DEF without fill cells
   * - SPEF
     - ``spef/hatchetfish_jd_CORNER.spef``
     - the sign-off run's, or the flow's own extraction
   * - SDC
     - ``sdc/hatchetfish_jd_MODE_CORNER.sdc``, ``sdc/func.sdc``,
       ``sdc/shift.sdc``, ``sdc/core_period.sdc``
     - the constraints as read at each corner, their sources, and the core
       period of the grade

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` and the modes ``func`` and ``shift``. ``sources.txt``
holds the checksums of the inputs, the core period and its configuration,
and says where the netlists and parasitics came from. With ``SIGNOFF_RUN``
the target stops unless that run read the DEF of ``HANDOFF_SOURCE``. The
sign-off's parasitics are extracted once and scaled to each corner. The
flow's own extraction has one nominal set of rules, so without
``SIGNOFF_RUN`` the three SPEF files are the same nominal extraction and the
slow and fast models carry nominal wires. The release views must therefore
be built with ``SIGNOFF_RUN``.

The core period is ``CORE_PERIOD`` of the configuration's modes, which must
all set it to the same value, so the 137 MHz block and the 150 MHz grade get
folders of their own from the one layout. The written SDC files carry that
period in the ``clk`` clock of ``func`` and in every bound of one core
period. The source files read ``CORE_PERIOD`` as a Tcl or environment
variable, and ``sdc/core_period.sdc`` sets it for the grade, so it must be
sourced before ``func.sdc`` or ``shift.sdc``.

Each Liberty model is written in a session that has loaded one corner only.
With several corners loaded, the fast model takes the slow clock-to-output
delays and hides hold misses at the top. The models are written from a copy
of the mode's SDC without its ``set_driving_cell`` line, which would
otherwise be counted into every arc, clock pins included. Each output has a
late clock-to-output arc and an early one, which carries ``sdf_cond :
"1'b1"``. The delay arcs leave out the block's 5% OCV derates, which the top
applies to the block as to any cell, while the setup and hold arcs include
them. The unread inputs (``reg_addr[1:0]``, ``reg_wdata[31:16]``) have no
arcs, and neither has ``test_mode``, which both modes hold by case
analysis, nor ``scan_en`` in ``func``. From release 3.0 the ``shift``
models carry setup and hold arcs of ``scan_en`` against both clocks. The
resets and, in ``func``, the scan inputs have setup arcs only.

The written SDC files name the reference register of each port budget at
their corner and need nothing else. The source files need the sign-off
helper that they source, at the same path. The reference register is the
one nearest the mean arrival, and among registers that lie a fraction of a
picosecond apart the choice can differ from the sign-off's. At the slow
corner of run r15 the written SDC names ``u_core.u_cancel.todo[14]`` and
``u_regs.u_cfg_send.xfer_data[14]``, where the sign-off took
``u_symbol.wdata_q[7]`` and ``u_regs.last_field[29]``. Their arrivals differ
by 0.3 ps and 0.1 ps. At the typical and fast corners the two agree.

``make check-views`` reads the views back, and ``make handoff`` ends with it.
It fails on any of these:

- The LEF size differs from the fixed die, or a signal pin differs from the
  RTL ports in name or direction, lies off the edge and layer that the
  floorplan gives it, or has no shape.
- ``VDD`` or ``VSS`` is missing or has a shape off TopMetal1, a layer from
  Metal1 to TopMetal1 is not obstructed over the whole block, or anything
  lies on TopMetal2.
- A Liberty model is not at its corner's voltage and temperature, its pins
  differ from the LEF's, or a port lacks its arcs or has arcs from another
  clock than the interface document gives.
- A clock-to-output delay does not grow from the fast to the typical and the
  slow model.
- The configuration's ``CORE_PERIOD`` is not a number, is longer than the
  limits' ``clk`` period, differs between modes or is missing from
  ``func`` while another mode sets it.
- A written SDC file or ``sdc/core_period.sdc`` carries another period than
  the grade's.
- A budgeted port misses its budget as set out under Port budgets.
- A file is missing or cannot be read.

It writes ``reports/check_views.txt`` with the clock arrivals and the port
margins, and prints the worst setup and hold margin of each mode and clock. For run r21 the whole target took about five minutes with three
threads, and the check passed all 52 items.

Slice placement
---------------

``flow/slices.tcl`` places the registers of each lane in bit columns. The
floorplan step sources it after the SRAMs, rows, pins, scan flip-flops and
grid are in place, and calls ``slices::place`` with the SRAM halo
(10.08 um). It finds the registers by the name patterns in the table at the
top of the script and the lane span from ``u_factor0``, ``u_factor1`` and
``u_response``, and it stops if a pattern matches nothing or no row spans the
lanes. The registers are fixed, so later steps move the logic around them.
A new placement therefore takes the script by running ``make floorplan``
again, or by sourcing it at the same point of another flow.

``scripts/check_slices.tcl`` checks that every lane register lies in its
column in bit order and that every lane has the same columns. ``make
checks`` runs it on the floorplan and the placed design, ``make
routed-checks`` on the routed design, and ``make check-slices
DATABASE=FILE`` on any saved layout database. It passed on the routed
database of run r21.

Not signed off or not checked
-----------------------------

The block is signed off. For release 4.0, runs r43 (150 MHz) and r44
(137 MHz) recorded the figures from a clean clone, with the routed netlist
proved equal to the RTL, and the release runs r45 and r46 ran with the
command's release bars on the same layout; the kit's extra DRC rules ran on
its GDS in r42. For release 3.0, run r38 recorded the figures
from a clean clone with the routed netlist proved equal to the RTL, and the
release run r39 gave SIGNOFF PASS with the command's release bars on the same
layout. The kit's extra DRC rules, which a release of this size leaves out
of the sign-off run, ran on release 3.0's GDS by the sign-off command in
run r37 and found no marker in 862 rules. Release 2.0's own layout never saw them. Besides
that:

- Metal density was not checked. The chip's fill decides it.
- LVS compares the SRAMs as the kit's black boxes.
- The kit's stricter antenna deck found no marker on the block's GDS (run
  r19), but was not shown failing on a spoiled input. No antenna check has
  been run on a top with the block in it.
- The LEF abstract has not been routed to by a top, and no top has been
  timed flat with the block's netlist and SPEF against the Liberty models.
- The port check uses the mean register arrival in place of the SDC's
  reference register, which differ by the port skew above.
- The sign-off's SPEF at the slow and fast corners scales the nominal
  extraction, and the flow's own extraction is nominal only.
- Crossings inside the block are checked by the sign-off, not at the top.
- ``scan_en`` is timed in ``shift`` only; ``func`` holds it at 0 (section
  Scan).
