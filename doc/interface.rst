Interface
=========

HATCHETFISH-JD has two clock domains. The core (``clk``, 137 MHz, or 150 MHz
in the faster grade of release 4.0) takes chips
and descriptors from the channel estimator and sends symbols to the demapper.
The register block (``ctrl_clk``, 61.44 MHz) serves the register port and the
interrupt. The two clocks are asynchronous.

Every output is driven by a register. No ready or acknowledge depends
combinationally on a valid or request in the same cycle.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 7.30 ns (6.667 ns in the 150 MHz grade)
   * - ``rst_n``
     - in
     - async
     - core reset, active low, synchronized inside
   * - ``ctrl_clk``
     - in
     -
     - control clock, 16.276 ns
   * - ``ctrl_rst_n``
     - in
     - async
     - control reset, active low, synchronized inside
   * - ``chip_valid``
     - in
     - ``clk``
     - chip beat valid
   * - ``chip_ready``
     - out
     - ``clk``
     - chip beat accepted when high together with ``chip_valid``
   * - ``chip_data[47:0]``
     - in
     - ``clk``
     - two chips, see `Chip beats`_
   * - ``desc_valid``
     - in
     - ``clk``
     - descriptor word valid
   * - ``desc_ready``
     - out
     - ``clk``
     - descriptor word accepted when high together with ``desc_valid``
   * - ``desc_data[31:0]``
     - in
     - ``clk``
     - descriptor word, see `Descriptor block`_
   * - ``sym_valid``
     - out
     - ``clk``
     - symbol valid
   * - ``sym_ready``
     - in
     - ``clk``
     - demapper ready
   * - ``sym_data[39:0]``
     - out
     - ``clk``
     - soft symbol and tag, see `Symbols`_
   * - ``reg_req``
     - in
     - ``ctrl_clk``
     - register access request
   * - ``reg_ack``
     - out
     - ``ctrl_clk``
     - register access acknowledge
   * - ``reg_write``
     - in
     - ``ctrl_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr[7:0]``
     - in
     - ``ctrl_clk``
     - byte address
   * - ``reg_wdata[31:0]``
     - in
     - ``ctrl_clk``
     - write data
   * - ``reg_rdata[31:0]``
     - out
     - ``ctrl_clk``
     - read data, valid while ``reg_ack`` acknowledges a read
   * - ``done_irq``
     - out
     - ``ctrl_clk``
     - field done or overrun interrupt, active high level
   * - ``scan_en``
     - in
     - both
     - scan shift enable, which also opens every clock gate, 0 in functional
       mode
   * - ``test_mode``
     - in
     - both
     - test mode, which bypasses the reset synchronizers, 0 in functional
       mode
   * - ``scan_in[7:0]``
     - in
     - both
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - both
     - scan chain outputs, 0 in the RTL

Streams
-------

``chip``, ``desc`` and ``sym`` are valid/ready streams. A transfer takes
place on a rising edge of ``clk`` where valid and ready are both high. The
source holds its data stable and keeps valid high until the transfer. Ready
may rise and fall at any time, and it is low on every port while ``rst_n`` is
asserted and in the cycle in which the synchronized reset is released.

Chip beats
~~~~~~~~~~

A field is 367 received chips: the 352 chips of the data field and the 15-chip
tail. The channel estimator sends 184 beats of two chips, in chip order. The
last beat carries chip 366 and one further chip, which is ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``[11:0]``
     - I of chip ``2m``, two's complement
   * - ``[23:12]``
     - Q of chip ``2m``
   * - ``[35:24]``
     - I of chip ``2m+1``
   * - ``[47:36]``
     - Q of chip ``2m+1``

Descriptor block
~~~~~~~~~~~~~~~~

