Run 8: the clock tree read, scan chains stitched under it, clock gates at drive 4
=================================================================================

Run 8 is a set of trial layouts taken from run 6's placed design (same netlist,
same placement) through the clock tree, routing and GDS, each changing one
thing in the tree. Trial a has the settings of commit 4869ff4 and trial e
those of commit c836638; b, c and d were variants of a made in scratch
folders. All trials used the first version of the restitching, which moved
the input of one functional inverter (see run 9). That does not touch the
clock tree, and run 9 measures trial e again with the corrected version.
The trials were judged on the routed block with ``flow/clock_report.tcl``
(one corner a session, derates off, extracted parasitics) and
``tests/netlist/targets.tcl``. The layout that was kept is
rebuilt from a clean folder in run 9.

Reading of run 6's tree
-----------------------

At SS, with derates off, the clk sinks arrive as follows.

.. list-table::
   :header-rows: 1

   * - sinks
     - pins
     - earliest
     - mean
     - latest
   * - registers without a clock gate
     - 6,406
     - 202.3 ps
     - 214.9 ps
     - 227.3 ps
   * - registers behind one of the 114 clock gates
     - 4,611
     - 213.2 ps
     - 223.7 ps
     - 233.4 ps
   * - RAM clock pins
     - 10
     - 209.3 ps
     - 213.7 ps
     - 218.0 ps

The latest pins are all behind clock gates. Every gate was an ICGx1, and the
tree builder hung a buffer (BUFx3 to BUFx10) below each one, so the gated
registers sat one stage deeper than the others: five cells from the port
against six. The latest of all are the 64 decision read registers of bank
set 1 (gate clock pin at 161.0 ps, gated clock at 184.2 ps, registers at
229.4 to 233.4 ps), then the 56-register merge cache entries, whose gates
are fed early (about 120 ps) but carry two buffer levels below, and the
35-register operand gates of the reduction lanes. The gates themselves sit
at the centroid of their registers (1.2 um off on average, 4.4 um at most),
so their placement is not the cause. The earliest pins are ungated leaves
such as ``clkbuf_leaf_147_clk``, a BUFx8 on 44 registers fed at 156 ps.

The late arrivals spread over 31.1 ps. The target check measures the latest
late arrival against the earliest early one, which gives 45.7 ps. The
difference is the spread between early and late analysis of the same pins:
the kit's Liberty gives each input a capacitance range (BUFx8's A pin 0.62 to
0.82 fF), so every stage of the tree sees less load when timed early. Over
about 200 ps of insertion this is about 15 ps at SS and 7 ps at FF.

Attempts on the clock spread
----------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - late spread SS
     - target measure SS
     - target measure FF
   * - run 6, tree skew bound 40 ps
     - 31.1 ps
     - 45.7 ps
     - 30.7 ps
   * - a: bound at the plan's 30 ps, chains stitched again
     - 31.1 ps
     - 45.7 ps
     - 28.8 ps
   * - b: bound 15 ps
     - 32.3 ps
     - 48.6 ps
     - 33.1 ps
   * - c: bound 15 ps, clock gates may be copied
     - 42.2 ps
     - 57.5 ps
     - 40.4 ps
   * - d: leaf drivers sized on the extracted tree
     - 30.6 ps
     - 45.1 ps
     - 28.6 ps
   * - e: trial a with clock gates at drive 4 (kept)
     - 25.6 ps
     - 39.9 ps
     - 25.5 ps

The tree builder reports its own skew with a reserve for routing, and below
its reach it spends the bound elsewhere: at 15 ps it built a deeper tree
(latency 230 to 261 ps) with more skew, and with copies allowed it copied no
gate and balanced worse. Trial d sized each leaf buffer and gate, within the
60 ps slew aim, so that its registers land nearest the mean, and routed the
changed nets again. It brought the gated mean down by 2 ps but could not move
the extreme leaves, and it is not in the flow. Trial e takes away the extra
stage: an ICGx4 drives its own leaf cluster, the builder then reports 17.4 ps
of its own skew instead of 26.5, and the gated and ungated registers arrive at
the same mean (227.7 and 227.1 ps). It also gave the routed block 27 ps more
setup slack at the flow's own timing.

Run 9 rebuilt trial e with the corrected restitching of the scan chains
(see run 9) and measures 23.9 ps of late spread and 38.2 ps by the target
measure at SS, 26.0 ps at FF. After five attempts the target measure still
misses 30 ps at SS by 8.2 ps, of which about 14 ps is the early and late
spread of the pins' capacitance. The row stays in the pending list. At FF
the target is met.

Scan links and hold buffers
---------------------------

At placement the chains follow location alone, so 5,900 of the 11,079 links
joined registers under different leaf nets, and 52% of those needed hold
buffers in shift mode. ``flow/restitch.tcl`` now stitches the seven clk chains
again once the tree stands: the registers of one leaf net follow each other,
the leaf clusters go out along the upper half of each band and back along the
lower half as before, and each chain keeps its ports and its length (1,573
or 1,574). The cfg_clk chain stays as it is. In run 9's layout 348 of the
11,078 links leave a leaf net, and 182 of those need a hold buffer, against
58 of the links that stay under one leaf net.

``flow/hold_report.tcl`` sorts the hold buffers by the endpoint that they pad.

.. list-table::
   :header-rows: 1

   * - class
     - run 6
     - run 9
   * - scan inputs
     - 3,296
     - 226
   * - functional register inputs
     - 592
     - 1,181
   * - RAM inputs
     - 587
     - 596
   * - registers of the crossings
     - 31
     - 31
   * - all
     - 4,506
     - 2,034

What is left, by class:

* Scan inputs: the links between leaf clusters, where the capturing leaf is
  later than the launching one. Ordering the clusters by arrival would trade
  wire for them and was not tried.
* Functional inputs: 556 of the 1,181 pad the candidate lane registers
  (``in_record`` and ``skid_record`` of both ingest lanes), which capture the
  ports directly. The locked port budget allows the inputs to change at 0 ps
  after the registers' mean clock arrival, so each of these paths needs the
  flop's hold time, the uncertainty and the margin in wire and buffers. Most
  of the rest lie on short paths in the reduction lanes (``left_a``,
  ``total_b``, ``right_a``) and the configuration registers. Their number
  rose with the gates at drive 4, which moved the gated registers against
  their neighbours.
* RAM inputs: the RAM model asks for 50 ps of hold at every corner. Clocking
  the RAMs earlier than their registers would save these buffers and give the
  read paths more time, but it conflicts with the clock spread target, which
  counts the RAM clock pins. They stay.
* Crossings: the held register-port fields, which are captured in the other
  domain on a short path.

What was not run here: the whole sign-off on the trial layouts. Trial a's
layout passed sign-off's slack and electrical checks (setup +31.9 ps at SS,
hold +5.3 ps at FF). Run 9 is the whole sign-off of trial e's layout.
