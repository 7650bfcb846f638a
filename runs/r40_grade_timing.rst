r40: release 3.0 timed at 6.667 ns
==================================

r40 is a timing run, not a sign-off: release 3.0's routed and extracted ECO
stage (r36, the layout of commit ``194715b``, rebuilt byte for byte in r38)
timed by ``scripts/grade_timing.tcl`` with ``CORE_PERIOD=6.667`` at commit
``01c72c5``, four threads, on the flow's own extraction (the slow SPEF of
``flow/extract.tcl``), and read by ``scripts/grade_timing.py``. The whole
report is ``runs/r40_grade_timing.txt``; it took 11 s.

::

   timed endpoints: 32768; missing: 473; worst slack -0.409 ns; total negative slack -57.380 ns

   endpoint slack by group (ns)
     asynchronous: 3575 endpoints, worst +0.309, missing 0
     clk: 28691 endpoints, worst -0.409, missing 473
     ctrl_clk: 384 endpoints, worst +5.784, missing 0
     path delay: 118 endpoints, worst +5.304, missing 0

   histogram of endpoint slack, all groups, bins of 0.1 ns
     [-0.5, -0.4)       2  #
     [-0.4, -0.3)      21  ###
     [-0.3, -0.2)      59  #########
     [-0.2, -0.1)     164  ########################
     [-0.1, +0.0)     225  #################################
     [+0.0, +0.1)     228  #################################
     [+0.1, +0.2)     220  ################################
     [+0.2, +0.3)     245  ####################################

The floorplan document ("Speed grade") groups the 473 misses into nine
classes and plans their fixes from this run. Timed endpoints are those with
a path in ``func`` at the slow corner; the scan inputs of the flip-flops,
held off by case analysis on ``scan_en``, have none.

The report script was shown failing on two spoiled copies of its inputs:
an endpoint line whose verdict reads ``(MEET)`` stops it with ``FAIL grade
timing: ...: unparsed line``, and a path report with one path taken out with
``FAIL grade timing: 473 to 473 endpoints lie below 0.0 ns but 472 paths
were reported``, each with exit 1. Its first version let the second case
pass, since it allowed as many missing paths as there were endpoints at
zero slack; it now counts exactly.
