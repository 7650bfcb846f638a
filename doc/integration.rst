Integration notes
=================

HATCHETFISH-JD is delivered as a hard block with its GDS, LEF abstract,
Liberty views, sign-off netlist, SPEF and SDC. This document lists what the
modem top must provide around it. Ports and registers are specified in the
interface document.

Placement and pins
------------------

The block is four times as wide as it is high. The chip and descriptor ports
are on the north edge, facing the channel estimator, and the symbol port is on
the south edge, facing the demapper. The register port, the interrupt, both
clocks, both resets and the test ports are on the west edge. Signal routing
inside the block uses Metal1 to TopMetal1. TopMetal2 is left free for the
chip grid, and the block's supply pins are TopMetal1 straps, which the chip
grid joins from TopMetal2.

Clocks and resets
-----------------

``clk`` (137 MHz) and ``ctrl_clk`` (61.44 MHz) are asynchronous to each other
and each needs its own tree at the top. Both resets are asynchronous and are
synchronized inside the block; each may be asserted alone. In scan shift mode
both clocks run at 50 MHz from the tester with ``scan_en`` and ``test_mode``
held at 1. In functional mode both must be 0.

Channel estimator
-----------------

The channel estimator must start both its streams at a field boundary after
``rst_n`` is released: the first chip beat and the first descriptor word
after a core reset are taken as the start of a new field. A field's
descriptor block may be sent before, during or after its chips, also after
the next field's chips have started. The block holds two fields. A third
field is accepted once the oldest has sent its last symbol.

Demapper
--------

The demapper must use the first-symbol mark (tag bit 38) to start a field and
discard any unfinished field when it sees a new mark, because a core reset
can cut a field short without a last-symbol mark. Excluded codes (see
``LAST_CODES``) send zeros. The demapper may apply backpressure at any time.

Software
--------

After reset, software writes ``CONFIG`` once and enables the interrupt. The
threshold reaches the core within a few control cycles and applies from the
next field that starts. ``done_irq`` is a level; it is cleared by writing 1 to
``IRQ_STATUS[0]``. A control reset during a status transfer can deliver that
field's status a second time after the reset, which sets ``IRQ_STATUS[0]``
again.
