=================================
Okahandja-PSE block specification
=================================

Okahandja-PSE searches the coding-tree partition of each 128x128 CTU for the
SoC's VVC encoder. Mode-decision clusters upstream send one cost record for
each mode that they try on each block. We keep the cheapest mode of each
block, work up the tree deciding for each node whether a split beats coding it
whole, and send the chosen coding units (CUs) out in coding order. The block is
hardened flat on ASAP7 with about 50,000 standard cells and ten SRAM macros,
timed at SS (0.63 V, 100 C). One layout serves two speed grades: 1.0 GHz, the
specification's clock, and 1.1 GHz.

The names that the sign-off limits use are fixed: level ``pse``, top module
``pse_top``, clocks ``clk`` and ``cfg_clk``, resets ``rst_n`` and
``cfg_rst_n``, modes ``func`` and ``shift``, and the bench figure
``cycles_per_pass``. The record and CU formats, the cost rules, the registers
and the behavior at the ports are given once, in *Okahandja-PSE interface*.
This document covers how the block produces them.

The tree
========

The CTU is always split into four 64x64 quadrants, taken in z-order. Inside a
quadrant the quad tree (QT) runs from 64x64 down to 8x8. Each QT node roots a
multi-type tree (MTT) of binary splits (BH, BV) and ternary splits (TH, TV), at
most two levels deep, and no side may go below 8. Only MTT depth 0 nodes take a
QT split. As in VVC, the middle part of a ternary split takes no binary split
in the same direction. The same partition is reached by a binary split whose
halves are split again, and VVC's syntax cannot code it the other way.

A node is a block (x, y, width, height) at one MTT depth under one QT node. Two
MTT paths that reach the same block at the same depth under the same QT node
give one node, since its best cost is the same. A 16x16 QT node, for example,
has nine nodes: itself, its two 16x8 and two 8x16 halves, and four 8x8 blocks
at MTT depth 2 that are each reached both through BH then BV and through BV then
BH. Enumerating the rules gives the sizes that the design is built on.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - figure
     - per quadrant
   * - nodes
     - 450 (66, 176, 144 and 64 under QT depths 0 to 3)
   * - parents (nodes with a legal split)
     - 135
   * - leaves
     - 315
   * - parent-child edges
     - 642
   * - children of one parent, most
     - 14 (the 64x64 node, 4 + 2 + 2 + 3 + 3)
   * - parents by height 1, 2, 3 and 4
     - 114, 16, 4 and 1
   * - nodes with more than one parent
     - 193

One generated node table holds each node's geometry, its children by split,
its cost and mode places, its decision slot and the reduction schedules.
``python3 scripts/node_table.py`` writes it as the package ``pse_node_pkg``
and prints the figures above. The RTL, the reference model and the testbench
all take the tree from it.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - unit (module)
     - job
   * - register front end (``pse_reg_front``)
     - on ``cfg_clk``, captures a register transfer and passes it to the core
       by a four-phase handshake
   * - register bridge (``pse_reg_bridge``)
     - core side of the handshake, one access per request
   * - configuration (``pse_config``)
     - shadow, pending and context registers, commit, weighted flag costs,
       status and counters
   * - ingest lanes, two (``pse_ingest_lane``)
     - sequence check, J pipeline, per-lane run accumulator
   * - merge cache and retire (``pse_merge_cache``)
     - joins the runs of one node, read-compare-write into the ingest set,
       visited bits, bank write queues
   * - bank sets A and B (``pse_bank_set``)
     - four cost banks and one decision bank each, bank read registers, owner
       muxes
   * - sequencer (``pse_sequencer``)
     - opens and closes the sets, starts reductions and tracebacks in quadrant
       order
   * - level scheduler and crossbar (in ``pse_reduce``)
     - plays the static schedule, mux-only crossbar from the read registers to
       the lane operands
   * - reduction lanes, P of them (``pse_reduce_lane``)
     - split sums, flag costs, six-way compare, write-back
   * - decision writer (``pse_decision_writer``)
     - packs four decisions into a word and writes whole words
   * - traceback and CU queue (``pse_traceback``, ``pse_cu_fifo``)
     - depth-first walk in coding order, CU formatting, 8-entry output queue

SRAMs, clock gates and synchronizers are used only through the wrappers
``pse_sram_256x34``, ``pse_sram_256x64``, ``pse_clock_gate``, ``pse_sync`` and
``pse_reset_sync``. P is the package parameter ``LANES``.

Memories
========

All ten macros are the kit's single-port RAMs. Each takes one read or one write
a cycle, a read returns its word on the next cycle, and there is no write mask.

.. list-table::
   :header-rows: 1
   :widths: 24 14 8 54

   * - macro
     - size (um)
     - count
     - use
   * - ``fakeram7_256x34``
     - 8.93 x 42
     - 8
     - cost banks, two sets of four, ping-ponged by quadrant
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 2
     - decision banks, one per set

Each bank has a bank read register. A request presented in cycle t is sampled
at the end of t, the RAM output is valid in t + 1, and the read register holds
it in t + 2. The RAM's output is unknown after a cycle without a read, so the
read register loads only after one. Each RAM's wrapper also holds a clock
gate that clocks the macro only in the cycles in which it is accessed (see
Power).

Node placement
--------------

Node n has its cost word at bank b(n), address a(n) in 0 to 127, and its mode
word at bank b(n) xor 2, address a(n) + 128. A node's cost and mode can
therefore be read or written in one cycle on two banks, and a bank holds at
most 128 nodes (450 fit in 512 places). The node table places the nodes so that
the children of each split fall into different banks where it can, and the
loads come out at 113, 113, 112 and 112. A mode word carries the mode in bits
11:0 and zeros above.

A decision bank word holds four 16-bit slots ``{mode[11:0], split[2:0],
visited}``. Slot j sits in word j / 4 at bits 16 (j mod 4) + 15 down to
16 (j mod 4). The slot of a node is the order in which its decision reaches the
writer under the schedule, so 450 slots fill 113 words and the writer can
finish words in order.

Visited bits
------------

Each set keeps one visited bit per cost place (bank x 128 + address), 512 flops
a set. They are cleared when the set opens for a quadrant and kept until its
reduction ends. The RAM words of a node without a record are not trusted,
because they hold an earlier quadrant's data or power-up noise. A read of an
unvisited node returns cost 2^34 - 1 and mode 4095 whatever the RAM holds.

