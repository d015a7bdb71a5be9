Run 12: a designed clock distribution and the RAMs clocked early
=================================================================

Run 12 reads release 1.1's clock tree by group, tries the structures of the
clock plan (*Okahandja-PSE block specification*, Clocking) from release
1.1's placed design, and builds the one that was kept from a clean
checkout. The RTL and the bench are unchanged. Attempts are counted here on
their own, apart from run 8's.

Release 1.1 by group
--------------------

On release 1.1's routed block with derates off, by ``flow/clock_report.tcl``
and ``flow/hold_report.tcl``::

   SS  balanced set: late spread 20.6 ps, latest late against earliest early 36.6 ps, mean 219.6 ps
   SS  RAM clock pins against the balanced mean: +4.0 ps mean, -14.6 to +11.7 ps
   FF  balanced set: late spread 16.6 ps, latest late against earliest early 24.9 ps, mean 137.8 ps
   FF  RAM clock pins against the balanced mean: +4.1 ps mean, -6.2 to +10.8 ps
   2079 hold buffers: 708 RAM input, 508 candidate lanes, 587 other register
        inputs, 30 crossings, 246 scan inputs

The measure of release 1.1, over every register and RAM pin, reads 39.2 ps
at SS and 26.9 ps at FF on the same block. The groups and the plan that
follows from them are in the specification.

Attempts
--------

Each attempt started from release 1.1's placed design. The first two were
judged at the clock tree stage on placement estimates, the others on the
routed block with extracted parasitics. The spread is that of the balanced
set (latest late against earliest early, derates off), the RAM offset that
of each RAM pin from the balanced mean, and setup the router's worst slack
at SS at 1.1 GHz after the ECO.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 16 14 12

   * - attempt
     - spread SS / FF
     - RAM offset SS / FF
     - hold buffers, all / RAM
     - insertion SS, balanced set
     - setup
   * - release 1.1 (reading)
     - 36.6 / 24.9 ps
     - -1 to +12 / +1 to +11 ps
     - 2,079 / 708
     - 212 to 229 ps
     - +34.2 ps
   * - 1: own top to 16 region nets, the builder below each region and each
       gate (estimate)
     - 138.1 ps at SS
     - not built
     - not routed
     - 229 to 354 ps
     - not routed
   * - 2: own tree throughout, balanced by size level by level (estimate,
       best of five arrangements)
     - 62.2 ps at SS
     - -47 to -26 ps at SS
     - not routed
     - 245 to 292 ps
     - not routed
   * - 3: root and trunk to a centre buffer, the builder below with its
       double-spacing rule on every level above the leaves
     - 33.5 / 23.7 ps
     - -47 to -32 / -28 to -14 ps
     - 1,607 / 240
     - 240 to 257 ps
     - +28.1 ps
   * - 4: as 3 with a 75 ps slew aim
     - 39.1 / 28.3 ps
     - -34 to -15 / -19 to 0 ps
     - 1,821 / 510
     - 222 to 246 ps
     - +26.0 ps
   * - 5: root at the pin only, the builder below
     - 45.9 / 31.4 ps
     - -44 to -30 / -24 to -10 ps
     - 1,507 / 338
     - 226 to 257 ps
     - +22.8 ps
   * - 6: release 1.1's tree, clock nets on M5 to M7 with the builder's
       rule on every level, RAM branch
     - 46.4 / 26.6 ps
     - -40 to -19 / -22 to -1 ps
     - 1,611 / 561
     - 205 to 237 ps
     - +19.1 ps
   * - 7: release 1.1's tree with the RAM branch alone
     - 40.4 / 27.9 ps
     - -25 to -6 / -13 to +5 ps
     - 2,252 / 671
     - 210 to 234 ps
     - +23.7 ps
   * - 8: as 3 with the builder's default rule (kept)
     - 33.8 / 24.6 ps
     - -47 to -31 / -28 to -13 ps
     - 1,589 / 238
     - 239 to 257 ps
     - +33.9 ps