Each field has a descriptor block of exactly 50 words. Words for inactive
codes are sent and ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - word
     - content
   * - 0
     - ``[3:0]`` number of active codes minus one (``K - 1``); other bits ignored
   * - 1 to 16
     - spreading code of code ``k = word - 1``: chip ``c`` (0 to 15) in bits
       ``[2c+1:2c]``, coded 0 for +1, 1 for +j, 2 for -1, 3 for -j
   * - 17
     - ``[15:0]`` cell of code ``k`` in bit ``k`` (0 serving, 1 neighbor);
       ``[31:16]`` modulation of code ``k`` in bit ``16+k`` (0 QPSK, 1 16QAM)
   * - 18 to 33
     - serving cell channel tap ``w = word - 18``: ``[11:0]`` I, ``[23:12]`` Q,
       two's complement; ``[31:24]`` ignored
   * - 34 to 49
     - neighbor cell channel tap ``w = word - 34``, as above

Field buffers
~~~~~~~~~~~~~

The block holds two field buffers. A buffer is claimed by the first chip beat
or the first descriptor word of a field, whichever comes first, and is freed
once the last symbol of its field has been accepted by the demapper. The chip
port and the descriptor port each keep their own write pointer. A pointer
addresses the oldest claimed buffer that still lacks that kind of data, and
otherwise the next free buffer. So the descriptor block of a field may arrive
before, during or after its chips, also after the next field's chips have
started, and the words are always stored with their own field.

A port's ready is low while its pointer addresses no buffer, that is, while
both buffers are claimed and both already hold that port's data. Both
ports share the buffer's memory port. When a chip beat and a descriptor word
are accepted into the same buffer in the same cycle, the chip beat is
written and the descriptor word is held for one cycle. In the next cycle the
held word is written, ``desc_ready`` is low, and ``chip_ready`` is low if
the chip pointer still addresses that buffer. Otherwise ready is high, at
the latest from the second rising edge of ``clk`` after the change that
allows the transfer (the last symbol that frees a buffer, the last word that
moves a pointer, or the release of the synchronized reset). Both streams
therefore progress, at one word per cycle together, whatever the order in
which they arrive.

A field starts when its 184 beats and its 50 descriptor words have been
accepted, the previous field has sent its last symbol and its status
transfer has completed (see `Field status transfer`_), and the core holds a
valid copy of the configuration (see `Configuration transfer`_). The core
takes a field two cycles after the last of these conditions is met, or
three if a chip beat and a descriptor word are accepted into one buffer in
that cycle. Back to back, the next field is therefore taken at most 10
cycles of ``clk`` plus 6 cycles of ``ctrl_clk`` after the cycle in which the
previous field's last symbol is accepted, that is, within 23 cycles at
137 MHz and 24 in the 150 MHz grade. Fields are processed in the order in
which their buffers were claimed.

Symbols
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bits
     - content
   * - ``[15:0]``
     - I, two's complement, 10 fractional bits (``x`` format)
   * - ``[31:16]``
     - Q
   * - ``[35:32]``
     - code number ``k``
   * - ``[36]``
     - pass that solved the symbol: 0 first pass, 1 second pass
   * - ``[37]``
     - last symbol of the field
   * - ``[38]``
     - first symbol of the field
   * - ``[39]``
     - 0

Each active code sends its 22 symbols in time order. The codes whose first
pass symbols are final (detected and excluded codes, or every code when the
second pass is skipped) are sent first, in ascending code order; the codes
solved again in the second pass follow, in ascending code order. A field
therefore sends ``22 K`` symbols. An excluded code (see the specification,
Pivots) sends zeros. The first symbol of a field has bit 38 set and the last
has bit 37 set. After a core reset the demapper discards an unfinished field
when it sees the next first-symbol mark.

Register port
-------------

An access is a request/acknowledge exchange on ``ctrl_clk``. The master
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds
them until it samples ``reg_ack`` high. The block raises ``reg_ack`` for
exactly one cycle, in the cycle after it first sees ``reg_req`` high with
``reg_ack`` low, and performs the access at that edge. A read returns the
value that the register held before the edge at which the access is
performed. ``reg_rdata`` is 0 except while ``reg_ack`` acknowledges a read.
The master lowers ``reg_req`` after the acknowledge or starts the next
access at once by keeping it high, so each access takes two cycles.

The port acknowledges every access while ``ctrl_rst_n`` is released,
including an access that starts in the first cycle after the reset
synchronizer releases. It never acknowledges while the control domain is in
reset. A core reset does not affect the register port.

Registers
~~~~~~~~~