The one exception is a child that is itself a parent. Its cost word was
written back by the reduction earlier in the same quadrant, so the schedule
marks that read ``trusted`` and the word is used as read. Without it, a parent
that had no record itself (say a 32x32 with only 16x16 records) would have
its summed cost masked at the next height and could not be chosen as part of a split.

Quadrant schedule
=================

Quadrant q uses set q mod 2. While quadrant q + 1 is ingested into one set,
quadrant q is reduced in the other and its decisions go to that set's decision
bank. The traceback of q reads only that decision bank, so it can run until
the reduction of q + 2 begins.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - stage
     - resource
     - budget and need
   * - ingest q
     - cost set q mod 2
     - 500 cycles for 1,000 records. At most 450 node writes of 1,000 bank-pair
       slots (45%).
   * - reduction q
     - cost set and decision bank q mod 2
     - 500 cycles. 1,362 bank operations over four banks need at least 341,
       and the schedule takes 347 (P = 4).
   * - traceback q
     - decision bank q mod 2
     - until reduction q + 2 starts, at least 500 cycles. At most 127 node
       visits and 64 CUs take at most 317 cycles.

The pass budget comes from the frame rate. An 8K frame has 60 x 34 = 2,040
CTUs, and 120 frames/s with two passes gives 489,600 passes a second, or 2,042
cycles a pass at 1.0 GHz. The block takes two records a cycle, so 4,000
records need 2,000 cycles, with 2% to spare. No cycle may be lost at a
quadrant or pass boundary. The same 2,000 cycles take 1.82 us at 1.1 GHz,
where the load of 979 M cycles a second keeps the block 89% busy instead of
98%.

Ingest writes each node once in the ordered case. A node costs one cost word
and one mode word, written in the same cycle into a bank pair ({0, 2} or
{1, 3}). Two pairs over 500 cycles give 1,000 pair slots, and 450 nodes use 45%
of them. The rest absorbs the queues and the read-compare-write of a node that
comes back.

The reduction reads 1,227 words and writes 135. The reads are the cost and
mode of each of the 135 parents (270), the 642 child costs, and the mode words
of the 315 leaves for the decision bank. Spread over four banks the 1,362
operations take at least 341 cycles. The list schedule takes 347 cycles for
P = 4 and 348 for P = 2, so the reduction ends about 150 cycles before its set
is needed again.

The traceback spends two cycles on a leaf and three on a split. A quadrant of
64 8x8 CUs has 63 splits above them, so 64 x 2 + 63 x 3 = 317 cycles.

A set passes from ingest to reduction when the end-of-quadrant token of each
lane, which follows that lane's last record down the pipeline, has passed the
last bank write and the merge cache holds nothing of that quadrant. It goes
back to ingest when the reduction ends. A unit whose next resource is busy
waits, and the wait reaches the lanes as back-pressure.

Ingest
======

Each lane first checks a record's quadrant and parity against what it expects,
as the interface document lays down, and realigns after a core reset. A lane
takes no record while the cost set of its expected quadrant is not free, so
neither lane ends more than two quadrants that the other has not. A pass
starts when a lane enters a pass beyond every pass already started, so each
lane counts the started passes that it has not yet entered (at most one).
While realigning, a lane's place is where its upstream's next record stands,
read from the pass start that it holds, the record that it has just taken, the
record seen on offer (a register with no reset samples the port every cycle)
or the last record that it took. A lane takes nothing while either place is
unknown or its own is ahead of the other's. The upstreams then never move
further apart than the two quadrants that the flow control allows, whatever
core resets come, so modulo eight orders the places and parity alone tells
their pass starts apart. A used record enters a four-stage pipeline. The lane forms J with the lambda of the
record's parity, using the 18x16 multiplier in two stages and a saturating add
in the third.

Each lane keeps an accumulator for the node that it is receiving. A record for
the same node in the next cycle is folded in by a single-cycle loop, one 46-bit
compare of ``{J, mode}`` and a mux. Two lanes that carry one node in one cycle
are merged first. When a lane moves to another node, its accumulator retires
into a merge cache of 32 recently finished nodes. A retire whose node is in the
cache merges there, so that both lanes' runs of a node meet before the banks.
The cache writes out its oldest entry when it is full and all entries of a
quadrant at its end.

A node not yet visited in the quadrant is written without a read, as a cost
word and a mode word, and its visited bit is set. A visited node is read,
compared and written back if the new key is better. With the lanes at most 16
nodes apart the partner run always finds its node in the cache, so each node
reaches the banks once.

The two lanes may be in different quadrants. Lane 0 can start q + 1 in one set
while lane 1 finishes q in the other, and then both sets ingest at once.

Reduction
=========

The level scheduler plays a static list schedule from the node table for the
chosen P. For each cycle and cost bank an entry gives a read address, the lane
and operand slot that receive the word, whether it is the parent's last read,
and the ``trusted`` flag. The schedule was built under these rules:

* Parents go by height, 1 to 4. A lane takes a parent only when each child
  that is a parent has been written back.
* A bank serves one read or one write a cycle.
* When a parent's last read is issued, its bank is reserved for the write-back
  seven cycles later, so that write does not wait.
* At most four decisions reach the decision writer in a cycle.
* Leaves' mode reads fill the bank cycles that the lanes leave free.

The banks, not the lanes, bound the schedule. It takes 348, 349, 347, 349 and
352 cycles for P = 2 to 6, which is why P can follow the cell count.

The lane operand slots are 0 for the parent's cost, 1 for its mode, 2 to 5 for
the QT children, 6 and 7 for BH, 8 and 9 for BV, 10 to 12 for TH and 13 to 15
for TV. The lane forms the candidates of the interface document, with the
weighted flag costs and split mask of the quadrant's pass context.

Write-back timing
-----------------

The write-back has a fixed latency. Let E0 be the edge that samples a parent's
last read (the end of schedule cycle t), and En the n-th edge after it.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - the parent's data
   * - E0
     - the bank samples the last read
   * - E1
     - bank read register
   * - E2
     - lane operand register, through the crossbar
   * - E3, E4
     - split sums with saturation, weighted flag costs added
   * - E5, E6
     - six-way compare
   * - E7
     - the best cost is written into the parent's cost word, its reserved slot

