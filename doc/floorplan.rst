Floorplan and clocking
======================

HATCHETFISH-JD is laid out as one flat block with a die of four to one, long
edges north and south. The seven SRAMs stand in two rows along those edges
with their pin edges facing a middle band of logic, in which the lanes are
placed side by side under the memories that feed them. The channel estimator
lies to the north, the demapper to the south, and the register port, clocks
and test ports enter on the west edge.

The layout scripts are ``flow/floorplan.tcl``, ``flow/pdn.tcl``,
``flow/slices.tcl``, ``flow/scan.tcl`` and ``flow/place.tcl``. They find the
SRAMs and lane registers by master and name pattern, so the figures below
follow from the netlist on every run. The run that made each figure is named
in the runs table.

Outline
-------

The outline was fixed at RTL freeze: a die of 4,339.20 x 1,084.86 um
(4,707,425 um2, aspect 4.000) and a core of 4,319.04 x 1,062.18 um, inset by
margins of 10.08 um (21 sites) east and west and 11.34 um (three rows) north
and south. It is the outline at which the cells of the routed design of run
r15 (1,745,242 um2, clock trees, port and hold buffers, antenna diodes and
repairs included) and the SRAMs with halos of 10.08 um on every side
(678,049 um2) fill 53% of the core, rounded to whole rows of 3.78 um and
whole sites of 0.48 um. The outline is an input of the floorplan from then
on, and design changes move the utilization, not the outline.

The utilization counts the cells and each SRAM with its halo against the
core. The floorplan check reports it at the floorplan, with each flip-flop
counted as the scan flip-flop that replaces it, after placement and on the
routed design.

.. list-table:: Utilization counting SRAM halos
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - r16, RTL of ``d2a9a5f``
     - r19 and r20, RTL of ``b933b0c``
   * - floorplan
     - 48.59%
     - 53.87%
   * - placed
     - 50.34%
     - 55.78%
   * - routed
     - 53.14%
     - 56.55%

The cell area of r20, 1.92 mm2 for 110,069 synthesized cells, is about 2.7
times the first estimate of 0.70 mm2 for about 31,000 cells, so the core is
about 4.6 mm2 instead of 2.7 mm2. The second multiplier of each lane, added
after the outline was fixed, moved the routed utilization from 53.14% to
56.55%.

SRAM rows
---------

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 56

   * - row
     - orientation
     - edge
     - instances, west to east
   * - north
     - R0
     - east
     - ``u_data0``, ``u_data1``, ``u_response``, ``u_residual``
   * - south
     - MX
     - east
     - ``u_symbol``, ``u_factor0``, ``u_factor1``

Both macros have every signal pin on one long edge. R0 in the north row and
MX in the south row turn that edge towards the middle band, where the read
data capture registers are placed. Both rows end one halo from the east edge
of the core. Each SRAM stands one halo (rounded to whole rows) from its core
edge.

Rows are cut within the 10.08 um halo around every SRAM. Neighbours in a row
stand two halos apart, and a placement blockage covers each such channel over
the full height of the row and its halos, so no cell is placed between two
SRAMs. The west end of the core takes the input interfaces, the register
block, the out engine and the rest of the control logic.

Middle band and lanes
---------------------

The middle band lies between the two SRAM rows and their halos. The lanes
stand side by side in it, on the span of ``u_factor0`` and ``u_factor1``,
centred between that span and ``u_response``. Each lane gets an equal share
of the span.

The registers of each lane are placed by ``flow/slices.tcl`` before global
placement and stay fixed. Each register word is one column: the two
accumulator words (``g_acc[a].word_i`` and ``word_q``, 72 bits each), the 32
words of the operand register file (``g_entry[e].word``), and the ten
operand words of the multipliers (``x_i`` with ``x_q``, ``x_odd_i`` with
``x_odd_q``, and ``x_sum``, ``y_i``, ``y_sum``, ``y_difference``,
``x_odd_sum``, ``y_odd_i``, ``y_odd_sum``, ``y_odd_difference`` alone). That
is 1,366 registers in 44 columns a lane. Within a column of a complex word
the bits rise from south to north with I and Q interleaved, so bit ``b`` of
I is at row ``2b`` and bit ``b`` of Q at row ``2b + 1``; a word alone has
bit ``b`` at row ``b``. Columns stand at a pitch of the widest flip-flop plus
12 sites, which leaves room for the multiplexers around them, and fill
shelves from the south, one eighth of the band above its lower edge, with
four rows between shelves. The name patterns are a table at the top of the
script, and the script stops if a pattern matches no register. The product
and term registers are placed freely, next to the multipliers.

