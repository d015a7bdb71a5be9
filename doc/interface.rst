=======================
Okahandja-PSE interface
=======================

This document gives everything that can be seen at the ports and registers of
``pse_top``. Two candidate lanes bring cost records in, the CU stream takes the
chosen coding units out, and a register port on a separate clock loads the
parameters of each pass. The block's internal design is described in the
*Okahandja-PSE block specification*, which also defines the tree and the node
table that the node numbers below refer to.

Ports
=====

A budget is the share of the cycle that the neighbor uses outside the pin, at
the SS corner in mode ``func``. It is an input delay for an input and an output
delay for an output. The ready budgets are ours and are still to be agreed with
the neighbors.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 14 36

   * - port
     - dir
     - width
     - clock
     - budget
     - use
   * - ``cand0_valid``, ``cand1_valid``
     - in
     - 1
     - ``clk``
     - 450 ps
     - a record is offered
   * - ``cand0_ready``, ``cand1_ready``
     - out
     - 1
     - ``clk``
     - 450 ps
     - the lane takes the record at this edge
   * - ``cand0_last``, ``cand1_last``
     - in
     - 1
     - ``clk``
     - 450 ps
     - the lane's last record of a quadrant
   * - ``cand0_data``, ``cand1_data``
     - in
     - 72
     - ``clk``
     - 450 ps
     - candidate record
   * - ``cu_valid``
     - out
     - 1
     - ``clk``
     - 400 ps
     - a CU word is offered
   * - ``cu_ready``
     - in
     - 1
     - ``clk``
     - 400 ps
     - the neighbor takes the CU word
   * - ``cu_data``
     - out
     - 32
     - ``clk``
     - 400 ps
     - CU word
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - 2.0 ns
     - transfer requested, held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - 2.0 ns
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``cfg_clk``
     - 2.0 ns
     - register index
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - 2.0 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - 2.0 ns
     - transfer complete, high for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - 2.0 ns
     - read data, valid with ``reg_ack`` of a read
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.0 ns in ``func``
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - configuration clock, 4.0 ns in ``func``, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     -
     - asynchronous
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - asynchronous
     - configuration reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - static in ``func``
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - static in ``func``
     - test mode
   * - ``scan_in``
     - in
     - 8
     - see Test
     - shift only
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - see Test
     - shift only
     - scan chain outputs

Both streams use the usual valid/ready rule. A transfer happens at each
rising edge of ``clk`` at which valid and ready are both high. A sender that
raises valid must hold it, with its data and ``last``, until the transfer. The
block holds ``cu_valid`` and ``cu_data`` in the same way, and ``cu_ready`` may
be low in any cycle.

Candidate records
=================

Record format
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 71:40
     - sse
     - distortion, unsigned
   * - 39:24
     - rate
     - rate in 1/16 bit, unsigned
   * - 23:22
     - quadrant
     - 64x64 quadrant of the CTU in z-order (0 top left, 1 top right, 2 bottom
       left, 3 bottom right)
   * - 21
     - parity
     - pass parity, flips from one CTU pass to the next
   * - 20:12
     - node
     - node index in the quadrant, 0 to 449
   * - 11:0
     - mode
     - mode index, 0 to 4094 (4095 is reserved)

A node is numbered by its place in this order: QT depth (0 for the 64x64 node,
3 for 8x8), then the z-order position of its QT node at that depth, then its
MTT depth, then larger area first, then wider first, then y, then x. Node 0 is
the 64x64 quadrant root. Nodes 1, 2 and 3 are its 64x32 blocks at
y = 0, 16 and 32 (node 2 is the middle part of the TH split), and node 449 is
the last 8x8 QT leaf. The node table lists each node with its geometry and
splits, and ``python3 scripts/node_table.py`` regenerates it.

Cost of a record
----------------

Each record's cost is

.. code-block:: text

   J = sse + ((lambda * rate + 512) >> 10)

where lambda is the pass's unsigned Q12.6 value (18 bits), so the product has
ten fraction bits and is rounded to an integer. J is 34 bits wide and
saturates at 2^34 - 1, which these widths cannot actually reach. For example
sse = 1000 and rate = 160 (10 bits) at lambda = 0x40 (1.0) give J = 1010.

Records are compared by the key ``{J, mode}``. The lower J wins, and on equal J
the lower mode index wins. A node's result therefore does not depend on the
order or the lane in which its records arrive.