The parent's cost is in its bank at E7, inside the required eight cycles. It is
written in all cases, including 2^34 - 1 for a parent without a candidate, so
that the next height reads it. The parent's decision reaches the writer during
cycle t + 7.

A leaf-copy entry (lane P) reads a leaf's mode word and hands
``{mode or 4095, no split, visited}`` to the writer during t + 3.

Decision writer
---------------

Decisions arrive at most four a cycle, in slot order: by cycle, then leaf copies
by bank 0 to 3, then lanes 0 to P - 1. The writer packs slots 4k to 4k + 3
into word k and writes the word at address k once its four slots are in. No
cycle completes two words, so one write port is enough. The last word holds
slots 448 and 449 only and is written with its unused slots zero when the
schedule ends.

Traceback and CU stream
=======================

The traceback starts at the quadrant's 64x64 node and follows each node's split
in coding order, keeping the pending siblings on a stack of ten entries. It
finds a node's decision through the node table's slot, reads that word and
turns a node without a split into a CU word, placing the quadrant's offset into
x and y. The CU words go into an 8-entry queue that drives the CU stream. The
last CU of a quadrant and of a pass are marked, and the pass counter in the
configuration counts a pass two edges after its last CU enters the queue (the
traceback's done, then the sequencer's pass done).

Configuration and pass contexts
===============================

The register port runs on ``cfg_clk`` (250 MHz), asynchronous to ``clk``. The
front end holds the address and data of one transfer and passes a request level
to the core through a synchronizer. The bridge performs the access at one
``clk`` edge, keeps the read data in a held register and returns an
acknowledge level the same way. The held fields have no reset, and each reset
clears only the level on its side.

The registers live in the core domain. Writes fill a shadow set (lambda, split
mask and six split-flag rates). A commit copies the shadow at once into a
pending set, and the next pass loads the pass context of its parity from it at
its load edge. The lane classifies a pass's first record at its handshake,
ingest registers the pass start, and the context loads one edge later, so a
commit at the handshake edge still goes into that pass and a commit at the load
edge goes to the next one (interface, Commit rule). We keep two contexts because the reduction of quadrant 3 overlaps the ingest
of the next pass. Copying at the commit, rather than holding shadow writes
until the pass starts, means that the port is not held, so software cannot
hang on a write when no pass follows.

A small shared multiplier forms the six weighted flag costs of a newly loaded
context, one a cycle, as two 18x8 partial products. The last of them is ready
about nine cycles after the pass start. The reduction of the pass's quadrant 0
uses them later than that even when the quadrant has a single record, because
it starts only after that record has drained through the ingest pipeline and
the banks, and adds flag costs three cycles after its first read.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - mode
     - ``clk``
     - ``cfg_clk``
     - held
   * - ``func``
     - 1.0 ns, or 909 ps in the 1.1 GHz grade
     - 4.0 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

The layout is built for 909 ps (``constraints/pse.sdc``) and signed off in
mode ``func`` at 1.0 ns (``func.sdc``) and at 909 ps (``func-1100.sdc``). The
port budgets are the same number of picoseconds in both grades, so at
909 ps the block's side of each port path is 91 ps shorter.

The two clocks are asynchronous. The only crossings are the register
handshake's request and acknowledge levels, through ``pse_sync``, and the held
fields, which are stable whenever the other side samples them.

Each domain has a reset pin, synchronized in that domain by
``pse_reset_sync``. The logic resets synchronously, so all functional flops
can be scan flops. In test mode each reset follows its pin. What each reset
does alone, its minimum length and its outcome during a register transfer are
given in the interface document.

Clock gates use the kit's ICG through ``pse_clock_gate``, with the test enable
on ``scan_en``. A gated register group that has a reset is enabled during reset.

There are eight scan chains. Seven hold the flops on ``clk`` and are balanced
by length, and one holds the flops on ``cfg_clk``. Scan shift runs at 100 MHz.

Clocking
========

``clk`` enters on the south edge, about four fifths of the way east, and
reaches 11,017 registers (6,406 of them behind no clock gate, 4,611 behind
114 gates) and, each through a clock gate of its own, the ten RAM clock pins
along the north edge. ``cfg_clk``
reaches 69 registers and is left to the tree builder.

Release 1.1's tree
------------------

Release 1.1's tree is the tree builder's own, with the RAMs joined at the
registers' arrival. Read on its routed block with derates off, by group:

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - group
     - pins
     - late arrival at SS, min / mean / max
     - late arrival at FF, min / mean / max
   * - registers behind no gate
     - 6,078
     - 212.3 / 219.6 / 228.7 ps
     - 130.1 / 138.4 / 146.7 ps
   * - registers behind a gate
     - 4,611
     - 208.1 / 219.5 / 227.4 ps
     - 130.3 / 137.2 / 144.9 ps
   * - registers that capture the candidate ports
     - 328
     - 213.4 / 216.7 / 219.0 ps
     - 134.0 / 136.0 / 138.5 ps
   * - RAM clock pins
     - 10
     - 218.8 / 223.6 / 231.3 ps
     - 139.2 / 142.0 / 148.7 ps

The registers' late arrivals spread over 20.6 ps at SS, and their earliest
early arrival lies 16 ps below the earliest late one, so the latest late
against the earliest early arrival is 36.6 ps at SS and 24.9 ps at FF. Of
the 2,079 hold buffers, 708 pad the RAM inputs, 508 the candidate lanes
(the port registers and the registers that copy them), 587 other
register inputs, 30 the crossings and 246 scan links.

Distribution
------------