The clock gates are placed by ``flow/clock_gates.tcl`` after the first
global placement, each at the centroid of the registers that it clocks
(those behind gates further down included), then legalized and fixed. A
column leaves no free site beside it, so the gate of a register-file entry
or an accumulator lands at one end of its column, 52 um from the centroid on
average and 66 um at most in r28. The script stops if such a gate ends more
than 20 um outside its lane's columns.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - ports
     - edge
     - stretch
   * - ``chip_*``, ``desc_*``
     - north
     - above the west end, clear of the north SRAM row
   * - ``sym_*``
     - south
     - within 160 um west of ``u_symbol``
   * - ``clk``, ``ctrl_clk``
     - west
     - middle of the edge, ``ctrl_clk`` 20 um below ``clk``
   * - ``rst_n``, ``ctrl_rst_n``, ``reg_*``, ``done_irq``, ``scan_*``,
       ``test_mode``
     - west
     - anywhere on the edge

Signal pins are on Metal2 on the north and south edges and on Metal3 on the
west edge. The symbol port stands just west of the symbol SRAM because the
out engine, which reads that memory and drives the port register, is placed
beside it. In the first layouts the port stood at the east end of the south
edge, so the symbol data crossed the factor memories' span to reach it.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - layer
     - width
     - pitch
     - use
   * - Metal1
     - 0.44 um
     - row
     - rails along the cell rows
   * - Metal5
     - 1.6 um
     - 25.2 um
     - straps over each SRAM, across its Metal4 supply pins
   * - TopMetal1
     - 3.0 um
     - 50.4 um
     - straps over the whole core, and the block's supply pins

The rails join the TopMetal1 straps through via stacks. The Metal5 straps
over an SRAM join its Metal4 pins below and the TopMetal1 straps above.
``VDDARRAY!`` and ``VDD!`` of the SRAMs are both on ``VDD``. The ``VDD!`` pin
covers only the lower 38.8 um of the macro, so the Metal5 pitch of 25.2 um
is chosen to put at least one ``VDD`` strap across it. Nothing is drawn on
TopMetal2, which belongs to the chip grid. The floorplan step stops if a
shape or supply pin of ``VDD`` or ``VSS`` is left unconnected. The static
drop has not been analysed at this stage.

Clock trees
-----------

``clk`` enters at the middle of the west edge, level with the centre line of
the middle band, and ``ctrl_clk`` 20 um below it. The clock tree step
(``flow/cts.tcl``) first buffers ``clk`` along a trunk of ``sg13g2_buf_16``
cells, at most 300 um apart, from the port to the centre of the lane array;
the trunk is kept as built. The tree of ``clk`` starts at the end of the
trunk. ``ctrl_clk`` gets its own small tree from its port in the register
block. Sink clusters hold at most 8 loads, because the kit's fanout limit of
8 binds clock nets too.

The 234 clock gates of the specification (section "Clock gating") stay in
the tree with ``scan_en`` on their test pin (from release 3.0 in the RTL;
release 2.1 rewired it by a metal ECO). The lane gates are
cascaded behind the lane array's unit gate. The tree builder buffers each
gated net as a branch of its own and balances it against the ungated
registers and the trunk, so no delay is added by hand. The table gives the
insertion delay of each kind of branch at the slow corner on the routed
wires of r41 (release 4.0, at 6.667 ns; r36 for release 3.0, r28 for release 2.0) (``make clock-branches``, ``scripts/clock_report.tcl``), as the
earliest and latest register and the range of the branches' means, with the
worst skew inside one branch and the arrival at the gates' clock pins.

.. list-table::
   :header-rows: 1

   * - branch
     - branches
     - registers
     - insertion (ns)
     - branch means (ns)
     - worst skew in a branch (ns)
     - gate clock pin (ns)
   * - ungated registers of ``clk``
     - 1
     - 1,509
     - 3.305 to 3.456
     - 3.381
     - 0.151
     - 
   * - SRAM clock pins
     - 1
     - 7
     - 2.922 to 2.976
     - 2.951
     - 0.054
     - 
   * - lane register file entries
     - 128
     - 4,096
     - 3.215 to 3.452
     - 3.216 to 3.445
     - 0.034
     - 2.696 to 2.833
   * - lane accumulators
     - 8
     - 576
     - 3.295 to 3.370
     - 3.311 to 3.354
     - 0.054
     - 2.539 to 2.626
   * - lane results
     - 4
     - 288
     - 3.262 to 3.406
     - 3.307 to 3.333
     - 0.144
     - 2.468 to 2.622
   * - lane multiplier stages
     - 12
     - 1,864
     - 3.271 to 3.413
     - 3.314 to 3.388
     - 0.112
     - 2.320 to 2.688
   * - reciprocal table entries
     - 32
     - 640
     - 3.290 to 3.454
     - 3.291 to 3.448
     - 0.057
     - 2.693 to 2.756
   * - solver queue, initial and auxiliary values
     - 18
     - 664
     - 3.344 to 3.459
     - 3.359 to 3.444
     - 0.089
     - 2.594 to 2.751
   * - sequencer command
     - 1
     - 149
     - 3.391 to 3.412
     - 3.404
     - 0.021
     - 2.602
   * - field controller banks
     - 7
     - 216
     - 3.275 to 3.445
     - 3.287 to 3.431
     - 0.062
     - 2.687 to 3.002
   * - output engine queue
     - 5
     - 195
     - 3.358 to 3.446
     - 3.386 to 3.443
     - 0.066
     - 2.531 to 2.723
   * - SRAM read data
     - 7
     - 384
     - 3.291 to 3.451
     - 3.313 to 3.391
     - 0.092
     - 2.496 to 2.679
   * - SRAM request registers
     - 7
     - 831
     - 3.305 to 3.451
     - 3.342 to 3.420
     - 0.104
     - 2.069 to 2.634
   * - unit gates of release 1.x (their own registers)
     - 5
     - 2,483
     - 3.348 to 3.455
     - 3.383 to 3.399
     - 0.103
     - 1.524 to 2.466
   * - ``ctrl_clk``
     - 1
     - 177
     - 0.569 to 0.580
     - 0.576
     - 0.010
     - 