Quadrant and pass sequencing
----------------------------

Each lane keeps an expected quadrant E = {parity, quadrant}. The quadrant
after {p, q} is {p, q + 1}, and after {p, 3} it is {not p, 0}. A record
offered while ready is high is always taken off the port, and the table
gives what it then does. A record counts at most one error, in the ``ERRORS0`` or
``ERRORS1`` register of its lane.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - record
     - outcome
     - error
   * - {parity, quadrant} equals E
     - used in E
     - no
   * - {parity, quadrant} is the quadrant after E
     - ends E as if ``last`` had come, then is used as the first record of
       the next quadrant
     - yes
   * - any other {parity, quadrant}
     - dropped, ``last`` included
     - yes
   * - mode 4095 with ``last`` = 1
     - carries no cost, its ``last`` ends the quadrant (the node field is
       ignored)
     - no
   * - mode 4095 with ``last`` = 0
     - carries no cost
     - yes
   * - mode below 4095 and node 450 or more
     - carries no cost, its ``last`` still ends the quadrant
     - yes

The last three rows apply to a record that is used.

``last`` on a used record ends E, and the lane expects the next quadrant. A lane
that has nothing more for a quadrant sends a mode-4095 record with ``last`` = 1.
A missing ``last`` costs one error, and the quadrant ends at the first record
of the next quadrant. After an early ``last`` the remaining records of that
quadrant are dropped with one error each.

The two lanes may be in different quadrants at once, for example lane 0
starting quadrant q + 1 while lane 1 finishes q. A lane is ahead by the number
of quadrants that it has ended and the other lane has not, where a quadrant
ends at its ``last`` or at the first record of the next quadrant. One quadrant
ahead, both cost sets ingest and neither lane waits for the other. A lane that
has ended q + 1 while the other is still in q is two ahead, and its next
quadrant, q + 2, needs the cost set that q still holds.

A quadrant's cost set is free when it is open and holds no quadrant or holds
that quadrant. ``candN_ready`` is low in every cycle in which the cost set of
the lane's E is not free, from the cycle after the handshake that moved E
there.
A lane two ahead therefore takes nothing until the reduction of q has freed
the cost set, and the other lane is not held back. From records in sequence
a lane gets at most two ahead, and its upstream's next record is then the
first record of q + 2.

A record of the quadrant after E (a missing ``last``) is taken while E's cost
set is free. If its own quadrant's cost set is not free, it waits in the
lane, ``candN_ready`` is low from the next cycle, and a ``last`` on it leaves
the lane three ahead. While a record cannot move on in the lane under
back-pressure, the lane takes at most one more record behind it, and
``candN_ready`` is low while it holds both.

A pass starts at the handshake of the first record of that pass on either lane,
once the lanes are aligned. A lane that later enters a pass already started
starts nothing. A lane stays at most three quadrants behind (two from records in
sequence), so at most one pass behind. The lane classifies every record in the cycle that the port accepts
it, so the pass start is fixed at that edge even if the record then waits in
the lane. The pass context of that parity is loaded one cycle later (see
Commit rule). After a realignment the pass starts at the edge where both lanes
begin.

Realignment after a core reset
------------------------------

After a core reset neither lane knows where the upstream stands, so each lane
realigns on a pass start before it uses any record. While realigning, a lane
drops the records that it takes, counts no errors and its ``STATUS`` bit is
set. A quadrant-0 record whose parity differs from the previous record taken on
that lane since the reset is a pass start of that parity, so the first record
after the reset is never one. An upstream that starts after a reset of both
sides should therefore lead each lane with one record of quadrant 3, mode 4095
and ``last``, of the parity opposite to its first pass. Without it the first
pass is dropped while the lanes realign.

Parity cannot tell a pass from the pass two later, so the lanes keep step while
they realign. Each lane reads where its upstream stands from the record on
offer, which the sender holds until it is taken. A record is seen in a cycle
when it was on offer in the cycle before and was not taken at the edge between.
Records on offer during the reset are seen as well, so a record on offer in
cycle m + 1 (Timing of a reset) is seen in cycle m + 2 and can be taken at edge
m + 3. A lane's place is the {parity, quadrant} at which its upstream's next
record stands, taken from the first of these that applies:

