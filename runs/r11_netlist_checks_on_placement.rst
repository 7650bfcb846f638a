r11: the sign-off's netlist checks on the placed design
=======================================================

The sign-off's checks of the final netlist normally need a routed design.
To find their faults early, they were run on the placed DEF of the flow
(commit ``d2a9a5f``), with a copy of the sign-off configuration in the build
folder whose ``def`` named that DEF. Nothing was routed, so these results say
nothing about routing, parasitics or timing.

The first try stopped before any check: the scan enable tree gave each buffer
and its output net the same name, and the netlist that the sign-off writes
from the DEF could not be read back::

    ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the
    same name was already created

The scan script now names the nets ``scan_en_branch_*``. On the placed design
of that fix:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - crossings
     - pass, 6 of 6 (reset, synchroniser and qualified entries all found)
   * - structure
     - fail on 18 unread inputs, then pass with ``reg_addr[1:0]`` and
       ``reg_wdata[31:16]`` listed under ``[[allow]]``
   * - equiv
     - pass, 6 of 6, with ``scan_en`` held at 0
   * - gatesim
     - pass, 22 of 22, on the synthesized and the placed netlist
   * - rtl
     - fail: 6,754 of 11,743 registers' next states differ, 1,448
       registers of each side without a partner

The ``rtl`` failure came from names: synthesis named the bits of unpacked
arrays by element and bit (``partial_i[0][10]``), and the sign-off's RTL
reader counts over the whole array (``partial_q[4]``). Run r12 follows it up.