Every branch mean lies within 0.17 ns of the ungated registers' mean in r41
(0.09 ns in r36, 0.11 ns in r28); the lane register file entries come
earliest, 0.165 ns ahead. A gate's clock pin is reached 0.4 to 1.3 ns before its
registers, and the lane array's gate 1.8 ns before, which is the part of
the cycle that each enable path gives up; the SRAMs are clocked 0.43 ns
ahead of the registers (r41, as in r36). In r28 the worst setup path of ``clk`` (+0.170 ns
at the slow corner in the flow's timing) runs from the field controller's
state into the sequencer's command registers behind their gate. The worst
enable of a gate, that of an entry of the solver's finish queue, has
+0.350 ns of setup slack, and the worst hold slack at an enable is
+0.334 ns at the fast corner (SRAM read data).

The tree may spend up to 0.4 ns of skew where it gains setup slack, within
a total skew of 0.5 ns. The SRAM reads take about 5.3 ns from the clock edge
at the slow corner, and the tree clocks the SRAMs early for them, 0.4 ns
ahead of the registers in r28.

Once the tree is built the constraints are read again, so that port budgets
count from the mean clock arrival. From then on both modes and both corners
are loaded together, and setup and hold are repaired in all four; hold is
repaired with a margin of 50 ps. Every port that switches meets a buffer,
which later repairs keep.

Routing
-------

``flow/route.tcl`` routes signals on Metal2 to TopMetal1, with Metal1 for
pin access only. Global routing keeps back 65% of the Metal2 capacity, 50%
of Metal3 and 15% above, because detailed routing is slow where Metal2 is
crowded. Timing is repaired once more on the global routes, antenna
violations are repaired with ``sg13g2_antennanp`` diodes at a 20% margin
before detailed routing, and the rows are filled with the plain fill cells
``sg13g2_fill_1`` to ``sg13g2_fill_8``. The kit's decap cells are not used,
because they break the kit's rule M1.b. The DEF and the netlist are written
before extraction, which would drop the router's patches.

The GDS is written by KLayout from the routed DEF and the kit's cell and
SRAM layouts (``scripts/stream_gds.py``).

Scan
----

After the floorplan every flip-flop is replaced by its scan flip-flop (for
example ``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1``) and its scan enable is
tied to ``scan_en``. After a first global placement the flip-flops are
stitched into eight chains by location:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - order
   * - 0 to 6
     - ``clk``
     - one horizontal band each, east along its lower half and back west
       along its upper half
   * - 7
     - ``ctrl_clk``
     - the same within the control flip-flops

Both ends of every chain therefore lie near the west edge, where the scan
ports are. A chain never ends on the first stage of a synchronizer: such a
flip-flop is moved ahead of the last one. ``scan_out`` is tied low in the
RTL, and the tie is replaced by the last flip-flop of each chain.
The design is then placed again with the chains in. ``scan_en`` gets its
network after placement, in a stage of its own (section "Scan enable");
until then it is one net, and the buffers that repairs put on it are taken
out by that stage.

Scan enable
-----------

``scan_en`` enters on the west edge and reaches every scan flip-flop's
enable and every clock gate's test pin: 14,072 and 234 pins in release 3.0
(run r36). In ``shift`` it is timed against both clocks with the budget of
8.0 ns after the clock edge at 50 MHz, which leaves about 11.5 ns for the
network after the uncertainty and the flip-flops' setup. Its hold is
checked from the same edge with no delay outside the block, so the nearest
pin needs some delay inside, while the fastest clock branch arrives up to
0.1 ns before the mean (section "Clock trees").

The loads lie all along the die's long axis: the west end holds the
register block and the input and output logic, the middle the solver's
control, and the east half the lanes under the SRAM rows. Counted in
columns of 360 um, as placed in r36, they are:

.. list-table::
   :header-rows: 1

   * - column (from the west)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - loads
     - 337
     - 1,023
     - 1,543
     - 1,364
     - 1,194
     - 907
     - 577
     - 1,412
     - 1,631
     - 1,636
     - 1,559
     - 1,123

No column has a few loads far from the rest, so a balanced H-tree would
buy nothing: ``scan_en`` is data and only its latest and earliest arrivals
count. The network is therefore a spine along the long axis, at the mean
height of the loads, with a branch for each column:

- one ``sg13g2_buf_16`` repeater on the spine at the middle of each column,
  twelve in all, each driving the next and the column's root;
- a root ``sg13g2_buf_8`` beside it, driving at most eight nodes;
- below the root, levels of ``sg13g2_buf_4``, each at the centroid of at
  most eight nodes of the level below, grouped in strips across the column
  and then up it. The kit's fanout limit of 8 sets the group size, so a
  column of 513 to 4,096 loads takes four levels, the root among them, and
  the west column three.

From the kit's slow tables at these loads a spine stage (360 um of wire and
two inputs) costs about 0.15 ns and a tree level about 0.2 ns, so the
farthest pin was expected at about 12 x 0.15 + 4 x 0.2 = 2.6 ns from the
pin, and the nearest, in the west column, at about 0.75 ns. The wire from
the pin to the first repeater, driven by the port's ``sg13g2_buf_4``
driver, and the longer nets of the sparse columns make up the rest of the
measured figures below.

