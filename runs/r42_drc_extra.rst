r42: the kit's extra DRC rules on release 4.0's GDS
===================================================

r42 is ``make drc-extra`` (``SIGNOFF_CORES`` at its default of 8) in the
working tree at commit ``d0e5320``, on the GDS of r41 as remade in
``build/flow`` (``build/flow/eco/hatchetfish_jd.gds``, sha256
``6ced431d90ce2bc0...``). It writes the 137 MHz configuration without its
``[decks]`` table and with ``patience = 8`` and runs ``signoff run ...
--only drc`` on it; the DRC does not depend on the grade. It was the first
sign-off run started on release 4.0's GDS, at 02:58, and ended 3 h 23 min
later, with the record and release runs beside it. The record runs r43 and
r44 and the release runs r45 and r46 remade the layout with a DEF equal to
this one byte for byte, and ``scripts/gds_compare.py`` found the same
cells, layers and shapes in this GDS and in that of r45 and r46 (``PASS gds
compare``), so this run judges the GDS that is handed over.

::

   PASS  drc          3 of 3 items passed, 12179 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database
   deck:      ran 862 KLayout rules

Each part is a KLayout run on one thread. Times are from each part's
command file to its log; markers are the items of its report:

.. list-table::
   :header-rows: 1

   * - part
     - time (s)
     - markers
     - release 3.0 (r37), time (s)
   * - main decks, front end
     - 1,094
     - 0
     - 1,088
   * - main decks, wells
     - 979
     - 0
     - 901
   * - main decks, back end
     - 1,293
     - 0
     - 1,850
   * - extra 1
     - 1,325
     - 0
     - 1,192
   * - extra 2
     - 2,810
     - 0
     - 2,529
   * - extra 3
     - 2,414
     - 0
     - 2,180
   * - extra 4
     - 7,510
     - 0
     - 6,568
   * - extra 5
     - 1,592
     - 0
     - 1,370
   * - extra 0
     - 11,730
     - 0
     - 10,561

No marker in any of the nine parts. The run was slower than r37 by about
a tenth, with the sign-off runs r43 to r46 on the other cores.
