r35: the first layout of release 3.0
====================================

r35 is ``make gds`` (eight threads) in the working tree at commit
``a432a0d``, the RTL with every clock gate's test pin on ``scan_en``, the
spare cell groups placed before global placement, the ``scan_en`` network
stage and the ``shift`` constraints that time ``scan_en``. The sign-off
command then judged it with ``signoff run signoff/hatchetfish_jd.toml
--only slack,electrical,power,clocks,structure``.

Synthesis gave 93,108 cells (release 2.0: 93,474). The spares were 107
groups of 13 cells, 1,391 cells; the ``scan_en`` stage found 14,072 scan
enables and 234 test pins, took out 2,346 buffers and inverters that the
placement step's repairs had put on ``scan_en``, and built 2,079 buffers in
12 columns.

::

   PASS  structure    7 of 7 items passed, 54 s
   PASS  electrical   19 of 19 items passed, 295 s
   PASS  slack        39 of 39 items passed, 297 s
   PASS  power        4 of 4 items passed, 443 s
   PASS  clocks       16 of 16 items passed, 674 s
   figures: power_mw=64.222 period_ns=7.3 setup_slack_ns=0.345 hold_slack_ns=0.031632

Setup (+0.345 ns) and hold (+0.032 ns) met, but power, 64.22 mW, missed the
goal of 64.0 mW. ``make power-breakdown`` against release 2.0's breakdown
(r29) put the rise of 0.54 mW in the lanes' logic (+0.39 mW, lanes 1 and 3
most), the clock tree (+0.20 mW) and the registers (+0.06 mW). The spares'
own share is leakage. A count of the floorplan's DEF found 340 spare cells
within 20 um of a lane column in its own row: the groups had taken the
twelve free sites that the column pitch leaves beside each column for its
multiplexers, which were pushed further from their registers.

The fix, in ``flow/spares.tcl``, marks those sites as taken around every
lane register, so the groups in the lane array land in the rows between
the shelves of columns; the search reach grew from 20 to 40 rows so that
every grid point still finds room. Run r36 is the layout with it.

A first ``make routed-checks THREADS=4`` on this layout rebuilt the flow
from the floorplan, because the thread count is an input of every layout
stage; it was stopped, and the layout runs keep the default of eight
threads.