``flow/scan_en.tcl`` builds it after placement (``make scan-en``). It finds
the loads by following ``scan_en`` from its port through any buffers and
inverters, removes those, stops on any load that is neither a scan enable
nor a test pin or that sees ``scan_en`` inverted, builds the spine and the
trees, legalizes them and marks the network ``dont_touch``, so later
repairs keep it as built. It writes the loads and levels of each column.

On the extracted layout of r36 (``make scan-en-report``,
``scripts/scan_en_report.tcl``) the network has 2,083 buffers (12 spine,
12 root and 2,059 tree buffers) on 2,084 nets, none with more than eight
loads. The delay from the pin at the slow corner is 0.694 to 3.124 ns to a
scan enable and 0.805 to 3.122 ns to a test pin, the farthest being those
of lane 3's register file; the slowest slew is 0.418 ns and the largest
net 0.257 pF, both on a level of the sparsest column. In ``shift`` the
worst setup slack from ``scan_en`` is 6.642 ns at the slow corner, at the
test pin of the lane array's gate, whose clock pin is reached 1.8 ns before
the registers, and the worst hold slack 0.135 ns at the fast corner. In
release 2.1 ``scan_en`` reached the gates through the former ``test_mode``
buffer chains in up to 15.517 ns, with slews up to 2.103 ns (r33).

Release 4.0's layout (r41), laid out at 6.667 ns, has the same network
from the same stage: 2,079 buffers on 2,080 nets, at most eight loads a
net, 0.736 to 3.158 ns to a scan enable and 0.828 to 3.165 ns to a test pin
at the slow corner, the slowest slew 0.383 ns and the largest net
0.236 pF; in ``shift`` the worst setup slack from ``scan_en`` is 6.806 ns
(slow) and the worst hold slack 0.148 ns (fast) (``make scan-en-report`` in
r43). None of these depends on the core period.

Spare cells
-----------

Spare cells stand in groups for metal-only fixes. A group holds two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_2``, an
``sg13g2_a21oi_1``, an ``sg13g2_mux2_1``, an ``sg13g2_xor2_1``, an
``sg13g2_buf_2``, a resettable flip-flop ``sg13g2_dfrbp_1`` and the
``sg13g2_tiehi`` and ``sg13g2_tielo`` that hold their inputs: 13 cells,
enough for a changed condition, a select or a one-bit register. Every input
is held low by the group's ``tielo``, but the flip-flop's ``RESET_B``,
which its ``tiehi`` holds high; the flip-flop's clock is tied low, so it is
no sink of any tree. Outputs are open. Instances are named
``spare_<group>_<role>`` (``nand2_0``, ``dff_0``, ``tielo`` and so on) and
the tie nets ``spare_<group>_lo`` and ``_hi``.