``flow/clock_tree.tcl`` builds the top of the tree before the tree builder
runs, and finds its sinks by query. Every cell of the clock tree is SLVT.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - level
     - cell
     - place and wiring
   * - root
     - BUFx24, SLVT
     - at the ``clk`` pin, 2 um inside the core
   * - trunk
     - one net
     - from the root to the centre, about 127 um, on M5 to M7 with double
       spacing at the default width (rule ``clock_spacing``); the router
       writes a doubled width on these layers as a taper without the rule's
       spacing, as run 12's trunk was
   * - centre
     - BUFx24, SLVT
     - at the centroid of the register and gate clock pins, about (98, 58) um
   * - branches and leaves
     - the tree builder's, from SLVT buffers
     - below the centre, gated and ungated registers balanced together, 60 ps
       slew aim; nets that reach no register stay on M5 to M7 with the
       builder's double-spacing rule, every level above the leaves
   * - clock gates
     - ICGx4, SLVT
     - where placement put them
   * - RAM branch
     - a feed buffer, a BUFx16f, then each RAM's clock gate
     - the row buffer at the centroid of the ten RAM clock pins, fed from
       the branch net or from a feed buffer on the trunk beside the centre,
       whichever brings the RAMs nearest their aim (the trunk, in run 14);
       its nets on rule ``clock_spacing``; each RAM's gate, which takes the
       place of release 1.3's buffer, at its RAM's pin, sized to the aim
   * - trim on the routed block
     - LVT twins
     - ``flow/clock_trim.tcl``, in the ECO stage on the extracted wires:
       early branches and the RAM branch's cells take the LVT twin of their
       cell

The root and the centre take the places of the builder's own two top
cells in release 1.1, so the plan expected the registers' arrival near
release 1.1's and a smaller spread, since the trunk's wires on the upper
layers are faster and the same for every branch. On LVT cells the spread
came down by about 3 ps, but the builder put a level of its own below the
centre, and the registers arrived about 27 ps later than in release 1.1
(run 12). Sizing cells of that tree did not balance it (run 13).

Two properties of the kit's cells settle both. Cell delay is about 85% of
the insertion delay (216 of 256 ps on the latest path of release 1.2), and
an SLVT cell is about 16% faster than its LVT twin at SS (a BUFx12f, 33.5
against 40.0 ps at a 20 ps input edge and 46 fF), with the same footprint,
the same pins and an input capacitance within 4%. So the tree is built of
SLVT cells, and the builder, with fewer levels, brings the registers about
45 ps earlier than on LVT cells (run 14). Then the LVT twin serves as a
delay that changes no wire and no neighbour's load: on the routed block
the ECO stage swaps the lowest cell above each early branch to LVT, 5 to
15 ps later at SS by its load, and undoes a swap that takes any register
of its branch past the tree's latest arrival at SS or at FF, until the
measure below is at most 28.5 ps at SS. Since the swaps change no wire,
the extraction that they are judged on stays valid after them, and the
clock target check reads the same one. What remains of the spread is one pin's early arrival 12
to 16 ps before its late one, from the cells' input capacitance ranges.
The 547 clock cells, 482 of them SLVT after the trim, leak 12 uW at TT,
11 uW more than their LVT twins would, against about 1.4 mW for the block.
Every register pin outside a planned group is in the balanced set. The
RAMs are the one planned group.

We also built the whole tree ourselves, down to leaf buffers of at most 26
registers and balanced by size level by level, and a top of our own with the
builder building below sixteen region nets. Neither balanced the gated
registers against the others, because a clock gate driving its leaf
buffers is about as slow as two buffers and the gates differ in load. The
runs are recorded in run 12.

RAM clock offset
----------------

The RAM view asks for 50 ps of hold at every corner. At FF a write-data path
from a register to a RAM input meets hold with the flow's 10 ps margin when
its data delay D satisfies

.. code-block:: text

   D >= 50 (RAM hold) + 10 (uncertainty) + 10 (margin) - 0.95 x 33 (clock to output)
        - (0.95 x B_launch - 1.05 x B_RAM)

where B_launch and B_RAM are the launching register's and the RAM's clock
delays from the point where their branches split, with the 5% derates of
each side. With the RAM early by O at FF, B_launch = B_RAM + O, and the
condition becomes D >= 39 + 0.1 B_RAM - 0.95 O. Release 1.1 had the RAMs 4
ps late at FF. Traced at the RAM pins of release 1.1, 121 pins carry 262
hold buffers in chains at the pin, and the gain of an offset of 21 ps at
FF, about 24 ps, would leave about 9 to 27 of those 262. The rest of the
class stands further up on shared nets, so with the branch split at the
centre (B_RAM about 30 ps, D >= 42 - 0.95 O) we expected the RAM class to
fall to about a third, below 250 buffers. On the SLVT tree the RAM row is
fed from the trunk, so the branches split at the centre's input and B_RAM
is 70 to 81 ps at FF (run 14): the term grows to about 47 - 0.95 O, about
5 ps more for every RAM input path, and the class came to 265.

Below the split the registers' delay at SS is about 1.5 to 1.8 times that at
FF, so an offset of 21 ps at FF is 32 to 38 ps at SS. The RAM input paths had 80 ps of setup
slack at SS at 1.1 GHz (router's timing, run 10), and an early RAM clock
takes about 1.05 times the offset from them. We plan the RAMs 21 ps early at
FF and 38 ps early at SS, each within 10 ps, which leaves those paths about
40 ps, at the release's worst slack. A larger offset would make them the
block's worst paths. The branch aims at the plan on placement estimates;
on the routed block the ECO stage gives the feed, the row buffer and each
RAM's buffer the threshold voltage that leaves the largest miss from the
plan at SS and FF smallest.

With a clock gate in front of each RAM (see Power) the branch ends in the
gates, each at its RAM's pin and sized to its aim, and the plan keeps its
offsets, which come from the RAM inputs' setup and hold. The gate lies
below the split. Its delay, 28.5 ps at SS and 15.5 ps at FF for an SLVT
ICGx8DC driving the RAM's 25 fF pin, is no more than release 1.3's buffers
took (30 to 49 ps at SS), but each RAM pin's early arrival now lies 6.0 to
7.6 ps before its late one at FF, against 4.0 to 5.4 ps behind a buffer,
which takes about 2 ps of hold margin from every RAM input path. Keeping
release 1.3's margin would take about 3.5 ps more offset at FF, -24.5 ps,
or about -44 ps at SS, which the RAM inputs' setup (+59.6 ps at SS at 1.1
GHz, run 15) would allow. The branch cannot reach it. Its cells are at
their fastest, the gates at their largest, and each gate's 6 fF clock input
puts 35 ps on a row buffer that drives five of them. Four row buffers,
larger row buffers, smaller gates and gates fed straight from the feed all
brought the RAMs later (run 15). The RAMs arrive 35 to 41 ps early at SS
and 18 to 24 ps at FF whatever the aim, within the plan of -38 and -21 ps,
which therefore stands. The RAM hold class came to 337 buffers, against
265 in release 1.3, whose RAMs lay about 4 ps earlier at FF on average
(-24.4 against -20.5 ps from the balanced mean).