#. the pass start that the lane holds (below);
#. the record taken at the edge that began the cycle, or the quadrant after it
   if the record carries ``last``;
#. the record seen on offer;
#. the last record taken since the reset, or the quadrant after it if that
   record carries ``last``.

A lane that has taken nothing and sees nothing has no place. A place is n
quadrants ahead of another when n quadrants lead from the other to it, counted
modulo 8 (n from 0 to 7). ``candN_ready`` is low in a cycle while any of these
holds:

* the lane holds a pass start;
* either lane has no place;
* the lane's place is one, two or three quadrants ahead of the other lane's
  place.

Two lanes cannot both be ahead of each other, so once both upstreams offer, one
of them can always go on. A record that is not a pass start is dropped at the
next edge.

A lane that takes a pass start of parity x holds that record, and its place is
the start. Then one of these happens:

#. The other lane holds a pass start of parity x too. Both lanes begin with
   E = {x, 0}, using their held records, once the cost set of quadrant 0 is
   free.
#. The other lane holds no pass start and stands inside the pass: its place has
   parity x, and either lies past quadrant 0 or was reached by a record of
   parity x (or by none, since the reset). This lane drops its held record and
   goes on searching, and the lanes meet at the next pass start. A place of
   {x, 0} reached from the pass before is left out, because the other lane's
   next record is then the same start.
#. The other lane holds a pass start of the other parity. Only records out of
   sequence bring this about. Lane 0 drops its held record and goes on
   searching.
#. Otherwise the lane waits.

A lane applies these rules in every cycle while it holds a start. It drops a
held start at the edge after the rule that lets it go applies. When both lanes
hold pass starts of one parity and the cost set of quadrant 0 is free, they
begin at the edge after the later of the two pass-start handshakes, where
``STATUS`` bits 2 and 3 clear. Their next records can be taken one edge later,
which is also the new pass's load edge.

The lanes begin on one upstream pass because the two upstreams never stand
four quadrants apart, which is the one distance that modulo 8 cannot order:

* From records in sequence no aligned lane gets more than two ahead, so when a
  core reset comes the two upstreams' next records lie at most two quadrants
  apart.
* With records in sequence each place is exactly where that upstream's next
  record stands. A lane takes a record only while both places are known and
  its own is not ahead, and a record moves its upstream by at most one
  quadrant. The upstreams therefore never move further apart during a
  realignment, however long either one is idle, and a further core reset
  finds them at most two quadrants apart again.
* Two held starts therefore lie fewer than four quadrants apart, so they are
  the same start, and a lane holding a start whose pass the other lane stands
  inside is behind that lane.

This holds after any number of core resets, at any time, with either upstream
running on through a reset (with or without a record held on offer through it)
or both restarting with the lead record. An upstream that restarts
must not offer a record from before its restart once the core reset has ended.
The lanes read a record on offer as where the upstream stands, and such a
record cannot be told from one of the new sequence until it is taken. A record
that the upstream still holds on offer when it restarts is therefore withdrawn
while the reset lasts. One state lies outside the rules: after a missing
``last`` a lane can be three ahead (see Quadrant and pass sequencing), and a core
reset in that state can leave the upstreams four quadrants apart. The lanes can
then begin two passes apart. An upstream that restarts both lanes with the lead
record after such a reset is met as above.

For example, the upstream is in quadrant 2 of a pass of parity 1 when the
reset ends. Both lanes drop the rest of that pass, hold the first quadrant-0
record of parity 0, and begin there together. If instead lane 0's upstream runs
on at once while lane 1's is idle, lane 0 takes nothing until lane 1's upstream
offers a record, and then only while lane 0's place is not ahead.

Order and throughput
--------------------

The order of records does not change the result. It does change the rate. The
lanes take two records per cycle with ready held high, apart from the
realignment after a reset, when all of these hold:

#. On each lane the records of one node are contiguous.
#. The lanes walk the nodes of a quadrant in ascending node index at most 16
   nodes apart (two clusters that each try their modes on all nodes), or
   no node has records on both lanes and the two lanes together move to a
   new node at most once a cycle. Ingest writes one node to the banks a
   cycle, so two lanes that each bring a new node every cycle see
   back-pressure. With the even nodes on lane 0 and the odd ones on lane 1,
   one record each, each lane stalls about 900 cycles a pass, and a pass
   of 900 records a lane takes 1,800 cycles.
