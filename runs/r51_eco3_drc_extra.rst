r51: the kit's extra DRC rules on release 4.1's GDS
===================================================

r51 is ``make eco3-drc-extra SIGNOFF_CORES=6`` at commit ``fc727d2``, the
first run started on this build's GDS of the ECO
(``build/flow/eco3/layout/hatchetfish_jd.gds``, sha256
``2f8465a44b7b4189...``). The target writes the 137 MHz configuration of the
ECO without its ``[decks]`` table and with ``patience = 8``, and runs the
sign-off command's DRC on it alone. It took 3 h 43 min, against 78 min in
r47, because it shared the machine with the proofs, two record builds and
r49. The longest of its parts ran for 161 min of processor time.

::

   PASS  drc          3 of 3 items passed, 13390 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database
   deck:      ran 862 KLayout rules

No part left a marker. The record runs r49 and r50 built the ECO again in a
clean clone; their DEF equals this build's byte for byte, and
``scripts/gds_compare.py`` found the same cells, layers and shapes in their
GDS and in this one (``PASS gds compare``), so this run judges the GDS of
the record runs. The GDS of r47, on which the same rules passed, came from
the same committed files. Density is left to the chip's fill, as in r42.
