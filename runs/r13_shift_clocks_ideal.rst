r13: first route, shift mode timed with ideal clocks
====================================================

The first routed layout came from working copies of the clock tree and
routing steps, before they were committed in ``014032e``. It repaired hold on
global routes with the clocks of shift mode left ideal. The routing step read both modes' SDC
before marking the tree as built, and ``set_propagated_clock`` then reached
only the mode that was current, ``func``. Hold repair saw misses of up to
2.5 ns that a propagated tree does not have, and strung delay cells on port
and register paths:

::

    [INFO RSZ-0046] Found 1076 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -2.503 | -590.660 | u_data1.wdata_q\[19\]$_DFF_P_/D
    final |     811 |    1788 |            0 |    +1.3% |  -2.102 | -141.741 | u_input.chips_done\[0\]$_DFF_PP0_/D

The sign-off's timing (``--only slack,electrical,clocks``) on that layout
found the cost on setup. The worst path runs from ``desc_valid`` through
nine delay cells to ``u_input.hold_buf``.

.. list-table::
   :header-rows: 1

   * - item
     - r13
   * - setup, func, slow corner
     - -3.287 ns, 249 of 27,044 endpoints
   * - setup, func, typical corner
     - -0.466 ns, 28 endpoints
   * - hold, worst over modes and corners
     - +0.083 ns
   * - clocks
     - 16 of 16 items pass
   * - electrical
     - fails: 51 ports meet logic with no buffer between

The routing step now sets the tree as built before it reads the modes, so
both modes are timed with propagated clocks (r14). The port buffers are
taken up in r15. The router reported no violation at the end of detailed
routing; DRC, LVS, power and IR drop were not run on this layout.