``flow/spares.tcl`` places them in the floorplan step, after the lane
columns and before the first global placement, fixed and ``dont_touch``.
Grid points are laid over the core at a pitch of 160 x 126 um over the
lane array (the box of its fixed registers) and over the solver's control
(x 480 to 1,960 um, y 10 to 580 um, where the sequencer, the pivot and the
queues were placed in releases 2.0 and 2.1), where functional fixes are
likeliest, and at 300 x 280 um elsewhere. No group goes over an SRAM or its
halo. Each cell, the widest first, takes the free sites nearest its grid
point in the rows within 40 rows, found by query of the rows, the fixed
cells and the blockages; the twelve free sites beside each lane column are
kept for its multiplexers. In r36 this gave 107 groups, 85 dense and 22
sparse, 1,391 cells, with the cells of a group 22 um from its grid point
on average and 78 um at most. ``runs/r36_spares.tsv``, which the script
writes, lists every group with its region and grid point.

In the first layout of release 3.0 (r35) the groups could take the free
sites beside the lane columns, 340 spare cells did, and the lanes' logic
drew 0.39 mW more than in release 2.0; kept out of those sites (r36), the
block draws 63.26 mW on the sustained workload.
Release 4.0's floorplan (r41) placed the same 107 groups at the same grid
points (its ``spares.tsv`` equals ``runs/r36_spares.tsv``), 1.21% of its
114,573 placed cells.

A later metal-only fix uses a group by cutting the spare's inputs from the
tie nets, wiring them and its output into the changed logic, and routing
those nets with the rest held, as release 2.1's ECO did. Its sign-off
configuration freezes the base layers and placement as release 2.1's did
(``[frozen]`` with ``keep = ["base_layers", "placement", ...]`` and the
routing layers that it must not change), with ``except`` naming the
group's instances that change connection (for example
``["spare_12_nand2_0", "spare_12_tielo"]``) and a reason. A spare
flip-flop's clock pin must join a leaf net of the clock tree and be timed
for hold like any register.

Speed grade
-----------

Release 4.0 adds a 150 MHz grade of the block: ``clk`` at 6.667 ns, with the
schedule, SRAMs, outline, pins, slice columns, scan chains, ``scan_en``
network, spare groups, ``ctrl_clk``, corners, derates, uncertainty and port
budgets of release 3.0. One layout serves both grades. The constraints take
the period from ``CORE_PERIOD`` (``constraints/func.sdc``), which each
sign-off configuration sets, and the flow synthesizes and lays out at
6.667 ns.

Timing of release 3.0 at 6.667 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r40 timed release 3.0's routed and extracted ECO stage (r36) with the
core period at 6.667 ns (``scripts/grade_timing.tcl`` and
``scripts/grade_timing.py``; ``runs/r40_grade_timing.txt``). In ``func`` at
the slow corner 473 of the 28,691 endpoints of ``clk`` miss, the worst by
0.409 ns, with a total of -57.38 ns. Nothing else misses: the reset
recovery checks keep +0.309 ns, ``ctrl_clk`` +5.78 ns and the bounded
crossings +5.30 ns.

The misses fall into the classes below, by the units of their start and
end. Levels are cells on the data path; the wire share is the part of the
data path spent in wires; skew is the capture clock's arrival less the
launch clock's, after the reconvergence credit, so that it holds the
derates' share of the clock paths that the two do not share.

.. list-table::
   :header-rows: 1

   * - class
     - misses
     - worst (ns)
     - levels
     - wire
     - skew (ns)
   * - solver's broadcast (``control``) into the lanes' operand, sum and
       result registers and accumulators
     - 157
     - -0.409
     - 33 to 34
     - 1.5%
     - -0.19
   * - field controller's state into the lanes and into the sequencer's
       command table
     - 21
     - -0.404
     - 29 to 34
     - 0.5 to 4.8%
     - -0.15 to -0.19
   * - lane arithmetic, lane to lane and lane to solver pipeline
     - 156
     - -0.330
     - 31
     - 0.6%
     - -0.10 to -0.21
   * - solver pipeline (stages 9 and 10) and sequencer internal
     - 69
     - -0.286
     - 29 to 33
     - 0.4 to 0.7%
     - -0.06 to -0.13
   * - cancellation and decision datapaths
     - 37
     - -0.267
     - 32 to 38
     - 0.5%
     - -0.02 to -0.05
   * - sequencer into the finish queue's clock-gate enables (design review
       R27)
     - 8
     - -0.218
     - 33
     - 0.6%
     - -0.83
   * - SRAM read data into the read registers (``u_data1``,
       ``u_residual``, ``u_response``)
     - 18
     - -0.177
     - 1
     - 0.5 to 1.1%
     - +0.21 to +0.39
   * - symbol and residual read registers into the decision and the lanes
     - 6
     - -0.098
     - 27 to 28
     - 0.9 to 8.9%
     - -0.16 to -0.17
   * - ``chip_valid`` into the request gate of ``u_data0`` (input budget
       2.92 ns; the gate's clock pin comes 1.015 ns before the mean
       arrival that the budget counts from, so 2.205 ns are left inside
       on r41)
     - 1
     - -0.049
     - 28
     - 3.7%
     -

