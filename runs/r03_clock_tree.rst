Run 3: clock tree and the RAM clock pins
========================================

The first two routed runs decided how the RAM clock pins join the tree.
Both reached GDS with no overflow and no router violations.

In the first run the tree was built to 70 ps of slew at the slow corner,
and each RAM was fed from the leaf net of its nearest register. Three RAMs
landed on one leaf net, whose registers then saw 56 ps of clock slew at the
typical corner against the 60 ps limit::

   slew/func/TT: 56 ps (at most 60), u_traceback.stack[54]$_DFFE_PP_/CLK

The second run built the tree to 60 ps and gave each RAM its own buffer on
the nearest leaf net that has no clock gate on the way. The typical slew
fell to 51.5 ps and the skew of clk to 24.6 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup WNS, sign-off, slow corner
     - +47.4 ps
     - +50.0 ps
   * - hold WNS, sign-off, fast corner
     - +7.5 ps
     - +6.2 ps
   * - clock slew at registers, typical
     - 56 ps
     - 51.5 ps
   * - skew of clk
     - 28.5 ps
     - 24.6 ps

Both runs were placed from a netlist that synthesis has since replaced, so
their figures are kept here only for the decision. About 6,600 hold buffers
were inserted, 3,600 of them on scan inputs, since the chains are stitched
before the tree. Restitching by clock leaf after the tree has not been tried.
