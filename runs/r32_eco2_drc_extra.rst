r32: the kit's extra DRC rules on release 2.1's GDS
===================================================

r32 is ``make eco2-drc-extra BUILD=build/release21 ECO_BASE=build/flow/eco/eco.odb
SIGNOFF_CORES=4`` in the clean checkout of run r31, at commit ``7599c82``,
on the GDS that r31 wrote. As ``make drc-extra`` did in r23, it writes the
ECO's configuration without its ``[decks]`` table and with ``patience = 8``,
and runs ``signoff run ... --only drc`` on it. It started at 17:57. The GDS
of the release run r34 was made again in another folder; its DEF is byte for
byte r31's, and ``scripts/gds_compare.py`` found the same cells, layers and
shapes in both GDS files (run record r34), so this run judges the GDS that
is handed over.

The command splits the check into the kit's main decks (three parts) and
the extra rules (six parts), each a KLayout run on one thread in flat mode,
and ran up to four at a time:

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - time (s)
     - markers
   * - main decks, front end
     - the kit's tables for Activ to thick gate oxide
     - 1,327
     - 0
   * - main decks, wells
     - NWell, buried layer
     - 1,052
     - 0
   * - main decks, back end
     - the kit's main table
     - 1,259
     - 0
   * - extra 1
     - LU.a
     - 1,427
     - 0
   * - extra 2
     - LU.d
     - 2,843
     - 0
   * - extra 3
     - LU.d1
     - 2,647
     - 0
   * - extra 4
     - LU.c, LU.c1
     - 8,053
     - 0
   * - extra 5
     - 90 metal, via and top metal rules
     - 1,606
     - 0
   * - extra 0
     - 181 front-end and device rules
     - 12,417
     - 0

The last part ended at 21:35, and the check passed at 13,029 s (3 h 37 min)
from the start of the command, with no marker in any part::

   PASS  drc          3 of 3 items passed, 13029 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

The check's items are ``gds/wires`` (0 shapes of the database missing from
the GDS), ``gds/cells`` (0 cells differ) and ``deck`` (ran 862 KLayout
rules). As in r23, the SRAMs are black boxes and density was not checked.

A run of the same rules on release 2.0's GDS was started beside it at 17:39
and stopped after 25 minutes, to free memory for the sign-off runs; it
judged nothing, and release 2.0's own layout has still not seen the extra
rules.