Every class but the SRAM reads is cell delay: 27 to 38 levels, of which the
deepest stretch is the ripple carry of an adder (chains of ``a21oi`` and
``o21ai``), and wires take at most 8.9% of the path. The field
controller's class is the exception in kind: its paths run about 3.2 mm
from the controller to the lanes, and the wire share does not count the
1.2 ns of buffers and inverters on them (design review R53), so it is
bound by distance. Skew is small and comes
from the derates, except at the finish queue's clock gates, whose clock pins
sit ahead of their own branch (R27). At the SRAM reads the clock-to-output of
5.56 ns at the slow corner and the read register's setup of 0.54 ns leave
0.35 ns for the wire and skew, and a ``sg13g2_buf_1`` on the wire took
0.72 ns. The tree clocks the SRAMs about 0.4 ns ahead of the ungated
registers, but the read registers sit behind their read gates and are
clocked only 0.07 ns after their SRAM.

Plan
~~~~

Release 3.0's synthesis was run at 7.30 ns, where its estimate left
0.14 ns to spare, and its layout repairs stop once a path meets 7.30 ns, so
no step had tried to make these paths faster. The fixes, in the order
planned, with the slack each was expected to give:

1. Synthesis and layout at 6.667 ns, flow and RTL unchanged. Synthesis maps
   the adders and decoders of every class for the shorter period, and
   repair sizes and buffers the paths it now sees failing. Expected: the
   cell-delay classes close by the 0.41 ns that they lack, for up to 5%
   more cells; the SRAM reads close by sizing the buffer on the read wire
   (0.72 ns for a ``buf_1`` against about 0.15 ns for a ``buf_4``); the port
   path closes with the logic behind ``chip_valid``.
2. If the lane classes were still short: useful skew on the lane branches,
   a delay at the root of each lane gate's branch (insert_buffer
   ``-load_pins`` after the tree), worth up to the 0.19 ns that the derates
   take, bounded by the lane-to-lane class, which would lose the same.
3. RTL, each change naming its path and keeping the schedule: a copy of the
   solver's ``control`` word for each lane, which takes the fanout tree
   (0.98 ns of inverters and buffers between the decode of ``control[46]``
   and the first adder cell in r40) off the broadcast class; R27's finish-queue entry written a cycle later, which
   moves the gate enable off the sequencer's deep decode (about 0.3 ns)
   and has to be shown by test to leave every port, memory write and field
   cycle count as it is.

The west part of the core is nearly empty and the lane array carries the
global route's overflow (887 tracks on 728 edges in r36). Moving logic west
would lengthen the broadcast and the lane-to-solver paths, which the table
shows are cell-bound and short of wire already, so the grade leaves that
room unused and keeps release 3.0's floorplan. For the field controller's
class the room does not help either: its paths are long because the
controller and the lanes lie apart, and the fix on hand, should that class
need margin, is a copy of its lane-side decode beside the lanes.

Result
~~~~~~