#. A lane starts quadrant q + 2 no earlier than 400 cycles after both lanes
   have ended quadrant q, so that the reduction of q has freed its cost set.
#. ``cu_ready`` is high.

The sustained workload is 4,000 records a pass, 500 on each lane in each
quadrant, in the two-cluster order, where a lane starts quadrant q + 2 about
500 cycles after quadrant q ends. It must take at most 2,000 cycles a pass
(the bench figure ``cycles_per_pass``). In any other order the result is the
same and the lanes may see back-pressure. The bench reports that figure too.

Results
=======

Best cost of a node
-------------------

Each node with a record keeps the least key of its records, so its cost is
that J and its mode that mode. A node without a record has no cost (2^34 - 1)
and mode 4095.

The block then works up the tree and decides the parents. The tree's splits,
children and coding order are those of the node table. A parent has up to six
candidates, where wflag[i] is the weighted split-flag cost of the pass context
(see Registers):

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - candidate
     - cost
     - present when
   * - no split
     - own cost + wflag[0]
     - the parent has a record
   * - QT, BH, BV, TH, TV
     - sum of the costs of the split's children + wflag[s]
     - the split is legal for the parent and enabled in ``SPLIT_MASK``

Sums saturate at 2^34 - 1. A candidate is excluded when one of its operands is
2^34 - 1 or its total is 2^34 - 1, so a child without a cost removes each split
that contains it. The least candidate wins. Ties go to no split, then QT, BH,
BV, TH and TV in that order. The parent's cost becomes the winning total. A
parent with no candidate gets no cost (2^34 - 1) and no split.

CU stream
---------

For each quadrant the block walks the decided tree from the 64x64 root in
coding order (QT children in z-order, BH top to bottom, BV left to right, TH
and TV parts in order) and sends one CU word for each node whose decision is
no split.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 11:0
     - mode index, 4095 when the node had no record
   * - 15:12
     - x in the CTU in 8-pixel units (the quadrant adds 8 for quadrants 1 and
       3)
   * - 19:16
     - y in the CTU in 8-pixel units (the quadrant adds 8 for quadrants 2 and
       3)
   * - 21:20
     - log2 width - 3
   * - 23:22
     - log2 height - 3
   * - 25:24
     - QT depth in the quadrant (0 for 64x64, 3 for 8x8)
   * - 27:26
     - MTT depth
   * - 28
     - last CU of the quadrant
   * - 29
     - last CU of the pass (the last CU of quadrant 3, which also has bit 28)
   * - 30
     - the node had no record
   * - 31
     - zero

Quadrants come out in order 0 to 3 and passes in order. A quadrant has
between 1 and 64 CUs. A quadrant without any record gives one CU, the 64x64
root with mode 4095 and bit 30 set. As an example, the root of quadrant 1
coded whole with mode 17 gives ``0x10F08011``.

With ``cu_ready`` high, the last CU of a quadrant is offered at most 1,800
cycles after the edge at which both lanes have ended it. The figure comes from
the block's quadrant schedule. It allows the quadrant to wait for the
reductions of three quadrants before it, more than the lanes' flow control
leaves (see Quadrant and pass sequencing), which take 356 cycles each from
start to start. Its own reduction takes 355 cycles and
its traceback at most 317. The ingest drain before the first of these
reductions takes at most 50 cycles (the lane pipeline, one cycle for each of
the 32 merge-cache entries and the bank writer).

Registers
=========

The register port addresses 32-bit registers by index. Bits that a register
does not define read as zero and ignore writes. All transfers are
acknowledged, including those to unmapped indexes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 10 52

   * - index
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``LAMBDA``
     - RW
     - 0x00040
     - [17:0] shadow lambda, unsigned Q12.6 (reset value 1.0)
   * - 0x001
     - ``SPLIT_MASK``
     - RW
     - 0x1F
     - [4:0] shadow split enables {TV, TH, BV, BH, QT}
   * - 0x002 to 0x007
     - ``FLAG_RATE0`` to ``FLAG_RATE5``
     - RW
     - 0
     - [15:0] shadow split-flag rate in 1/16 bit, for no split, QT, BH, BV,
       TH and TV in that order
   * - 0x008
     - ``COMMIT``
     - RW
     - 0
     - write with bit 0 = 1 commits the shadow set (bit 0 = 0 does nothing).
       Read: [0] commit pending
   * - 0x009
     - ``STATUS``
     - R, W1C bit 1
     - 0xC
     - [0] commit pending, [1] a commit replaced a pending one (sticky, cleared
       by writing 1 to bit 1), [2] lane 0 realigning, [3] lane 1 realigning
   * - 0x00A
     - ``ERRORS0``
     - R, W clears
     - 0
     - [15:0] record errors of lane 0, saturating at 0xFFFF
   * - 0x00B
     - ``ERRORS1``
     - R, W clears
     - 0
     - [15:0] record errors of lane 1, saturating at 0xFFFF
   * - 0x00C
     - ``PASSES``
     - R
     - 0
     - [15:0] passes whose last CU has been queued for the CU stream, wrapping
       (see below for the edge)
   * - others
     -
     - R, W ignored
     -
     - read as zero

