r37: the kit's extra DRC rules on release 3.0's GDS
===================================================

r37 is ``make drc-extra SIGNOFF_CORES=4`` in the working tree at commit
``ad13b67``, on the GDS of r36
(``build/flow/eco/hatchetfish_jd.gds``, sha256 ``774a4543...``). It writes
the configuration without its ``[decks]`` table and with ``patience = 8``,
and runs ``signoff run ... --only drc`` on it. It started at 22:56 and
ended 3 h 5 min later. The GDS file was the same at the end; the record
run r38 and the release run r39 remade the layout with a DEF equal to r36's
byte for byte, and ``scripts/gds_compare.py`` found the same cells, layers
and shapes in r36's and r38's GDS files (record r38), so this run judges
the GDS that is handed over.

The command split the check into the kit's main decks (three parts) and the
extra rules (six parts), each a KLayout run on one thread in flat mode, up
to four at a time. Times are from each part's command file to its log:

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - time (s)
     - markers
   * - main decks, front end
     - the kit's tables for Activ to thick gate oxide
     - 1,088
     - 0
   * - main decks, wells
     - NWell, buried layer
     - 901
     - 0
   * - main decks, back end
     - the kit's main table
     - 1,850
     - 0
   * - extra 1
     - LU.a
     - 1,192
     - 0
   * - extra 2
     - LU.d
     - 2,529
     - 0
   * - extra 3
     - LU.d1
     - 2,180
     - 0
   * - extra 4
     - LU.c, LU.c1
     - 6,568
     - 0
   * - extra 5
     - 90 metal, via and top metal rules
     - 1,370
     - 0
   * - extra 0
     - 181 front-end and device rules
     - 10,561
     - 0

::

   PASS  drc          3 of 3 items passed, 11082 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

The items are ``gds/wires`` (0 shapes of the database missing from the
GDS), ``gds/cells`` (0 cells differ) and ``deck`` (ran 862 KLayout rules).
No marker was written in any of the nine parts, spare cells and the
``scan_en`` network included. As in r23 and r32, the SRAMs are black boxes
and density was not checked.
