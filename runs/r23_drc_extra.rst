r23: the kit's extra DRC rules on the release layout
====================================================

r23 ran the kit's extra DRC rules on the GDS of the release layout (r19 to
r24, DEF checksum unchanged), by the sign-off command with stretched
time-outs and, beside it, by KLayout outside the command.

By the sign-off command
-----------------------

``make drc-extra SIGNOFF_CORES=7`` writes the configuration without its
``[decks]`` table and with ``patience = 8``, and runs ``signoff run ...
--only drc`` on it. It started at 07:14. The command splits the check into
the kit's main decks (three parts) and the extra rules (six parts), each a
KLayout run on one thread in flat mode, and ran up to four of them at a
time. Every part that ended found no marker:

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - time (s)
     - markers
   * - main decks, front end
     - the kit's tables for Activ to thick gate oxide
     - 1,547
     - 0
   * - main decks, wells
     - NWell, buried layer
     - 1,747
     - 0
   * - main decks, back end
     - the kit's main table
     - 2,153
     - 0
   * - extra 1
     - LU.a
     - 2,034
     - 0
   * - extra 2
     - LU.d
     - 4,003
     - 0
   * - extra 3
     - LU.d1
     - 3,361
     - 0
   * - extra 4
     - LU.c, LU.c1
     - 10,689
     - 0
   * - extra 5
     - 90 metal, via and top metal rules
     - 2,327
     - 0
   * - extra 0
     - 181 front-end and device rules (NWell, implants, contacts, seal ring, pads, devices)
     - 16,161
     - 0

The last part ended at 11:57, and the check passed at 16,930 s (4 h 42 min)
from the start of the command::

    PASS  drc          3 of 3 items passed, 16930 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

The check's items: ``gds/wires`` (0 shapes of the database missing from
the GDS), ``gds/cells`` (0 cells differ) and ``deck`` (ran 862 KLayout
rules). Unlike the sign-off runs r22 and r24, it carries no note that the
extra rules were left out. The longest part, the 181 front-end and device
rules, took 4 h 29 min on one thread, so the whole run needs most of a
working day on this machine, and it has to start in the first hour of a
session. The earlier attempt on the layout of r19 had stopped at 180
minutes, with ``patience = 3``.

By KLayout outside the command
------------------------------

``make drc-extra-standin`` runs the kit's extra-rules deck as the kit's
runner would, but in deep (hierarchical) mode on four threads, and fails
on any marker, on a missing report or on a log that does not say that the
deck completed. It was seen failing on a spoiled GDS (record "Checks on bad
inputs"). On the release GDS it started at 11:16, after a first start at
10:24 had been stopped to free memory for the release run.

It had not written its result when the command's run passed, and it was
stopped then, after 49 minutes; its time on this design is unknown. It
stays in the Makefile as the quicker way to run the deck on a changed
layout, and is not a sign-off.