The first step closed the grade. Synthesis at 6.667 ns gave 94,874 cells
(release 3.0: 93,108 by the same count), and the layout r41 met 6.667 ns at
every stage: +0.014 ns after the clock tree, +0.045 ns after routing and the
ECO stage, with no ECO change. The global route ended 1,212 tracks over on
1,028 edges (r36: 887 on 728), none short, and the router left no
violation. The sign-off's slack check on r41 gave +0.046 ns of setup and
+0.049 ns of hold at 6.667 ns, and +0.679 ns of setup at 7.30 ns; its power
check 70.61 mW at 150 MHz (with the workload's clock at 6.667 ns) and
64.57 mW at 137 MHz. Steps 2 and 3 were not needed, and no RTL changed.
The SRAM read class closed without the sizing that step 1 expected: a
``sg13g2_buf_1`` still sits on ``u_residual``'s read wire (0.43 ns on r41).

The bounds of one core period follow the grade in both modes, so in
``shift`` the recovery from ``rst_n``, which reaches every flip-flop with
``test_mode`` high, keeps +1.954 ns at 7.30 ns and +1.321 ns at 6.667 ns
(R51); ``scan_en`` (+6.806 ns) does not depend on the core period.

The nearest paths at 6.667 ns on r41 (``runs/r41_grade_timing.txt``, paths
under +0.3 ns) are the same classes: the broadcast into the lanes at
+0.045 ns (87 endpoints under +0.3 ns), the finish queue's gate enables at
+0.087 ns, the sequencer at +0.117 ns, the decision at +0.131 ns; the SRAM
reads keep +0.211 ns and ``chip_valid`` +0.248 ns. 58 endpoints lie under
+0.2 ns and 229 under +0.3 ns.

Metal ECO
---------

Release 4.1 gives the register block revision 3 (the specification,
"Register block"): ``IRQ_STATUS[1]`` (overrun), ``IRQ_ENABLE[1]`` and
``ID[15:8]`` = 3, as a metal-only change of release 4.0's routed database.
The RTL change is ``eco/overrun_rtl.patch``; the layout change is the table
``eco/overrun_spares.tsv``, which ``make eco3-layout`` (``flow/eco_spares.tcl``,
``flow/eco_route.tcl``, ``scripts/eco_splice.py``, ``flow/eco_database.tcl``)
applies to a copy of the release's ECO stage. This plan was drawn from
release 4.0's routed netlist and DEF (r41) before the table was run.

What the change needs
~~~~~~~~~~~~~~~~~~~~~

In release 4.0's netlist the register block's decode is flat logic of the
port bits. These nets carry what the patch needs (names as routed):

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - net
     - function
     - wired on
   * - ``_002014_``
     - write access: ``reg_req & ~reg_ack & reg_write``
     - Metal1-3
   * - ``_001913_``
     - not word 4 (``IRQ_STATUS``)
     - Metal1-2
   * - ``_001915_``
     - word 5 (``IRQ_ENABLE``)
     - Metal1-3
   * - ``_025447_``, ``_025446_``
     - write to ``IRQ_ENABLE`` and its complement
     - Metal1-3
   * - ``_025450_``
     - not a write of 1 to ``IRQ_STATUS[0]``
     - Metal1-3
   * - ``_016061_``
     - status taken (the copy beside the status receiver; the other copy,
       ``_001223_``, is wired on Metal5)
     - Metal1-3
   * - ``u_regs.irq_status``
     - ``IRQ_STATUS[0]``
     - Metal1-3
   * - ``_025531_``
     - ``done_irq``'s next value in revision 2 (status and enable of bit 0)
     - Metal1-3
   * - ``_001901_``
     - not a read access
     - Metal1-4
   * - ``_001938_``
     - not a read access to words 0 to 3
     - Metal1-3
   * - ``_001902_``
     - ``reg_addr[3:2]`` = 0
     - Metal1-3
   * - ``_001937_``, ``_001954_``
     - read data bits 1 and 8 of revision 2, the D nets of ``reg_rdata[1]``
       and ``reg_rdata[8]``
     - Metal1-3
   * - ``net32468``
     - ``reg_wdata[1]`` behind its port buffer
     - Metal1-4

The write of 1 to ``IRQ_STATUS[1]`` is rebuilt from ``_002014_``,
``reg_wdata[1]`` and ``_001913_``, and the read of word 0 from ``_001938_``
and ``_001902_``; no other decode is rebuilt from the port bits. The new
logic, in terms of these nets (``ov`` and ``en1`` the new registers):

- overrun next: ``take & IRQ_STATUS[0] & ~clear0 | ov & ~clear1``, with
  ``clear1 = write & reg_wdata[1] & word 4``;
- overrun enable next: ``write to IRQ_ENABLE ? reg_wdata[1] : en1``;
- ``done_irq`` next: ``_025531_ | en1_next & ov_next``;
- read data bit 1: ``_001937_ ^ (read & (word 4 & ov | word 5 & en1))``, an
  exclusive OR because revision 2's bit 1 is 0 in words 4 and 5;
- read data bit 8: ``_001902_ ? (read of words 0 to 3) : _001954_``, since
  revision 2's bit 8 is 0 whenever ``reg_addr[3:2]`` = 0.

This takes 5 NAND2, 6 NOR2, 4 inverters, 2 AOI21, 1 XOR2, 3 multiplexers
(one of logic and two as scan multiplexers) and 2 flip-flops: 23 cells. Two
groups hold 4 NAND2, 4 NOR2 and 2 multiplexers, so three groups are used.

Groups and cells
~~~~~~~~~~~~~~~~

The register block lies in the north-west corner (x 10 to 306 um, y 801 to
1,005 um), where the sparse grid has one group; the three nearest are used.
Distances are Manhattan, from the group's grid point.

.. list-table::
   :header-rows: 1
   :widths: 14 14 32 40

   * - group
     - to the ``IRQ`` registers
     - nearest and farthest existing net joined
     - cells used
   * - ``spare_101``
     - 133 um
     - 52 um (reset ``net9463``) to 224 um (``_001937_``)
     - flip-flop (overrun) and its scan multiplexer, 2 NAND2, 2 NOR2, 2
       inverters, AOI21 (``done_irq``), XOR2 (read bit 1): 10
   * - ``spare_92``
     - 361 um
     - 208 um (clock) to 337 um (``_025447_``)
     - flip-flop (overrun enable) and its scan multiplexer, 2 NAND2, 2
       NOR2, 2 inverters, AOI21: 9
   * - ``spare_102``
     - 433 um
     - 281 um (``_016061_``) to 434 um (``_001902_``)
     - NAND2, 2 NOR2 (overrun set and next), multiplexer (read bit 8): 4

The groups' buffers, two further XOR2 and the third flip-flop stay spare, as
do the other 104 groups. The table names 24 new nets (``eco3_*``) and moves
the ``D`` pins of ``done_irq``, ``reg_rdata[1]`` and ``reg_rdata[8]`` onto
them. The spares' inputs leave their tie nets; ``spare_101_hi`` and
``spare_92_hi`` keep only their tie cell.

Registers, clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Clock: ``spare_101_dff_0`` joins ``clknet_leaf_3_ctrl_clk``, the leaf of
  ``irq_status`` and ``irq_enable`` (7 loads, then 8); ``spare_92_dff_0``
  joins ``clknet_leaf_17_ctrl_clk`` (6, then 7), the nearest leaf of
  ``ctrl_clk`` with room and with no Metal5 wire. No clock tree cell
  changes. The new registers' branches are timed like any register's.
- Reset: each ``RESET_B`` leaves the group's tie and joins the control
  reset tree below the ``test_mode`` bypass multiplexer: ``net9463`` (6
  loads, then 7) and ``net9468`` (6, then 7).
- Scan: both join chain 7, the chain of ``ctrl_clk``, which stays in one
  clock domain: ``u_regs.u_cfg_send.xfer_data[18]`` feeds
  ``spare_101_mux_0``'s ``A1`` (the scan input), its flip-flop feeds
  ``spare_92_mux_0``'s ``A1``, and that flip-flop feeds the ``SCD`` of
  ``irq_status``, which took ``xfer_data[18]`` before. Chain 7 grows from
  177 to 179; no chain ends on a synchronizer. The multiplexers'
  selects join ``scan_en_c0_l1_5_out`` (4 loads, then 5) and
  ``scan_en_c0_l0_43_out`` (5, then 6), within the eight-load rule of the
  ``scan_en`` network; the other 50 ``scan_en`` nets with room are farther
  or wired on Metal5.

Masks
~~~~~

Every net that gains or loses a pin loses its wiring and is routed again,
on Metal1 to Metal4, with every other net held as drawn (the method of
release 2.1's ECO, with new nets made first): 22 existing nets, the three
groups' low tie nets and the 24 new nets, 49 in all. ``_001901_``,
``net32468`` and ``xfer_data[18]`` are wired on Metal4 today, so Metal4 and
Via3 change with Metal1 to Metal3, Via1 and Via2. No changed net has wiring
on Via4 or above, which the stage checks before it routes, so Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2 are held, and the sign-off
configurations of release 4.1 keep them in ``[frozen]``. Where a first
choice was wired on Metal5 (``_001223_``, ``clknet_leaf_18_ctrl_clk``,
``net9460``, ``scan_en_root_0_out``), another net was taken.

Timing expected
~~~~~~~~~~~~~~~

All new paths lie in ``ctrl_clk`` (16.276 ns), from the register port's
inputs (arriving 8.1 ns after the edge) or from the register block's registers, and
end at registers; the longest runs through about ten cells and 1.5 mm of
wire, a few nanoseconds at the slow corner. ``done_irq`` still leaves from
its register, so the port's output budget does not change. Hold at the new
registers depends on their clock wires, up to about 200 um from the leaf
buffers; the layout's own timing and the sign-off at both grades judge it.

Routing layers
--------------

Signals and clocks route on Metal2 to TopMetal1. Metal1 carries the rails
and pin access. TopMetal2 is not used.

Checks
------

``make checks`` runs three scripts on the floorplan and on the placed design.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - holds the layout to
   * - ``check_floorplan.tcl``
     - utilization counting SRAM halos of 53 +- 0.5% at the floorplan; die
       aspect 4 +- 0.01; SRAM rows, order and orientation; SRAMs inside the
       core, on the manufacturing grid, fixed and apart; no cell in a halo
       or channel; pins on their edges; VDD and VSS pins present and on
       TopMetal1 only; routing layers up to TopMetal1; no supply shape above
       TopMetal1
   * - ``check_scan.tcl``
     - every flip-flop a scan flip-flop on exactly one chain, but spare
       flip-flops (named ``spare_*`` with the clock on a ``tielo``), which
       it lists by name; a plain flip-flop only behind a scan multiplexer,
       an ``sg13g2_mux2`` that drives its ``D`` alone, with the select on
       ``scan_en`` (not inverted), the chain on ``A1`` and the function on
       ``A0``; each chain from ``scan_in`` to ``scan_out`` in one clock
       domain, not ending on a first synchronizer stage; every scan enable
       from ``scan_en``
   * - ``check_slices.tcl``
     - every pattern of the slice table matches; every lane register in its
       column and each column in bit order; the same columns and registers
       in every lane

The flow itself stops on a constraint that names nothing, on an endpoint
that no constraint times, on an unconnected supply and on an illegal
placement.
