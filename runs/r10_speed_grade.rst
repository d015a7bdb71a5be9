Run 10: a 1.1 GHz grade of the same block
==========================================

Release 1.0 meets the throughput bound with no margin, so we want one layout
that signs off at 1.0 GHz as released and at 1.1 GHz (909 ps). The port
budgets stay in picoseconds, so at 909 ps the block takes the whole cut of
91 ps, and every other target stays as it was. This run first timed the
release layout at 909 ps, then built the layout again for 909 ps from
commit 7a0728f and judged it at both grades (commit 088d709 for the power
run's bench period). The RTL is not changed.

.. image:: images/r10_routed.png
   :alt: routed block built for 1.1 GHz

The release layout at 909 ps
----------------------------

Sign-off's timing of the release layout (commit e9a49ac) with
``constraints/func-1100.sdc``::

   FAIL  slack   35 of 36 items passed
         fail setup/func/SS: -0.03476 ns (at least 0),
         u_reduce.g_lane[2].u_lane.g_candidate[3].g_present.left_a[0]
         to ...g_candidate[3].g_present.total_b[34];
         121 of 22776 endpoints miss, by 1.481 ns in all

Hold does not depend on the period and stays at +7.6 ps. The power check
ran the workload with the bench at 909 ps on the same layout: 68.1 mW
(estimate), against 63.7 mW at 1.0 GHz.

``flow/path_classes.tcl`` sorts every setup endpoint by the class of its
worst path. Its timer is the router's, on the flow's own extraction, and it
reads about 5 ps worse than sign-off here (WNS -39.6 ps, 203 endpoints under
0 ps, TNS -2.52 ns). At SS with the 1.1 GHz constraints:

.. list-table::
   :header-rows: 1

   * - path class
     - release layout: worst, endpoints under 0
     - run 10 layout: worst, endpoints under 60 ps
   * - ingest lane, lambda times rate
     - -39.6 ps, 26
     - +38.6 ps, 14
   * - reduction lane, sums of a split's child costs
     - -39.4 ps, 98
     - +35.1 ps, 112
   * - candidate ports into the pass start (450 ps budget)
     - -34.1 ps, 6
     - +35.6 ps, 4
   * - configuration into the lanes (lambda times split-flag rate)
     - -27.9 ps, 12
     - +39.8 ps, 16
   * - reduction lane, compare and result
     - -24.5 ps, 35
     - +41.0 ps, 37
   * - ingest pass start and merge cache (clock gate enables)
     - -14.4 ps, 19
     - +48.3 ps, 14
   * - ingest lane, cost and same-node bypass
     - -8.3 ps, 5
     - +44.3 ps, 4
   * - RAM address, data and enables
     - -6.3 ps, 1
     - +80.4 ps, 0
   * - crossbar, bank read register to lane operand
     - above +150 ps
     - above +150 ps
   * - RAM read into the logic
     - above +150 ps
     - above +150 ps

Cause and fix
-------------

Every class missed by about the 91 ps of the cut, less the 56 ps that the
release had to spare. None of them is short of pipeline stages. Synthesis
builds each adder and multiplier just fast enough for the clock that it is
given, and at 1.0 GHz it left 2 ps by its own estimate. The flow then
repaired timing to 0 ps and no further. So the fix is to give synthesis and
the layout the faster clock. ``constraints/pse.sdc`` now defaults to 909 ps,
``func.sdc`` times mode ``func`` at 1.0 ns and ``func-1100.sdc`` at 909 ps.

At 909 ps synthesis chose faster structures for the same operators, for
at most 7% more area each. Its timing estimates before placement:

.. list-table::
   :header-rows: 1

   * - operator
     - output at 1.0 GHz
     - output at 1.1 GHz
   * - 35-bit sum of two child costs (12 copies)
     - 601 ps
     - 541 ps
   * - 36-bit sum of three rows (6 copies)
     - 677 ps
     - 628 ps
   * - 26-bit product of rate and lambda, radix 4 (6 copies)
     - 662 ps
     - 647 ps

The candidate port path also carries two hold buffers on each port, about
60 ps, because the registers that capture the port need padding under the
locked 0 ps minimum input delay and the buffers sit on the net that the
classification logic shares. With the faster logic behind them the class
has 35.6 ps to spare, so we did not split those nets. No RTL change was
justified by these paths, and the RTL freeze stands.

Sign-off of the new layout
--------------------------

Both grades were run on the same layout in ``build/``:

::

   pse       SIGNOFF FAIL: 28 passed; failed: record
             fail setup_slack_ns: 0.12886, recorded as 0.05624
   pse-1100  SIGNOFF FAIL: 26 passed; failed: power, ir, record
             fail period/clk: the workload test=workload,seed=1 runs clk at
             1 ns, and the mode func signs it off at 0.909 ns

The record check failed because the figures moved, as it should before a
new record. The power check refused the 1 ns workload for the faster grade.
The bench takes its period as a plusarg, so the configuration now passes
``bench_period`` with the grade (``-D grade=-1100 -D bench_period=0.909``),
and the IR analysis, which takes its power from that run, follows. A power
run of the faster grade alone then passed. Run 11 is the whole release run.

The project's own checks on the routed block pass as in run 9, except the
clock spread: scan shift through the eight chains, reset, the write-back
bound (7 cycles, at most 8), the workload (2,000 cycles, at most 2,000),
floorplan and scan on the routed DEF, SLVT share. These simulations run
without delays and count cycles, so they hold at both grades.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 layout
     - run 10 layout
   * - setup WNS at SS, 1.0 GHz
     - +56.2 ps
     - +128.9 ps
   * - setup WNS at SS, 1.1 GHz
     - -34.8 ps (121 endpoints)
     - +37.9 ps
   * - hold WNS at FF, func / shift
     - +7.6 / +7.6 ps
     - +7.8 / +7.8 ps
   * - synthesized cells
     - 51,278
     - 51,968
   * - placed cells, flops
     - 56,215, 11,086
     - 57,048, 11,086
   * - hold buffers
     - 2,034 (171.9 um2)
     - 2,079 (173.8 um2)
   * - cell area, utilization
     - 8,866 um2, 49.3%
     - 8,948 um2, 49.6%
   * - SLVT share
     - 1,344 cells, 2.4%
     - 1,376 cells, 2.4%
   * - workload power at 1.0 GHz (estimate)
     - 63.7 mW
     - 63.8 mW
   * - workload power at 1.1 GHz (estimate)
     - 68.1 mW
     - 68.2 mW (run 11)
   * - leakage
     - 1.38 mW
     - 1.38 mW
   * - static IR drop at 1.0 GHz, VDD / VSS (estimate)
     - 1.37% / 1.45%
     - 1.39% / 1.52%
   * - static IR drop at 1.1 GHz, VDD / VSS (estimate)
     - not run
     - 1.51% / 1.64% (run 11)
   * - clock spread, target measure, SS / FF
     - 38.2 / 26.0 ps
     - 39.2 / 26.9 ps

Hold buffers by class (``flow/hold_report.tcl``):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0
     - run 10
   * - RAM inputs
     - 596
     - 708
   * - functional register inputs
     - 1,181
     - 1,089
   * - crossings
     - 31
     - 30
   * - scan inputs
     - 226
     - 252

The total rose by 45 buffers (2%) and their area by 1%. The RAM class grew
by 112, almost all on write data (476 to 561 buffers, 318 to 357 padded
pins), while the functional class fell by 92. The RAM model asks for 50 ps
of hold, and its clock pins arrive as before (141.6 and 142.0 ps mean at
FF), so the change lies in the write-data paths that synthesis built anew
for the faster clock. We did not trace which paths got shorter. The candidate
lane registers still take their padding from the 0 ps minimum input delay.
SLVT stayed at 2.4% of cells.

Clock spread
------------

The tree was built again with the new netlist, with the same scripts. At SS
the late arrivals spread 23.2 ps (208.1 to 231.3 ps) and one pin's early
arrival lies about 16 ps before its late one, which gives 39.2 ps by the
target measure. No further attempt was made. Even the ungated registers
alone spread 16.4 ps late, which with the 16 ps between early and late
already exceeds 30 ps, so trimming the tails (the earliest are the
configuration's flag-cost registers behind their gates, the latest a RAM
tap) cannot close it. The item stays in ``tb/pending``. FF meets it at
26.9 ps.

Views
-----

``make views`` on this layout wrote and checked the handed constraints of
mode ``func-1100`` at SS, TT and FF beside those of 1.0 GHz, and read the
Liberty models back with the 1.1 GHz constraints (``MODEL PASS`` at SS and
FF, port slacks within 1.7 ps of the router's). The SS model written again
from the 1.1 GHz constraints is byte for byte the model written from the
1.0 GHz ones, since a model holds no period, so one pair of models serves
both grades. The 1.1 GHz report collection failed on this run's missing IR
figures and was left to run 11.

Not checked here
----------------

The bench in ``tb/`` is unchanged. Sign-off runs it on the RTL and on both
netlists at the 1 ns clock of ``design.json``, at both grades. Those
simulations have no cell delays, so the period does not change their
outcome. Only the power run clocks the bench at 909 ps.