Candidate port registers
------------------------

The 328 registers that capture the candidate ports take their hold
padding from the locked 0 ps minimum input delay. Clocking them 20 ps early
at FF would save most of that class's 508 buffers, but 353 register inputs
outside the group (the ``a_mode``, ``a_sse`` and ``a_rate`` copies in the
ingest lanes and the pass start among them) would then miss hold with the
margin, 294 at 10 ps and 493 at 25 ps, each needing one buffer or more. At
SS the port paths, the block's worst at 1.1 GHz, would lose about 30 ps. So
there is no second group, and those registers are in the balanced set.

Measure
-------

``tests/netlist/clock_targets.tcl`` finds the groups by the same query as
the clock script (``flow/clock_groups.tcl``, which also holds the planned
offsets) and measures the routed block at SS and at FF, with derates off.
The balanced set passes when its latest late arrival lies at most 30 ps
after its earliest early arrival, and when that latest arrival comes before
release 1.1's. Each RAM pin passes when its late arrival lies within 10 ps
of the planned offset from the balanced set's mean. Every clock net above
the leaves must carry a non-default rule; the check reads the rule given to
the net, not the spacing of the routed wire, so the router's log is read for
wires written as a taper. The spread over every register and RAM pin, the
measure of release 1.1, is printed beside it and not judged.

Floorplan
=========

The outline is a 1.6:1 rectangle sized for 44% utilization of the synthesized
netlist with its macros. The macros take 8 x 8.93 x 42 + 2 x 16.72 x 42 =
4,405 um2. We estimate the 50,000 cells at about 6,300 um2. Then

.. code-block:: text

   core area = (6,300 + 4,405) / 0.44 = 24,330 um2
   width     = sqrt(1.6 x 24,330)     = 197 um
   height    = 24,330 / 197           = 123 um

The outline is fixed at RTL freeze by the same sum with the measured cell
area of the frozen netlist (51,288 cells, 7,537.6 um2 without the macros),
which the flow settings now hold as a constant:

.. code-block:: text

   core area = (7,537.6 + 4,405.0) / 0.44 = 27,142 um2
   core      = 209.034 x 129.870 um (27,147 um2 on whole rows and sites)
   die       = 211.194 x 132.030 um (27,884 um2), with 1.08 um on every side

The cell area came out 20% over the estimate, mostly in the merge cache and
the ingest writer with its 1,024 visited bits.

.. code-block:: text

   north edge
   +--------------------------------------------------------------------+
   | [A0|B0]   [A1|B1]   [DA|DB]   [A2|B2]   [A3|B3]      macros, 42 um |
   |   bank read registers, write muxes and hold buffers in the channels |
   |                                                                     |
   | config      level scheduler, crossbar, reduction lanes (center)     |
   | registers                                                           |
   |                                                                     |
   | register    ingest lane 0     ingest lane 1     traceback, CU queue |
   | port                                                                |
   +--------------------------------------------------------------------+
   west: register port, cfg_clk, resets, test     south: cand0, cand1, clk, cu

The macros are placed in one row on the north edge, so the south edge stays
free for the pin field that the top level brings down one channel. Each
logical bank k has its two physical banks (A_k in set A, B_k in set B) back to
back, the left one unrotated and the right one mirrored, so that
their M4 pins face the channels on either side. The decision banks form the
middle pair. The row is 4 x 17.86 + 33.44 = 105 um wide. That leaves about
92 um for the six channels at the ends and between the pairs, where the pins of
the ten macros face, or about 15 um a channel. The bank read registers sit in the channels
beside their bank's pins.

The reduction lanes sit in the center below the row because the crossbar is
wire-bound. The ingest sits above the lane pins and the traceback above the CU
pins.

The south edge carries 185 pins (150 for the lanes, 34 for the CU stream and
``clk``) over 197 um. Their order is the neighbors', kept in one pin-order
file that the pin script reads. The west edge carries the register port,
``cfg_clk``, both resets and the test pins, 100 pins over 123 um.

Power grid
==========

The grid has rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9
that carries only power. Signals route on M1 to M7. The macros' supply pins are
horizontal M4 stripes, and we strap them from M5.

Static IR drop must stay within 3% of 0.63 V, 18.9 mV, on each rail. The
limit is the block's share of the chip's budget, so we measure it from the
block's M9 supply pins, which run along each M9 strap. The macros count
1.5 mW each (256x34) and 2.5 mW each (256x64), 17 mW in all. Over the macro
row's strip of 197 x 42 um that is about 2.1 W/mm2, so the M8 and M9 pitch
over the row is chosen for that density.

Power
=====

Sign-off's power check simulates the sustained workload on the routed
netlist (13,333 cycles, six passes and the start) and sums the cells' power
at the typical corner with that activity. To the macros' Liberty power it
adds the specification's flat 1.5 mW a 256x34 RAM and 2.5 mW a 256x64 RAM,
17.0 mW in all, whatever the activity. ``scripts/power_reading.py`` splits a
run's figures by part and by register group. Release 1.3 (run 14) read:

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - part
     - 1.0 GHz
     - 1.1 GHz
   * - RAM clock pins (1.345 pJ on each edge, no condition on ``ce_in``)
     - 26.90 mW
     - 29.56 mW
   * - RAM other pins and leakage
     - 1.50 mW
     - 1.52 mW
   * - RAM flat figure
     - 17.00 mW
     - 17.00 mW
   * - registers behind no gate (6,406), of which clock pins
     - 8.95 mW, 7.91 mW
     - 9.83 mW, 8.70 mW
   * - gated registers (4,611) and those on ``cfg_clk`` (69)
     - 0.76 mW
     - 0.83 mW
   * - clock tree buffers and the 114 gates
     - 3.83 mW
     - 4.21 mW
   * - other logic and hold buffers
     - 4.71 mW
     - 5.16 mW
   * - all, of which leakage
     - 63.65 mW, 1.39 mW
     - 68.11 mW, 1.39 mW

