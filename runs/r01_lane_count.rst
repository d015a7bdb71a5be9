Run 1: lane count from the first synthesis
==========================================

The whole RTL was synthesized at the slow corner (LVT first, SLVT where a
path needs it) with the reduction lane count P at 2, 3 and 4, on the
functional constraints at 1.0 ns. The count is meant to land nearest the
planned 50,000 cells.

.. list-table::
   :header-rows: 1

   * - P
     - cells
     - registers
     - area with macros (um2)
     - SLVT share
     - schedule (cycles)
   * - 2
     - 46,693
     - 9,756
     - 11,052
     - 0.5%
     - 348
   * - 3
     - 51,916
     - 11,062
     - 11,868
     - 0.5%
     - 349
   * - 4
     - 55,093
     - 12,123
     - 12,450
     - 0.6%
     - 347

P is set to 3, which comes 1,916 cells over the plan and is the nearest.
The reduction is bound by the four banks, not by the lanes, so the
schedule length hardly moves with P (349 cycles for P = 3, against the 500
that the next quadrant's ingest leaves).

The cell area without the ten macros (4,300 um2) is about 7,570 um2 at
P = 3, against the 6,300 um2 that the plan assumed. At 44% utilization and
1.6:1 that gives an outline near 208 x 130 um instead of 197 x 123 um.
The merge cache (about 9,300 cells) and the ingest writer with its 1,024
visited bits (about 7,700) are the units furthest over their estimates.

Not yet run: placement of this netlist. Synthesis slack is the tool's own
estimate with ideal clocks. The log lines are kept with the tools.