Any write to ``ERRORS0`` or ``ERRORS1`` clears it, whatever the data. A record's
error counts at the ``clk`` edge after the record's handshake, or for a pass start
held by a realignment at the edge after the lanes begin. A write performed at the
edge at which an error of that lane counts leaves the counter at 1, and errors
that count at later edges add to it. For example, a record of the wrong quadrant
is taken on lane 0 at edge A while ``ERRORS0`` holds 5. The counter reads 6 from
edge A + 1. A write to ``ERRORS0`` performed at edge A or A + 1 leaves it at 1,
and one performed at A + 2 leaves it at 0.

``PASSES`` counts a pass at the second ``clk`` edge after its last CU enters the
8-entry output queue. While ``cu_ready`` is low it can therefore count passes
whose last CUs have not yet left the port. With ``cu_ready`` high and the queue
otherwise empty, a word leaves at the edge after it enters, so the count changes
at the edge after the handshake of the pass's last CU (bit 29). For example, with
that handshake at edge H, a read performed at H + 1 returns the old count and one
performed at H + 2 the new one.

After a core reset ``STATUS`` bits 2 and 3 read 1 until the lanes have realigned.

Commit rule
-----------

Writes go to the shadow set and take effect only through a commit. A commit
copies the shadow set into a pending set at the edge at which the core performs
it. Each pass loads the context of its parity at one ``clk`` edge, the load edge.
For aligned lanes this is the edge after the handshake of the first record of a
new parity. After a realignment it is the edge after the lanes begin, which is
the first edge at which ``candN_ready`` is high again on the lanes that held the
pass start. At the load edge the pass takes the set that is pending before that
edge, and the commit is then no longer pending. A pass that starts with nothing
pending copies the context of the pass before it. After a core reset both
contexts hold the reset values (lambda 1.0, all splits enabled, all flag rates
0).

Ingest uses the context of a record's parity for J. The reduction uses the
context of its quadrant's parity. The weighted flag costs of a new context are

.. code-block:: text

   wflag[i] = (lambda * FLAG_RATEi + 512) >> 10      (24 bits)

A commit performed before the load edge applies to that pass. If another set
was pending, it is replaced, it is never applied, and ``STATUS`` bit 1 is set. A
commit performed at the load edge or later applies to the next pass, and at the
load edge it counts as no replacement. For example, with the first record of
pass n + 1 taken at edge A on aligned lanes, the load edge is A + 1. A commit
performed at edge A goes into pass n + 1 and ``COMMIT`` reads 0 afterwards. One
performed at A + 1 or A + 2 stays pending for pass n + 2, and pass n + 1 takes
the set pending before it, or pass n's context if none was.

Software loads pass n + 1 while pass n runs. It writes the shadow registers,
writes ``COMMIT``, and may write the shadow for pass n + 2 as soon as that
write has its ``reg_ack``. A register transfer crosses from ``cfg_clk``, so
software cannot place a commit on a given core edge. A commit whose transfer is
still in flight when pass n + 1 starts may therefore apply to pass n + 1 or to
pass n + 2. Software that needs its set in pass n + 1 must check that it was
taken: it commits the set for pass n + 2 only once ``COMMIT`` bit 0 reads 0.

Register port protocol
======================

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until ``reg_ack``. ``reg_ack`` is high for exactly
one ``cfg_clk`` cycle. For a read, ``reg_rdata`` is valid in that cycle and
holds its value until the next read completes. A write leaves it unchanged.
``reg_req`` high in the cycle after ``reg_ack`` is a new transfer.
``cfg_clk`` may stop while no transfer is in flight. The core and both streams
do not need it.