The RAM clock pins are 58% of what the workload itself sets. A RAM is
accessed in a cycle when its enable is high at the clock edge. In the
workload a cost bank is accessed in 51% of the cycles (6,756 to 6,804 of
13,332) and a decision bank in 21% (2,802 and 2,839), counted at the pins
by the RAM clock check below. Every other edge is spent on an idle macro.
Note that a real SRAM also draws clock power when deselected, though less
than these views charge, so on silicon the saving will differ from what
these views give.

RAM clock gates
---------------

Each SRAM wrapper holds a clock gate (``pse_clock_gate``) in front of its
macro's clock pin. Its enable is the macro's own enable, and its test enable
is ``scan_en``, as for every other gate, so the macro's clock pin pulses in
exactly the cycles in which the macro is accessed, and in every cycle of
scan shift. The read register of each bank loads only in the cycle after a
read, so the read data that a macro holds while its clock stops is never
used.

The gate's clock pin lies on the RAM branch ahead of the RAM pin by the
gate's own delay, about 31 ps at SS, and the gate's setup adds to that, so
the enable has about 35 ps less than the RAM's ``ce_in`` has. On release
1.3's routed block (router's timing, SS, 1.1 GHz) the enables had at least
+471 ps at the cost banks and +252 ps at the decision banks, whose
traceback read is decided in the same cycle from the bank read register and
``cu_ready``. Each gate therefore keeps more than +200 ps, and no enable
has to be made a cycle earlier, which would take a register and a copy of
the next cycle's logic for each bank. This also lets the decision banks'
gates open only for an actual read rather than in every cycle in which a
read can be decided. The planned count of pulses without an access is zero
for every macro, and on run 15's layout the gate enables' worst setup slack
is +146 ps at SS at 1.1 GHz.

``tests/netlist/ram_clock_tb.sv`` runs the workload inside the top-level
testbench and counts, for each macro, the accessed cycles, the clock pulses,
the accesses without a pulse and the pulses without an access. It passes when
no access is dropped, no macro pulses more often without an access than the
plan allows (zero), and no enable is unknown at any ``clk`` edge after the
first at which the core's flops sample the power-up reset, on the RTL in
``make ci`` and on the routed netlist in ``make signoff``. That edge is the
third after the reset falls (interface, Timing of a reset), and the unknown
enables up to it are counted but not judged. The check is run once with one gate held
open, once with one access dropped and once with one enable unknown for a
cycle, and must fail all three.

Expected power
--------------

With every RAM clock pin pulsing only in its accessed cycles, the clock
pins take 12.09 mW at 1.0 GHz and 13.25 mW at 1.1 GHz, 14.8 and 16.3 mW
less, and the ten gates are taken to draw about what the ten buffers they
replace drew. Nothing else changes in the plan:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - part
     - 1.3, 1.0 GHz
     - plan, 1.0 GHz
     - 1.3, 1.1 GHz
     - plan, 1.1 GHz
   * - RAMs (flat figure included)
     - 45.40
     - 30.59
     - 48.08
     - 31.78
   * - registers
     - 9.71
     - 9.71
     - 10.66
     - 10.66
   * - other cells
     - 4.71
     - 4.71
     - 5.16
     - 5.16
   * - clock network
     - 3.83
     - 3.85
     - 4.21
     - 4.23
   * - all (mW)
     - 63.65
     - 48.9
     - 68.11
     - 51.8
   * - of which leakage
     - 1.39
     - 1.39
     - 1.39
     - 1.39

That is 23% and 24% below release 1.3, and under the 54.0 and 57.8 mW
that the power plan allows. The figures depend on the workload's access
share and on the RAM views, and on silicon the saving will differ.

Release 1.4 (run 15) measured 48.69 mW at 1.0 GHz and 51.63 mW at 1.1 GHz:
RAMs 30.55 and 31.72 mW, their clock pins 12.09 and 13.25 mW as planned,
registers 9.77 and 10.73, other cells 4.65 and 5.09, and the clock network
3.72 and 4.09 mW, in which the ten gates draw about 0.1 mW more than the
buffers they replaced and the tree has 31 buffers fewer.

Registers left ungated
----------------------

The RAM gates alone bring the block about 5 mW under its power target, so
no register group is gated in this release. A new gate pays off only where
its group is idle in most cycles and its own clock pin, enable logic and
leaf buffers cost less than it saves, and it adds a gated branch to a tree
whose spread at SS is 28.5 ps against 30. The trim can only delay
branches, so a gated branch that arrives later or spreads wider than its
neighbours cannot be corrected. The largest groups behind no gate, from
run 14's workload (change share is the share of cycles in which one bit
changes, mean and largest over the group):

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 14 24

   * - group
     - flops
     - power, mW
     - change share
     - why left ungated
   * - ingest visited bits (``u_writer.visited_bits``)
     - 1,024
     - 1.22
     - 0.2%, 0.2%
     - a gate for each set, opened by each write into the set and by its
       clear, would save up to about 0.9 mW; not needed for the target and
       left for a later release
   * - reduction child sums (``g_present.total_b``, ``left_a``)
     - 1,281
     - 1.60
     - 1.9%, 9.9%
     - load whenever their lane takes operands, in many small groups that
       would each need a gate and an enable of their own
   * - ingest write queue (``bank_write_data``, ``rmw_key``, ``queue_key``,
       ``bank_address``)
     - 566
     - 0.96
     - 14 to 28%, 41%
     - load in nearly every ingest cycle
   * - reduction winner and result (``winner_key_c``, ``result_cost``)
     - 417
     - 0.53
     - 2.7 to 4.3%, 15%
     - load with every compare of their lane
   * - flag cost and rate shadows (``u_reduce.flag_cost``,
       ``u_config.shadow_rate``)
     - 240
     - 0.30
     - 0%
     - too small, 0.3 mW
   * - lane skid records (``skid_record``, both lanes)
     - 158
     - 0.20
     - 0%
     - too small; the skid register is loaded only under back-pressure,
       which the workload never applies

Port buffers and the timing models
==================================

A top times the block through the Liberty models, so each port check of a
model must read what the block reads: at most 3 ps apart from the router's
timing and never more than 3 ps above the sign-off run's (the views' model
check). Release 1.4 failed that at one port, and its reading, on the routed
block at SS and FF, sets a bound on how far a port's buffer may lie from its
pin. The figures of every port are in run 16.

