Run 2: first placement of the whole design
==========================================

The netlist of run 1 (P = 3, 51,916 cells) went through the floorplan, macro
and pin placement, the power grid, the scan swap and stitch, and global
placement, with the functional constraints at the slow corner (ideal clocks,
5% derates, 30 ps setup uncertainty, scan flops and clock gates in).

The outline came out at 211.46 x 132.30 um (1.600:1) at 44.0% starting
utilization, from 7,568 um2 of cells and 4,405 um2 of macros. The macro row
leaves six channels of 17.4 um. Placement repair added buffers and sized
some cells up, so the placed design holds 58,987 cells, 2,973 of them SLVT
(5.0%), at 48% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup WNS, slow corner
     - +15.95 ps
   * - setup TNS
     - 0
   * - hold WNS, fast corner, before the tree
     - -8.5 ps (into a decision RAM)
   * - floorplan and scan check
     - all passed, 8 chains (7 of about 1,570 flops on clk, 1 of 69 on cfg_clk)

No RTL change was needed to meet the -50 ps bar at placement. The hold miss
into the RAM is expected before the clock tree exists and is repaired
after it. The placed picture of this netlist is the one of run 4.