Attempts 3 to 8 ran with seven threads and the release run with eight, so
the release run's figures below differ from attempt 8's.

Attempts 1 and 2 designed the levels down to the leaves. In attempt 1 the
builder built a tree under each region net and each gate net on its own, so
the gated registers came 80 ps after the others and the regions differed by
up to 90 ps. Attempt 2 built every level itself: sixteen regions, leaf
buffers of at most 26 registers, the clock gates beside the region buffers
on branches of their own, and every cell sized so that its subtree's delay
met one aim. It could not bring a clock gate below about 107 ps from its
input to its registers, against about 78 ps through a region buffer, and
the gates differ in load from 13 to 119 registers, so the balanced set
spread 46 ps late and the levels it added cost 30 ps of insertion. Those
two led to the kept structure, where the builder balances the gates
against the other registers below one centre buffer.

Attempts 3 to 8 show what the rest does. The designed trunk brought the
spread down against release 1.1's tree (attempts 3 and 8 against 6 and 7)
but adds the centre as one more level, about 27 ps of insertion. Putting
every level above the leaves on the builder's double-spacing rule cost 6 ps
of setup (3 against 8). Feeding the RAM branch from release 1.1's tree
(6, 7) could not make the RAMs early enough, since the nets early enough
stand far from the RAM row.

The candidate of release 1.2
----------------------------

Attempt 8's structure, with two changes from what its trial showed, was
built from a clean checkout of commit 1a774f6 with an empty ``build/`` and
an empty ``HOME`` by ``make signoff SIGNOFF_FLAGS=--record``. The first
clean build with eight threads (commit 98162bc) came out 12 ps worse in
setup than attempt 8 with seven, at +21 ps by the router's timing at
1.1 GHz, so the ECO on the routed block now repairs setup up to 40 ps at
SS in the faster grade, the figure that release 1.1 holds there. On that
layout it took the router's worst slack from +21 to +44 ps with 158 cells
added and 145 resized, and sign-off read +46.8 ps at 1.1 GHz. The RAMs also
came about 4 ps earlier on the extracted wires than the placement estimate
that sizes their buffers, so the branch now aims 4 ps after the plan.

.. image:: images/r12_routed.png
   :alt: routed block of release 1.2's candidate

The whole sign-off run at each grade, from the same make, with
``--record`` (so ``runs/signoff.csv`` holds both)::

   SIGNOFF PASS pse: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record
   SIGNOFF PASS pse-1100: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

   worst setup at SS, func, 1.1 GHz  +47.2 ps  u_reduce.flag_cost[100] to
        u_reduce.g_lane[1]...g_candidate[4].g_present.total_b[35]
   worst setup at SS, func, 1.0 GHz  +138.2 ps
   worst hold at FF, func and shift  +10.0 ps  u_cu_fifo.g_entry[7].word[12]
        to ...word[18]/SI

The project's own checks on the routed block::

   Floorplan check: all passed          (chains traced in the routed DEF)
   PASS SCAN PASS                       (shift through the eight chains)
   PASS RESET PASS
   PASS 7, at most 8, in 'WRITEBACK ... largest distance (\d+) cycles ...'
   PASS 2000, at most 2000, in 'FIGURE cycles_per_pass (\d+)'
   PASS SLVT 1169 of 57045 cells (2.0%), at most 25%
   FAIL SS clk balanced set: spread 33.9 ps, at most 30 ps (late 236.4 to
        254.8 ps, mean 244.8 ps, earliest early 220.9 ps)
   PASS SS clk ram group: -47.2 to -28.7 ps from the balanced mean, planned
        -38.0 ps within 10 ps
   PASS FF clk balanced set: spread 23.8 ps, at most 30 ps (late 144.5 to
        160.9 ps, mean 153.1 ps, earliest early 137.1 ps)
   PASS FF clk ram group: -28.3 to -11.5 ps from the balanced mean, planned
        -21.0 ps within 10 ps
   PASS SS and FF cfg_clk spread 5.6 and 3.2 ps