Reading of release 1.4
----------------------

Every signal port reaches one cell: an input its buffer (or, on the
candidate lanes, the hold buffer that repair put ahead of it), an output the
buffer that drives it. Measured from the centre of the pin to the centre of
that cell's pin on the port net, 268 of the 271 lay within 52.3 um; three
lay beyond: ``scan_in[3]`` at 92.8 um (17 um in release 1.3),
``scan_out[0]`` at 78.1 um and ``scan_out[5]`` at 133.2 um.

The models read the outputs right at any of these distances: an output's
wire lies between its buffer and its pin, inside the arc that the model
writer times against the top's load, and no output check differed from the
router's by more than 0.9 ps at SS or FF, nor by more than 0.4 ps beyond
40 um, 133 um included. The inputs read more slack for hold and less for
setup the farther their buffer lies. The hold difference at SS was 0.3 to
0.6 ps for the 152 inputs within 10 um, 0.6 to 1.0 ps from 10 to 20 um,
0.7 to 1.2 ps from 20 to 30 um, 0.9 to 1.4 ps from 30 to 40 um
(``cu_ready``, 39.8 um: 1.35 ps) and 5.79 ps at ``scan_in[3]``. Its two FF
checks are the two over 3 ps that the record counts: hold 27.20 ps in the
model against 22.45 ps in the router's timing, setup 469.73 against
473.26 ps.

The cause is in how the model gives the input pin its load. The writer
lumps the port net's whole capacitance, 93 um of wire and the buffer, into
the pin (``capacitance : 11.5691`` at ``scan_in[3]``) and times the
constraint from a port with no driver, as the models are written without a
driving cell (``flow/timing_model.tcl``, which keeps the clock port's
driver out of every arc). The top's driver then sees 11.6 fF as one load,
without the wire's resistance shielding the far part of it, and is slower
than in the block's own timing, which drives the wire as RC. A later
arrival reads more hold slack and less setup slack, the sign seen; a missing
capacitance or a missing driver resistance would read less hold, so neither
is the cause. Tested on that one line of the SS model: with the pin's
capacitance set to the buffer's 0.53 fF the model's hold fell from 58.16 to
23.65 ps, with 6.0 fF to 42.12 ps, about 3.1 ps a femtofarad; the router's
52.38 ps matches an effective load about 1.9 fF below the lumped one.

The CU stream's hold at SS read 57.8 ps in the sign-off run and 61.1 ps in
the views' own timing, at ``cu_ready``. Neither drive nor load differs (both
drive the port with BUFx2 and load outputs with 5 fF) nor the derates. Two
causes, found by timing the path in each setting:

- parasitics, 2.0 ps: the sign-off run extracts the layout itself with its
  own cut resistances, where the views took the flow's SPEF; with the
  flow's SPEF in the sign-off run's setting the path reads 59.78 ps, with
  the sign-off run's 57.75 ps;
- clock arrival, 1.3 ps: the port budgets count from the register nearest
  the registers' mean arrival (``at_mean_arrival``), whose early arrival
  times a hold check. The helper skips the RAMs only when a layout database
  is loaded, so the views' timing, which read the netlist, picked another
  register, 1.3 ps later at SS, than a session that reads the layout.

Neither is a layout effect, so no ECO closes it. Both are fixed in the view
scripts: the views take the sign-off run's extraction for their own timing,
the models and the router's timing, and hand it over as the block's SPEF,
and their own timing reads the layout from DEF, so that it picks the
reference registers that sign-off picks. The model check compares each port
check of a model with the sign-off run's own slack at that port.

Bound
-----

The hold difference of an input grows about as the square of the wire's
length, since both the wire's resistance and its capacitance grow with it.
Between the two inputs that bracket the bound, ``cu_ready`` (39.8 um,
1.35 ps) and ``scan_in[3]`` (92.8 um, 5.79 ps), a straight line reaches
3 ps at 59.5 um, and on a curve that bends upward the true difference there
is smaller; a fit of the form a + bL^2 through the same points reaches 3 ps at
65 um. At FF the same line reaches 3 ps at 68 um. So every port buffer lies
within 60 um of its pin, taken from the pin's centre to the buffer's pin,
for outputs as well as inputs: an output's model has no such error, but one
bound keeps the check and the layout rule simple and keeps the top's long
wires out of the block's port nets. ``flow/check_port_buffers.tcl`` checks
it on the routed layout.

Placement of the port buffers
-----------------------------

Global placement pulls each port buffer towards the logic behind it, and
left 19 of them beyond the bound on release 1.8's netlist (run 19). So right after
global placement the flow puts every input and output buffer at the core's
edge at its pin (``flow/place.tcl``), and detailed placement gives it the
nearest free site. The wire between the buffer and the logic behind it is
then an ordinary net, which repair buffers and sizes with the rest of the
design. ``make ci`` runs the port-buffer check on the placed design, and
``make signoff`` on the routed one.

Release 1.5 reached the bound by an ECO on release 1.4's routed database
instead (``flow/port_eco.tcl``, with its own sign-off configuration
``signoff/pse-eco.toml`` and frozen table). The layout no longer needs it,
so it stays in the tree outside the build, and runs at commit fcc9813.

Timing budget
=============

A 1,000 ps cycle at SS leaves about 820 ps for logic and wire. The rest goes to
30 ps of setup uncertainty, about 50 ps of 5% derate, about 30 ps of skew and
about 70 ps for the flop's clock-to-output and setup.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - stage
     - what uses the 820 ps
   * - candidate ports
     - 450 ps outside, so records go straight into the lanes' input
       registers
   * - J multiply, J add
     - two stages of 18x8 partial products, then a 34-bit saturating add
   * - ingest accumulator
     - the single-cycle loop, one 46-bit compare and a mux
   * - bank write
     - queue register to the macro pins, 50 ps macro setup
   * - bank read
     - the SRAM's 218 ps clock-to-output plus 10% for its typical-only model
       (240 ps), taken straight into the bank read register in the channel
   * - crossbar (E1 to E2)
     - up to about 190 um from an outer bank to the far lane, about 450 ps
       with repeaters, and muxes only
   * - split sums (E3, E4)
     - 34-bit saturating adds in two levels, then the flag cost
   * - compare (E5, E6)
     - six-way compare of 34-bit totals in two levels
   * - write-back (E7)
     - lane to the parent's bank, the crossbar's wire in reverse
   * - CU stream
     - 400 ps outside, so ``cu_data`` and ``cu_valid`` come from the queue's
       head register and the reset gate
   * - ready signals
     - ``candN_ready`` leaves 550 ps (450 ps outside), ``cu_ready`` arrives
       with 600 ps left (400 ps outside) for the queue's pop
   * - register port
     - 2.0 ns each way in the 4.0 ns ``cfg_clk`` cycle

