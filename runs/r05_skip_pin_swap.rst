r05: timing repair without logic rebuilds
=========================================

In r03 the equivalence check took 7.5 minutes of a 20 minute budget, after
timing repair at placement had rebuilt some hundreds of logic cones. The
placement had over 0.2 ns of setup slack, so the rebuilds bought little. With
``repair_timing -setup -skip_pin_swap`` the repair keeps the logic and pin
order of the netlist. r05 repeats r04 on the same RTL with that option.

.. list-table::
   :header-rows: 1

   * - figure
     - r04 (rebuilds allowed)
     - r05 (no rebuilds)
   * - setup slack at placement
     - +0.237 ns
     - +0.232 ns
   * - equivalence check
     - not run; 7.5 min in r03 on earlier RTL
     - 32 s
   * - synthesis to equivalence
     - 9 min in r03
     - 1 min 53 s

The option stays in ``flow/place.tcl``. The equivalence times of r03 and r05
come from different RTL, so the comparison of times is only indicative.