The front end captures the transfer when it is idle and passes it to the core
by a four-phase handshake. The core performs the access at one ``clk`` edge,
then the acknowledge comes back. The front end is idle again once the core has
seen the request drop, so a transfer is captured about six ``cfg_clk`` cycles
after the previous one.

.. code-block:: text

   cfg_clk cycle      0     1     2     3     4     5     6     7
   reg_req            1     1     1     1     1     0     1     1
   reg_write/addr     A     A     A     A     A     -     B     B
   front end          idle  req   req   req   ack   wait  idle  req
   core access              *
   reg_ack            0     0     0     0     1     0     0     0
   reg_rdata          old   old   old   old   D(A)  D(A)  D(A)  D(A)

   reg_req is sampled at the end of cycle 0 and transfer A is captured.
   The core performs A at the third rising edge of clk after that (*).
   reg_ack and, for a read, reg_rdata come in cycle 4.
   Transfer B is offered in cycle 6 and captured at the end of it.

The front end is idle from cycle 6 on. A request raised then or later is
captured at the first ``cfg_clk`` edge at which ``reg_req`` is high, and a
request kept high after ``reg_ack`` is captured at the end of cycle 6. The two
clocks are unrelated, so "the third rising edge of ``clk``" counts the ``clk``
edges strictly after the capturing ``cfg_clk`` edge.

These latencies hold in simulation at the nominal clocks. In silicon each
synchronizer can take one cycle more, so ``reg_ack`` comes in cycle 4, 5 or 6.
A requester must wait for ``reg_ack`` rather than count cycles. Register state
changes at the core's access edge, which lies between the capture and
``reg_ack``. A read returns the value before any change at that edge.

Resets
======

Each reset pin is asynchronous and is synchronized by two flops in its
clock domain. In test mode the pin drives the logic directly.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect when asserted alone
   * - ``rst_n``
     - empties the pipelines and drops all quadrants in flight, including CUs
       still queued. All registers return to their reset values, including the
       pending set and both pass contexts. Both cost sets open, and both lanes
       realign. The configuration side goes on, and a register transfer
       follows the table below.
   * - ``cfg_rst_n``
     - clears the front end of the register port. The core, its registers
       and the streams carry on untouched.

Timing of a reset
-----------------

Take ``rst_n`` falling in ``clk`` cycle n and rising in cycle m (a cycle lies
between two rising edges). In simulation the synchronized reset is low in
cycles n + 2 to m + 1, and the core's flops are held in reset at the edges
from n + 3 to m + 2. ``cand0_ready``, ``cand1_ready`` and ``cu_valid`` are low
in each cycle in which the synchronized reset is low, so no record or CU word
passes at an edge at which the core samples its reset. The first record can be
taken at edge m + 3, once both lanes see a record on offer (Realignment after a
core reset). In silicon each end can come one cycle later.

``cfg_rst_n`` follows the same count in ``cfg_clk`` cycles. The front end
captures no transfer in cycles n + 2 to m + 1. ``reg_ack`` is low from cycle
n + 2, because the synchronized reset masks it at once, and ``reg_rdata`` is
cleared at edge n + 3. In cycle n + 2 ``reg_rdata`` may show the data of a
read whose ``reg_ack`` the reset masks. After the reset it captures nothing
until it sees the core's acknowledge low.

Minimum length
--------------

``rst_n`` must stay low for at least 16 ``clk`` cycles and ``cfg_rst_n`` for
at least 4 ``cfg_clk`` cycles. The synchronizer can miss the first and last
edge of a pulse, so even the shorter bound gives several edges at which all
flops of that domain sample its reset. One edge would clear the logic, because
the reset is synchronous, the clock gate of each register group with a reset
is enabled during reset, and flops without reset hold only data that cleared
valid or visited bits mask.

The core reset is longer because of the register handshake. If a short core
reset ended while the core still saw the request of a transfer that the front
end had already acknowledged, the core would perform it again and pulse its
acknowledge, and the front end could take that pulse as the acknowledge of its
next transfer. Sixteen ``clk`` cycles (16 ns) outlast a full round trip of the
request and acknowledge through both synchronizers (two ``cfg_clk`` cycles and
two ``clk`` cycles each way), so the request is low again before the core
leaves reset. A configuration reset of 4 ``cfg_clk`` cycles outlasts the
core's request synchronizer, so any access that the core makes with the held
fields is over before the front end can capture new ones.

