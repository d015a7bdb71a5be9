===========================
Okahandja-PSE design review
===========================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. The first seven cases below are that review's
findings. The next five come from a second review of the plan, made by
reading the plan and the requirements against each other, the next three
from the power plan (specification, Power), the next seven from the
plan of the port-buffer ECO (specification, Port buffers and the timing
models), and the last five from a reading of release 1.5's RTL, bench and
interface document against each other, with short directed simulations.
The next three come from a reading of release 1.6's run record, bench and
README, the next two from a reading of release 1.7's ingest against the
interface's commit rule and realignment, the next one from a reading of
release 1.8's realignment against the lanes' flow control, and the last one
from a reading of release 1.9's realignment against a sequence of core
resets.
Each case is fixed in the block specification or the interface document, and
each names the bench run (by its ``+test`` plusarg) or the check that covers
it. Runs marked netlist are repeated on the synthesized and routed netlists.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A node without a record keeps an old or random cost word. Quadrant 0
       leaves J = 1,000 in an 8x8 of set A, quadrant 2 sends nothing for it,
       and its 16x16 parent picks QT on the stale value. After power-up the
       word is random. A parent with no candidate wrote an undefined cost,
       and the last decision word never filled.
     - high
     - Visited bits per set, kept until the reduction ends. An unvisited node
       reads as cost 2^34 - 1 and mode 4095, and a candidate at 2^34 - 1
       is excluded. A parent with no candidate writes 2^34 - 1, no split and
       mode 4095. The last decision word is written with its unused slots
       zero.
     - ``+test=extremes`` (sparse quadrants) after a quadrant that used the same set, netlist,
       from random and from all-ones memories
   * - The set changed on both lanes' ``last`` while the last run was still
       five to eight cycles up the pipeline, so a late write could land in a
       set under reduction. Quadrants were counted, so one missing or early
       ``last``, or a core reset alone, shifted all later quadrants.
     - high
     - An end-of-quadrant token follows each lane's last record, and the set
       changes once both tokens have passed the last bank write. The quadrant
       and parity fields are checked, mismatches are counted as errors, and
       the lanes realign after a core reset.
     - ``+test=sequencing`` (last record on the final cycle of a full-rate
       quadrant, missing and early ``last``, wrong quadrant),
       ``+test=resets``
   * - A commit copied the live shadow at the next pass start. Software that
       committed pass n + 1 and then wrote lambda for pass n + 2 got a mix of
       both in pass n + 1, most easily while ``cu_ready`` held the pipeline.
     - high
     - The commit copies the shadow at once into a pending set, which the
       next pass start loads. Shadow writes after the commit touch only the
       shadow.
     - ``+test=registers`` (lambda for the next pass written right after a
       commit), ``+test=backpressure``
   * - A reset on one side cleared crossing data that the other side was
       still sampling. A core reset just after the acknowledge cleared the
       read data, and a configuration reset could clear the held address as
       the core sampled it.
     - medium
     - Held fields have no reset, and each reset clears only its side of
       the handshake. The interface gives the outcome for a reset in each
       phase of a transfer, and each reset's minimum length.
     - ``+test=resets`` (each reset alone and together at its minimum length,
       in each cycle of a read and a write, and an access in the first cycle
       after it ends)
   * - The CU word's 2-bit QT depth in the CTU cannot hold 4, the depth of an
       8x8 CU reached by QT, so it wrapped to 0.
     - medium
     - The field is the QT depth within the quadrant, 0 for 64x64 to 3 for
       8x8.
     - ``+test=extremes`` (8x8 QT leaves, checked field by field against the
       reference model)
   * - Two clusters that each cover all 450 nodes need 1,125 bank-pair cycles
       of the 1,000 in a quadrant, about 2,290 cycles a pass against 2,000.
     - high
     - A 32-entry merge cache joins both lanes' runs of a node before the
       banks. The interface states the record order that keeps two records a
       cycle with no back-pressure. Other orders give the same result more
       slowly.
     - ``+test=workload`` (at most 2,000 cycles a pass, netlist),
       ``+test=unordered`` (reports its figure), the lane-rate bench of
       ``tests/rtl`` (lanes with disjoint nodes take every record with no
       stall, and an order with a new node on both lanes every cycle must
       stall)
   * - IR drop was to be fed at bump points that the specification does not
       give. Scaled from point feeds, the macro row's 2 W/mm2 would read
       about 3.5%.
     - medium
     - The 3% is the block's share, measured from its M9 pins along each
       M9 strap. The M8 and M9 pitch over the macro row is chosen for about
       2 W/mm2.
     - sign-off run, IR-drop check per rail
   * - The node table allowed a binary split of a ternary middle part in the
       same direction, a partition that VVC cannot code.
     - high
     - Made illegal in the node table, which now has 642 edges.
     - ``+test=extremes``, and the reference model comparison in all runs
   * - A parent without a record had its written-back cost masked by its
       visited bit at the next height, so each split of the height above that
       contains that parent was excluded.
     - high
     - Reads of children that are parents carry the schedule's ``trusted``
       flag and are used unmasked.
     - ``+test=extremes`` (sparse quadrants), netlist write-back check (each such read after the
       child's write-back)
   * - After a core reset the two lanes could stay one pass apart and merge
       the records of different passes.
     - high
     - Each record carries its pass parity, and after a core reset each lane
       realigns on a pass start that both lanes share, keeping step with the
       other lane by {parity, quadrant} while it searches.
     - ``+test=resets`` (core reset in mid-pass with the upstream still
       sending, and the upstream pacings of the next row)
   * - A shadow write held while a commit was pending could hang the register
       port when no pass followed.
     - high
     - The pending set takes the commit at once, so the port is never held.
     - ``+test=registers``
   * - The ready signals had no timing budget.
     - medium
     - ``candN_ready`` output 450 ps and ``cu_ready`` input 400 ps are in the
       constraints and the interface, to be agreed with the neighbors.
     - sign-off run (port budgets)
   * - A clock gate in front of a RAM is clocked ahead of the RAM by its
       own delay, so its enable has about 35 ps less than the RAM's
       ``ce_in``; the traceback decides its read in the same cycle, from
       the read register and ``cu_ready``, and could not be made a cycle
       earlier.
     - medium
     - None needed. The enables had at least +252 ps at SS at 1.1 GHz on
       release 1.3, so each gate takes the macro's own enable and opens
       only in accessed cycles, the traceback's reads included.
     - path class of the RAM clock gate enables in each run record, and
       the RAM clock check on the RTL and the routed netlist
   * - The gate adds a cell with its own early and late delay below the
       point where the RAM branch splits from the registers', which costs
       the RAM input paths hold margin at FF at the planned offset.
     - medium
     - The RAM offset is derived again with the gate in place (specification,
       Clocking), within the setup margin of the RAM inputs.
     - clock target check at SS and FF, hold buffer classes in run 15
   * - Gating more register groups would add gated branches to a tree with
       1.5 ps of spread left at SS, which the trim, delaying only, could
       not correct.
     - low
     - No register group is gated, since the RAM gates alone meet the
       power target. The groups left ungated are listed with their reasons.
     - power check at both grades, clock target check
   * - The frozen check compares the final layout with its start, which
       OpenROAD must read, and the ECO's finishing steps write the same
       names as the start's: a start read from the flow's results would be
       the router's database, which OpenROAD can't read, or be compared
       with itself.
     - high
     - ``make`` copies release 1.4's final DEF to ``build/flow/start``
       before the ECO runs, and the ECO and its finishing steps write into
       the results of a flow variant of their own, which the ECO's
       configuration names.
     - ``frozen`` in the sign-off runs of run 16
   * - A moved buffer changes the delay of every path through its nets; a
       rule that looks at the port checks alone would miss the shift paths
       and the register-to-register paths that share a driver.
     - high
     - Every pin of the nets whose pins moved is judged, setup at SS and hold
       at FF, on the router's extraction with the flow's constraints
       (``scan_en`` free): broken below 6 ps of hold or more than 1 ps
       under release 1.4's setup, repaired in the ECO and listed.
     - the ECO's log in run 16, sign-off ``func`` and ``shift`` at FF and
       ``func`` at SS at 1.1 GHz
   * - The detailed route of an ECO can stop on nets that nobody touched, or
       end with violations that later checks would find only as DRC
       errors.
     - medium
     - The ECO fails unless the router reports 0 violations after each
       round; a stop (DRT-1231) clears the wires of the nets it names and
       routes once more, and those nets are listed. The stop has not been
       seen: no round of the ECO stopped, and no fault makes one.
     - the ECO's log, ``make eco-faults`` (blockages over a moved port's
       pin: the ECO stops on the router's violations and writes no
       database), ``drc`` and ``routing`` in the sign-off runs
   * - An ECO can move clock wires: the router may reroute neighbours, and a
       resized register has its own clock pin shape, so its leaf net must
       be routed again, which moves that leaf's arrivals.
     - medium
     - Every rerouted net is listed with clock nets named; the clock target
       check runs on the ECO's layout against release 1.4's figures with a
       tolerance of 0.5 ps for rerouted wires.
     - clock target check at SS and FF in run 16, ``clock_tree`` in
       ``frozen``
   * - A model that gives an input pin the port net's whole capacitance,
       timed from a port with no driver, makes the top's driver slower than
       the block's RC wire does: more hold slack and less setup slack than
       the block has, the first the wrong side for a top.
     - high
     - Port buffers within a bound derived from the error (specification,
       Port buffers and the timing models); the mechanism tested on one
       line of the SS model.
     - port-buffer check, and the model check against the router and the
       sign-off run at every port, SS and FF, both grades
   * - The release 1.4 record counted two FF port checks over 3 ps, and only
       one was named.
     - low
     - Both are at ``scan_in[3]``: hold 4.75 ps above the router and setup
       3.53 ps below it, from the same lumped load.
     - model check at FF
   * - A port that stays over 3 ps after three attempts would leave
       ``make signoff`` failing, and the release without a rule.
     - medium
     - Such a port is listed with its best figure, cause and the margin a
       top keeps there; the release ships only when every other target is
       met and ``make signoff`` fails on that listed check alone.
     - README and run 16
   * - The interface placed the commit boundary at the handshake of a
       pass's first record, one edge earlier than the RTL, which arbitrates
       against the registered pass start. A commit at that edge went into
       the starting pass and could replace a pending set. The bench accepted
       either outcome and followed the design's read-back.
     - medium
     - The interface now states the RTL's rule by the load edge, one edge
       after that handshake or after the lanes begin, with examples. The
       bench places the commit's core access from one edge before to two
       after the load edge, with and without a pending set, aligned and
       after a realignment, and checks one outcome.
     - ``+test=registers``, netlist; fault ``commit_boundary``
   * - The interface did not say at which edge a record error counts, and
       the bench cleared its count on any write and wrote ``ERRORS`` only
       when nothing was in flight. A counter whose increment wins over the
       clear passed.
     - medium
     - The interface names the edge (the one after the record's handshake)
       with an example. The bench's counters follow the edges, and it
       writes ``ERRORS`` at that edge and the edges on either side.
     - ``+test=registers``, netlist; fault ``errors_priority``
   * - The interface had ``STATUS`` bit 1 stay set when a clear meets a
       replacing commit at one edge. That cannot happen, since each core
       edge performs at most one register access.
     - low
     - The row now says so. A proof shows the swapped priority equal to the
       RTL, so no bench can see it.
     - ``make status-proof``, which fails on a damaged decode
   * - ``PASSES`` counts two edges after the last CU enters the output
       queue, not at that edge as the interface said.
     - low
     - The interface states the edge, and with ``cu_ready`` high the edge
       after the last CU's handshake, with an example. The bench reads
       ``PASSES`` around that edge.
     - ``+test=registers``, netlist
   * - The bench accepted the written or the reset value after a reset in
       any phase of a register transfer, then copied the read-back into its
       expectation. A bridge that acknowledged without performing a request
       still high after a core reset passed. The parents' saturation was
       set exactly only for the quad split.
     - medium
     - The bench places each reset in each phase of a transfer from port
       timing and checks the table's outcome exactly, with a count for each
       phase. The extremes test sets the exact boundary on BH, BV, TH and TV
       at two heights.
     - ``+test=resets``, ``+test=extremes``, netlist; faults
       ``reset_ack_without_access``, ``sum_top_bit``,
       ``exclusion_low_bits``
   * - At two further mutant draws 18 mutants survived the bench, most of
       them in the merge cache, the ingest writer and the lanes' end of
       quadrant, which the workloads never reach: same-node records that
       meet in the cache, a leaf left out of a quadrant that reuses its
       set, a quadrant ended by the next one on lane 1, a rounding
       remainder of 510 or 511.
     - medium
     - Each survivor of the draws at seeds 2 to 5 is read, then given
       stimulus and an exact check that fails on it, or listed with the
       reason that no port can see it (run 18).
     - ``+test=same_node``, ``+test=sequencing``, ``+test=extremes``,
       ``+test=backpressure``; mutant draws at seeds 2 to 5
   * - Six checks still took the design's output as the expectation or
       accepted more than one outcome: the model's realignment, the reset
       watchers, the ahead limit's length, the netlist reset bench, the
       RAM clock bench's unknown enables and the scan chain lengths, which
       were compared with the stitching report.
     - medium
     - The model takes drops and the begin from the interface's rules, the
       reset watchers check every cycle of a reset, the ahead limit has an
       upper bound, the netlist reset bench checks one level in every
       cycle, an unknown RAM enable after reset fails, and the chains are
       held to the scan plan.
     - ``+test=sequencing``, ``+test=resets``, netlist; ``netlist-scan``,
       ``netlist-reset``, ``ram-clock`` and their faults
   * - The release was signed off in three parts on three commits, and no
       run had built the commit that the README named.
     - low
     - Release 1.7 is one ``make signoff`` from a clean checkout of one
       commit, with the record check judged, then the release bars.
     - run 18
   * - Lane 0 enters pass n + 1 before lane 1 has sent anything of pass n.
       Lane 1's first record of pass n differs in parity from the last pass
       started, so it starts pass n again, loads a pending set into it and
       decides pass n with the next pass's context.
     - high
     - Each lane counts the started passes that it has not entered, and only
       a lane that enters a pass beyond every pass started starts one.
     - ``+test=sequencing`` (lane 1 entering a pass that lane 0 started,
       with a set pending, committed between the starts, or none)
   * - After a core reset one upstream runs on while the other is idle, or
       restarts behind a record held on offer through the reset. Parity then
       cannot tell pass k from pass k + 2, rule 2 reads the other lane's
       records of pass k as inside pass k + 2, and the lanes begin two passes
       apart and merge their records until the next reset.
     - high
     - While searching, a lane's place is the last record that it took, the
       record taken at the first edge aside, and a placed lane takes nothing
       while the other has no place or while it is one to three quadrants
       ahead, so that the places stay fewer than four quadrants apart.
     - ``+test=resets`` (runs on with either lane idle, restarts with and
       without a held record), a check that each decided quadrant comes from
       one upstream quadrant
   * - A lane two quadrants ahead took a record of the next quadrant that
       waited for its cost set, and one more behind it. Records in sequence
       could end two further quadrants that way, so a core reset could find
       the upstreams four quadrants apart, where places modulo eight look
       the same whichever lane is ahead. With one upstream idle the lanes
       began two passes apart and merged upstream quadrants 16 and 8.
     - high
     - An aligned lane's ready is low while the cost set of its next
       quadrant is not free, so from records in sequence no lane gets more
       than two ahead. A lane three ahead after a missing ``last`` remains
       outside the realignment, and the interface says so.
     - ``+test=resets`` (lane 0 two ahead offering empty quadrants 3 and 0,
       or quadrant 3 and a record of quadrant 0, running on through the
       reset while lane 1 is idle), ``+test=sequencing`` (a lane two ahead
       takes nothing; a missing ``last`` leaves it three ahead)
   * - A second core reset during a realignment found the upstreams up to
       four quadrants apart. A lane learned where its upstream stood only by
       taking records, and the record taken at the first edge and the one
       that gave its place could each end a quadrant while the other upstream
       was idle or still in a long quadrant. A reset keeps nothing, so these
       moves added up over successive resets, and the lanes began two passes
       apart with no error counted.
     - high
     - A lane reads its upstream's place from the record on offer, which the
       sender holds until it is taken, and takes nothing while either place
       is unknown or its own is ahead. No record is taken blind, so the
       upstreams never move apart during a realignment. An upstream that
       restarts withdraws a record held on offer, since that record cannot be
       told from one of the new sequence.
     - ``+test=resets`` (a second core reset while lane 0, two quadrants
       ahead, offers one-record quadrants 3 and 0 and lane 1 is idle; the
       same with both upstreams active and lane 1 in a long quadrant; a
       restart in which lane 1 holds the pass start while lane 0's place is
       that start)

The review also corrected two figures without a fault. The reduction's list
schedule takes about 350 cycles (347 for P = 4), not 430, and the longest
crossbar route is about 190 um, not 120, which still fits its stage.