The registers are those of revision 3, which release 4.1 builds. Addresses
are byte addresses. Addresses not listed read as 0 and ignore writes.
``reg_addr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - ro
     - constant
     - ``[7:0]`` ``LANES``, ``[15:8]`` revision (3), ``[31:16]`` 0x4A44, so
       0x4A440304 at four lanes
   * - 0x04
     - ``CONFIG``
     - rw
     - 0x00A80040
     - ``[15:0]`` SNR threshold ``THR`` (reset 64, that is 4.0);
       ``[31:16]`` 16QAM floor ``FLOOR`` (reset 168, that is 10.5); both
       in units of 1/16
   * - 0x08
     - ``LAST_CODES``
     - ro
     - 0
     - last completed field: ``[15:0]`` detected codes, ``[31:16]`` excluded codes
   * - 0x0C
     - ``LAST_FIELD``
     - ro
     - 0
     - last completed field: ``[15:0]`` field cycles, saturating at 65535;
       ``[31:16]`` fields completed since core reset, wrapping
   * - 0x10
     - ``IRQ_STATUS``
     - rw1c
     - 0
     - ``[0]`` field done, ``[1]`` overrun; writing 1 to a bit clears it,
       writing 0 leaves it; ``[31:2]`` read 0
   * - 0x14
     - ``IRQ_ENABLE``
     - rw
     - 0
     - ``[0]`` field done interrupt enable, ``[1]`` overrun interrupt
       enable; ``[31:2]`` read 0 and ignore writes

A QPSK code is detected when its SNR estimate reaches ``THR``, and a 16QAM
code when it reaches the larger of ``THR`` and ``FLOOR`` (see the
specification, Decide). ``CONFIG`` reads back all 32 bits as written. With
``FLOOR`` at its reset value the block decides as revision 1 did. Revision 1
(release 1.1 and earlier) applies a fixed floor of 168, reads
``CONFIG[31:16]`` as 0 and ignores writes to it.

``done_irq`` is ``|(IRQ_STATUS[1:0] & IRQ_ENABLE[1:0])``, from a register
that follows the flags and enables at the same edge. ``IRQ_STATUS[1]`` is
set when a field status arrives while ``IRQ_STATUS[0]`` is still set,
except in a cycle that writes 1 to ``IRQ_STATUS[0]``. A status that arrives
in the cycle of a write of 1 to a flag that it sets leaves that flag set,
so a write of 0x3 in the cycle of an arrival leaves bit 0 set and bit 1
clear. The specification, "Register block", gives every cycle case and the
resets. Revision 2 (up to release 4.0) reads ``ID[15:8]`` as 2, has bit 0
of ``IRQ_STATUS`` and ``IRQ_ENABLE`` alone, and drives ``done_irq`` from
``IRQ_STATUS[0] & IRQ_ENABLE[0]``.

Bit 1 set means that a field's status arrived while bit 0 was set, so
``LAST_CODES`` and ``LAST_FIELD`` were overwritten before bit 0 was
cleared. The earlier status may already have been read, so the software
counts lost fields from ``LAST_FIELD[31:16]`` against the last count that it
processed, and never from bit 1. On ``done_irq`` the modem software reads
``IRQ_STATUS`` and writes the value read back to it, which clears the bits
that read set. It then reads ``LAST_FIELD``, ``LAST_CODES`` and
``LAST_FIELD`` again, repeating the three reads until both reads of
``LAST_FIELD`` agree, since both registers load at the same edge. It
processes the pair unless its count is the one processed last, and notes a
loss only when the count has moved on by more than one. A status that
arrives before the write is taken by the reads after it unless a later one
overwrites it first, which the count shows as a loss. One that arrives in
the cycle of the write or after it leaves bit 0 set, whose interrupt brings
the software back. The count restarts at 1 after a core reset (`Resets`_),
so the software does not rely on it across one. With ``IRQ_ENABLE[1]`` at 0
the ports behave as those of revision 2 except for ``ID`` and the readback
of ``IRQ_STATUS[1]``.