Cell estimate
=============

P is planned at 4 and may lie anywhere from 2 to 6. The first synthesis decides
it, taking the value whose cell count comes nearest 50,000. Our estimate for
P = 4, before synthesis buffers:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - unit
     - cells
   * - reduction lanes and their crossbar slices, four
     - 19,000
   * - ingest lanes, two
     - 3,800
   * - merge cache, retire, write queues, visited bits
     - 8,500
   * - level scheduler and node map
     - 5,000
   * - configuration, pass contexts, multiplier
     - 4,000
   * - traceback, decision writer, bank interface, register port, resets
     - 4,500
   * - total
     - about 45,000

The first synthesis of the whole RTL gave 46,693 cells at P = 2, 51,916 at
P = 3 and 55,093 at P = 4, so P is 3. The schedule is bound by the four banks
rather than by the lanes and takes 349 cycles at P = 3. Release 1.10's netlist
has 51,896 cells, 11,104 of them registers.

Targets
=======

The targets are the specification's (its Targets section), with our two
ready budgets added.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - target
     - value
   * - core clock
     - 1.0 GHz at SS, 0.63 V, 100 C, and a 1.1 GHz grade of the same layout
       with every other target unchanged
   * - configuration clock
     - 250 MHz, asynchronous to the core clock
   * - uncertainty
     - setup 30 ps, hold 10 ps, hold also met at FF
   * - modes
     - functional, and scan shift at 100 MHz, full scan and clock gating
   * - port budgets
     - candidate lanes input 450 ps, CU stream output 400 ps, register port
       2.0 ns each way, ``candN_ready`` output 450 ps, ``cu_ready`` input
       400 ps
   * - threshold voltages
     - LVT unrestricted, SLVT at most 25% of cells
   * - outline
     - rectangle at 1.6:1 with 44% starting utilization, fixed at RTL freeze
   * - routing
     - signals on M1 to M7, M8 and M9 carry power
   * - static IR drop
     - within 3% per rail, with 1.5 mW per 256x34 macro and 2.5 mW per 256x64
       macro
   * - throughput
     - one CTU pass of up to 4,000 records per 2,000 cycles
   * - results
     - CU stream bit-exact against the reference model
   * - port buffers
     - every port's buffer within 60 um of its pin (Port buffers and the
       timing models)
   * - workload power (release 1.4's power plan)
     - at most 54.0 mW at 1.0 GHz and 57.8 mW at 1.1 GHz, an estimate on
       the kit's RAM views

Verifying the write-back bound
==============================

The design writes a parent back at E7 by construction, but the bound is checked on the
netlist rather than taken from the RTL. A netlist testbench watches the pins of
the eight cost banks during the sustained workload and the sparse runs, and
uses the node table only for places and parent-child pairs. For each parent of
each quadrant it finds the cycle in which the write to the parent's cost word
is presented, and for each child the latest read of that child's cost word
before it. It checks that each child was read during that reduction, that the
write comes at most 8 cycles after the latest of those reads, and that a child
that is a parent is read only after its write-back. The bench reports the
number of parents checked and the largest distance seen, which should be 7.

RTL freeze
==========

The RTL is frozen at commit e3d3af7, with the outline above. From then on a
change to the RTL needs a reason from a report, a review finding or a failing
test, and is recorded with it. The ingest's pass tracking changed after
such a finding in release 1.8 (design review, run 19), the lanes' flow
control and realignment after another in release 1.9 (design review, run
20), and the realignment again in release 1.10 (design review, run 21).

The 1.1 GHz grade needed no RTL change. Timed at 909 ps, the release 1.0
layout missed by up to 35 ps in every class of path at once, the reduction
sums, the ingest multiply and the candidate ports among them, because
synthesis and repair had aimed at 1.0 ns. Built for 909 ps, each class has
at least 35 ps to spare (run 10).

Own targets
===========

Besides the specification's targets, the project holds the block to
targets of its own, set by the clock plan, the port-buffer bound and the
hand-off views. They are checked by the project's scripts in ``make
signoff``. The figures are release 1.10's layout (run 21).

.. list-table::
   :header-rows: 1
   :widths: 30 30 28 12

   * - target
     - bound
     - measured
     - status
   * - port buffers (Port buffers and the timing models)
     - within 60 um of their pins
     - 271 of 271, the farthest 31.8 um (``cfg_clk``'s clock root), every
       signal port's within 3.2 um
     - met
   * - timing models
     - every port check within 3 ps of the router's timing, and never more
       than 3 ps above the sign-off run's
     - at most 0.78 ps from the router and 0.80 ps above the sign-off run
       (``scan_in[7]`` setup at SS), SS and FF, both grades
     - met
   * - RAM clock pulses (RAM clock gates)
     - in every accessed cycle and in no other functional cycle
     - exactly the accessed cycles, RTL and routed netlist
     - met
   * - clock spread, every register outside a planned group (Clocking)
     - about 30 ps
     - 27.0 ps at SS, 20.1 ps at FF
     - met
   * - RAM clock pins, planned 38 ps (SS) and 21 ps (FF) early (RAM clock
       offset)
     - within 10 ps
     - 34.8 to 41.1 ps and 17.7 to 23.9 ps early
     - met
   * - clock nets above the leaves
     - M5 to M7, at least double spacing
     - 192 of 192
     - met
   * - registers' latest clock arrival, against release 1.1's
     - below 231.3 ps at SS and 148.7 ps at FF
     - 207.7 ps and 142.5 ps
     - met
   * - RAM-input hold buffers, against release 1.3's
     - at most 265
     - 362
     - open by 97 (run 21)
   * - interface rules (registers, resets, realignment, saturation)
     - one outcome at every edge that the interface names
     - the bench checks each with one outcome (run 17, run 18)
     - met