``make signoff`` took 83 minutes and exited with an error after running
every part, because the spread at SS stays open. The views of the candidate
passed their checks (LEF PASS, SDC PASS for the nine handed files, MODEL
PASS at SS and FF with the constraints of both grades), and every damaged
view was reported by its check.

The check of commit 86ae0b9, which also judges the arrival and the wire
rule, run afterwards by hand on the same routed block::

   FAIL SS clk balanced set: latest arrival 254.8 ps, below release 1.1's 231.3 ps
   FAIL FF clk balanced set: latest arrival 160.9 ps, below release 1.1's 148.7 ps
   FAIL SS clk: 210 of 219 nets above the leaves without a non-default rule
   INFO SS clk over every register and RAM pin (release 1.1's measure): 64.4 ps, not judged
   INFO FF clk over every register and RAM pin (release 1.1's measure): 40.5 ps, not judged

The same check against a plan moved by 40 ps (``make clock-targets-faults``
on the trial layout of the ECO change) failed the RAM group at both
corners, as it must.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (run 11)
     - release 1.2's candidate
   * - setup WNS at SS, 1.0 / 1.1 GHz
     - +128.9 / +37.9 ps
     - +138.2 / +47.2 ps
   * - hold WNS at FF, func and shift
     - +7.8 ps
     - +10.0 ps
   * - balanced set spread, SS / FF
     - 36.6 / 24.9 ps
     - 33.9 / 23.8 ps
   * - release 1.1's measure over every pin, SS / FF
     - 39.2 / 26.9 ps
     - 64.4 / 40.5 ps (the RAMs early by plan)
   * - RAM clock pins against the balanced mean, SS / FF
     - -1 to +12 / +1 to +11 ps
     - -47.2 to -28.7 / -28.3 to -11.5 ps (planned -38 / -21)
   * - clock arrival of the balanced set, SS / FF
     - 208.1 to 228.7 / 130.1 to 146.7 ps
     - 236.4 to 254.8 / 144.5 to 160.9 ps
   * - hold buffers, all
     - 2,079
     - 1,810
   * - RAM inputs
     - 708
     - 256
   * - candidate lanes (port registers and their copies)
     - 508
     - 658
   * - other register inputs
     - 587
     - 624
   * - crossings, scan inputs
     - 30, 246
     - 30, 242
   * - placed cells, cell area, utilization
     - 57,048, 8,948 um2, 49.6%
     - 57,045, 8,939 um2, 49.6%
   * - SLVT share
     - 2.4%
     - 2.0%
   * - workload power at 1.0 / 1.1 GHz (estimate)
     - 63.8 / 68.2 mW
     - 63.8 / 68.3 mW
   * - clock network power at 1.0 GHz
     - 3.9 mW
     - 4.0 mW
   * - static IR drop, worst rail, 1.0 / 1.1 GHz (estimate)
     - 1.52% / 1.64%
     - 1.55% / 1.68%

The RAM class fell to about a third, as the plan expected, and the RAM
input paths were not the worst setup paths at either grade. The candidate
lane class rose by 150. Those registers' capture clock is about 15 ps longer
at FF than in release 1.1, so its 5% derate grows by about 0.8 ps, and they
arrive 1 ps later against the balanced mean, which the port budgets count
from. Each port bit needs its padding in steps of one buffer, so a few
picoseconds move many of the 148 candidate port bits. We did not trace
it further, nor the rise of 37 in the other register inputs.

Release 1.2 was to ship only if every figure of release 1.1 was kept. Its
clock arrives about 27 ps later, so release 1.1 stays the release and the
release bars were not run on the candidate. Three targets stay in
``tb/pending`` with their figures: the spread at SS, the arrival, and the
wire rule of the nets above the leaves.

``runs/signoff.csv`` now holds the candidate's figures. Release 1.1's stay
in its record, as committed with 4d30717, which its release bars compare
against.

Not run here: the release bars on the candidate, flat timing of a top with
the block, and sign-off's clock power at each attempt (only the candidate's
was measured).