Field cycles count core cycles from the cycle in which the core takes the
field (its chip beats and its descriptor block are both in) to the cycle in
which the last symbol of the field is accepted, both included.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The register block sends all 32 bits of ``CONFIG`` to the core as one word
over a four-phase handshake and starts a new transfer as soon as the previous
one completes, so the core copy takes every write at most 6 cycles of
``ctrl_clk`` plus 9 cycles of ``clk`` after the edge that performs it
(163 ns at 137 MHz). A write at one of the first 16 edges of ``ctrl_clk``
after the synchronized control reset is released waits for the sender's
hold-off (`Resets`_) and is taken at most 17 cycles of ``ctrl_clk`` plus
3 cycles of ``clk`` after that release (299 ns at 137 MHz). The core takes
``THR`` and ``FLOOR`` from the same transfer and samples both when a field
starts, so a field never uses a threshold and a floor from two different
writes. A write during a field
applies from the next field on, and the field in progress finishes with the
values it started with. After a core reset, the core copy is invalid and no
field starts until one complete transfer has arrived.

Field status transfer
~~~~~~~~~~~~~~~~~~~~~

When a field completes, the core sends its status (detected and excluded
codes, field cycles and field count) to the register block over a second
four-phase handshake. The request rises two cycles of ``clk`` after the
field's last symbol is accepted, and the status arrives at the third edge of
``ctrl_clk`` after that, so at most 2 cycles of ``clk`` plus 3 cycles of
``ctrl_clk`` after the last symbol. Its arrival updates ``LAST_CODES`` and
``LAST_FIELD`` and sets ``IRQ_STATUS[0]`` (and ``IRQ_STATUS[1]`` as given
in `Registers`_), and ``done_irq`` follows at the same edge. A status whose
transfer meets a control reset arrives at the third edge of ``ctrl_clk``
after the synchronized reset is released.

Resets
------

Either domain may be reset alone. The handshake data registers take no reset,
so a reset on one side never changes data that the other side is sampling.
After a reset, a sender keeps its request low for 16 of its own cycles and
then waits for a synchronized low acknowledge before it starts a transfer.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n`` alone
     - The field in progress and both field buffers are dropped.
       ``chip_ready``, ``desc_ready`` and ``sym_valid`` are low during reset.
       The configuration copy (``THR`` and ``FLOOR``) becomes invalid.
       The next chip beat and the next descriptor word after the reset start a
       new field, so the channel estimator must restart both streams at a field
       boundary. Registers in the control domain keep their values,
       ``LAST_CODES`` and ``LAST_FIELD`` among them, and the first field
       completed after the reset reports a count of 1.
   * - ``ctrl_rst_n`` alone
     - Registers return to their reset values (``CONFIG`` to 0x00A80040) and
       ``done_irq`` falls. The field in progress sends all its symbols. No
       further field starts until the reset has ended and that field's
       status has crossed, so both streams stop once both buffers are full.
       The core keeps its configuration copy, ``THR`` and ``FLOOR``, until
       the first transfer after the reset arrives.

Test ports
----------

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift mode
both are 1 and both clocks run at 50 MHz from the tester. ``scan_en`` selects
the scan input of every flip-flop and opens every clock gate, so every
register shifts. In scan capture ``scan_en`` is 0 while ``test_mode`` stays
high. Each clock gate then follows its enable, and a register bank whose
enable is low keeps its value. Each capture edge pulses one clock, ``clk``
first, and ``scan_en`` must settle before it (see the integration notes,
Scan). ``test_mode`` only bypasses the reset synchronizers, so a reset
release reaches the flip-flops straight from the pin. The registers work as
in functional mode while ``test_mode`` is 1, and fields are processed
exactly with ``test_mode`` at 1 and ``scan_en`` at 0 (design review R35).
The scan chains are inserted by the flow between ``scan_in[i]`` and
``scan_out[i]``, each within one clock domain.

``scan_en`` has the same budget as the other scan inputs in shift, against
either clock, and is timed to every flip-flop and clock gate (integration
notes, "Scan").

Release 2.0 drives the test pins of the clock gates from ``test_mode``, which
holds every gate open in capture too. In release 2.0 fields are not processed
exactly while ``test_mode`` is 1, because the response builder's tap
register then shifts in every cycle. Releases 2.1 and 3.0 have the test pins
on ``scan_en``.