Reset during a register transfer
--------------------------------

The held address, write data and read data have no reset in either domain.
The table gives the outcome when a reset takes effect in each phase of a
transfer, for resets of at least the minimum length. A reset takes effect at
the first edge at which its domain's flops are held in reset (edge n + 3
above). A write that is performed twice writes the same data twice. With a core
reset the request is low again before the core leaves reset once the front end
has seen the acknowledge (see Minimum length), so such an access is never
performed a second time.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - phase
     - ``cfg_rst_n`` alone
     - ``rst_n`` alone
   * - ``reg_req`` high, not yet captured
     - not performed. Captured after the reset if ``reg_req`` is still high,
       then completed normally.
     - captured as usual. The core performs it after its reset ends, on reset
       values, and ``reg_ack`` follows.
   * - captured, the core has not performed it
     - the core performs it once, because the request was high for at least
       one ``cfg_clk`` cycle. No ``reg_ack``. If ``reg_req`` is still high
       after the reset it is captured, performed again and acknowledged.
     - the core performs it after its reset ends, on reset values, and
       ``reg_ack`` follows.
   * - performed, acknowledge on its way back
     - as in the row above.
     - the effect is lost with the reset. If the front end had already seen
       the acknowledge, ``reg_ack`` comes at its usual cycle with read data
       from before the reset, and the access is not performed again.
       Otherwise the core performs it again after its reset and ``reg_ack``
       carries read data from after the reset. One ``reg_ack`` is given
       either way.
   * - ``reg_ack`` given, the front end still sees the core's acknowledge
       high
     - complete. The next transfer waits until the core's acknowledge is
       low.
     - complete, and the access is not performed again.

When both resets are asserted together each side behaves as if reset alone,
and the order in which they rise is free. A transfer in flight is performed at
most once before the resets, and once more afterwards if ``reg_req`` is still
high, with one ``reg_ack``.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - both lanes carry one node in one cycle
     - the two records are merged. The result is the least key, whatever
       the lane.
   * - one node in consecutive cycles on one lane
     - the second record sees the result of the first.
   * - one node on both lanes in nearby cycles, or in several runs on a lane
     - the runs are merged before or in the cost banks. The result is the
       least key. Only the rate can change.
   * - two records of one node with equal J
     - the lower mode index wins, in any order.
   * - a record of the wrong quadrant or parity, a missing or early ``last``
     - as in Quadrant and pass sequencing.
   * - a commit at the edge before a pass's load edge
     - the commit applies to the starting pass. A set pending before it is
       replaced and never applied, and ``STATUS`` bit 1 is set.
   * - a commit at a pass's load edge
     - the pass takes the set pending before that edge, or the other context
       if none was pending. The new commit stays pending for the following
       pass and ``STATUS`` bit 1 is not set.
   * - a shadow write while a commit is pending
     - taken at once and acknowledged. It changes the shadow set only.
   * - a second commit while one is pending
     - the pending set is replaced by the current shadow set and ``STATUS``
       bit 1 is set.
   * - writing 1 to ``STATUS`` bit 1 and a commit that replaces a pending one
     - they are two transfers, and the core performs at most one access at an
       edge, so they never meet. A clear performed after the replacing commit
       clears the bit.
   * - a write to ``ERRORS0`` or ``ERRORS1`` at the edge at which an error on
       that lane counts (the edge after the record's handshake)
     - the counter becomes 1.
   * - a read of a register that changes at the access edge
     - returns the value before the edge.
   * - a reset during a register transfer, or both resets together
     - as in Reset during a register transfer.
   * - register transfers and records
     - the order is free. Only a commit is tied to the records, by the commit
       rule.

Test
====

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - mode
     - ``clk``
     - ``cfg_clk``
     - held
   * - ``func``
     - 1.0 ns
     - 4.0 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

There are eight scan chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to
6 hold the flops on ``clk`` and chain 7 those on ``cfg_clk``. Each chain shifts
on the rising edge of its clock. While ``scan_en`` is high each clock gate
is enabled, and while ``test_mode`` is high each reset follows its pin with no
synchronizer.
