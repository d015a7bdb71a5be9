Run 18: every surviving mutant read, the last loose checks made exact, release 1.7
==================================================================================

Run 18 starts from release 1.6 (run 17, commit 26763dd). A reading of that
release left three things open: 18 mutants that survived the bench at the
draws of seeds 2 and 3, six checks that still took the design's output as
their expectation or accepted more than one outcome, and a release that was
signed off in three parts on three commits. The RTL, the layout and the
views are release 1.5's and did not change.

Surviving mutants
-----------------

Every survivor of the release 1.6 bench at seeds 2 to 5 was read for the
behaviour it changes at the ports. Each test below was first seen to fail
on a copy of the RTL with the mutation applied by hand, then on the draw
itself (Draws, below). Release 1.6's bench at seeds 4 and 5 left nine more
survivors, which were read in the same way.

.. list-table:: Caught by a new test
   :header-rows: 1
   :widths: 10 26 30 34

   * - seed / number
     - mutant
     - what it changes at the ports
     - test that fails on it
   * - 2 / 26
     - ``visited[742]`` stuck at 1: leaf 407 of set 1 counts as visited
     - in an odd quadrant without a record for node 407, the reduction takes
       the leaf's old cost and mode from the bank
     - ``same_node``: quadrant 1 has all 64 leaves, quadrant 3 all but 407
       and a dear record on its 16x16 parent, which must stay whole
   * - 2 / 27, 2 / 29, 2 / 104, 5 / 103, 5 / 105
     - a lane's hit in the merge cache lost (for every entry, for entry 12
       or for entry 4)
     - a second cache entry for one node; a third record then compares
       against the OR of two keys and the least key is lost
     - ``same_node``: every 8x8 leaf takes three records, the first two on
       one lane (J 1040, then 1000) and the third on the other (J 1020)
   * - 2 / 100
     - ``queue_set[0]`` stuck at 1: any word at the writer's queue head
       holds set 1 busy
     - quadrant 1 cannot finish while quadrant 2 streams one node a cycle,
       so the lanes see back-pressure that the interface rules out
     - ``same_node``: a whole pass in the divided order within the
       interface's conditions 1 to 4, with no stalled cycle allowed
   * - 2 / 102
     - lane 0's ``~rec_last`` inverted in the record error term
     - a mode-4095 pass start with ``last``, held after a reset, counts an
       error in ``ERRORS0``
     - ``sequencing``: after a core reset, lane 0's only record of
       quadrant 0 is a mode-4095 record with ``last``; ``ERRORS0`` must
       read 0
   * - 2 / 109, 4 / 96
     - lane 1's end-of-quadrant terms when a quadrant is ended by the next
       one's record (``e_end_before`` stuck at 0, ``d_end_before`` never
       set)
     - the last node is never retired, or the end-of-quadrant token never
       leaves and the lanes hang
     - ``sequencing``: lane 1 sends the root without ``last``, then a
       mode-4095 record of quadrant 1; no earlier test put a missing
       ``last`` on lane 1
   * - 3 / 92
     - ``leaving[29]`` stuck at 0 in the hit term
     - a hit on an entry as it is evicted; the lower key is lost
     - ``same_node``: 28 leaves, then the same 28 with a lower J, each in
       the cycle its entry leaves, over two quadrants that reach all 32
       entries
   * - 3 / 94, 3 / 100
     - the same-cycle merge of one node's records on both lanes
     - the wrong key wins when both lanes retire one node in one cycle
     - ``same_node``: leaves in pairs, each first on one lane, then on
       both lanes in one cycle, the lower J once on each lane
   * - 5 / 24
     - bit 1 of the rounding constant 512 inverted on lane 0
     - J is one higher when lambda x rate ends in 510 or 511 modulo 1024
     - ``same_node``: an odd lambda and the root alone, lane 0's rate
       chosen for that remainder, lane 1 with the model's equal J and the
       next mode, so lane 0 must win the tie
   * - 3 / 11
     - bit 24 of lane 2's BH total read as 1 in the limit compare
     - a total of exactly 2^34 - 1 - 2^24 is excluded as no candidate
     - ``extremes``: BH of node 341 (lane 2) at 2^34 - 1 - 2^24, then other
       high bits clear, and BH, BV, TH and TV of 32x32 nodes 154 and 66
       (lanes 1 and 0) with bit 24 clear, each total checked on the model
       and taken up to the root
   * - 4 / 104
     - decision bank 1 counted free while the traceback still reads it
     - the reduction of quadrant 3 overwrites the decisions of quadrant 1
       while its traceback waits on ``cu_ready``
     - ``backpressure``: quadrant 1 codes as its 64 leaves, and
       ``cu_ready`` falls after its first word until both lanes have ended
       quadrant 3 and 800 cycles more

Eleven survivors have no test that fails on them and no proof. Ten change
their own module's outputs under free inputs, so a module-level proof from
a free start cannot hold, and each is invisible at the ports only because
of what the rest of the block guarantees. One (seed 3, number 29) is seen
at the ports and still lacks a test. The reasons:

.. list-table:: Still surviving
   :header-rows: 1
   :widths: 10 30 60

   * - seed / number
     - mutant
     - why no port sees it
   * - 2 / 106
     - the decision read register loads in every cycle
     - In mode ``func`` a decision RAM is clocked only when it is accessed,
       and only its owner accesses it. The traceback reads the register two
       cycles after its own read, and nothing writes that RAM in between,
       so the register differs only in cycles in which nothing reads it. A
       module-level proof cannot hold, since with free inputs the module's
       output does change.
   * - 2 / 110
     - the bank-pair compare of the writer's read conflict inverted at one
       stage
     - Reads of different nodes in one bank pair a cycle apart are safe
       without the stall, as reads land two and three edges after and
       write-backs five and six. The one real hazard, one node at the
       writer's head in two cycles in a row, needs two cache entries of one
       node side by side, which the cache does not produce. What remains is
       an extra stall on visited nodes, a rate that the interface leaves
       free where nodes are visited twice.
   * - 4 / 28
     - lane 1 begins a pass without checking that its cost set is free
     - Lanes realign only after a core reset, and both begin at the same
       edge, when no set has been claimed. The term is then always true.
   * - 3 / 29
     - ``allocate1`` stuck at 1 where entry 14 of the merge cache is
       marked valid
     - Seen at the ports: whenever lane 1's allocation slot points at entry
       14 without an allocation, a stale entry 14 counts as valid and a
       record that finds it is lost. The ``same_node`` quadrant written for
       it (32 leaves on lane 0, then the same 32 with a lower J when the
       pointer is back at the first leaf's entry) failed on a hand-made
       copy that marked every entry at lane 1's slot, but the draw changes
       entry 14 alone, and the draw at seed 3 still reports it as a
       survivor. A test that leaves entry 14 stale while lane 1's slot
       points at it is still to be written.
   * - 4 / 105
     - ``occupied`` stuck at 1 in the merge cache's eviction term
     - With the lanes connected, ``occupied`` is implied whenever an entry
       is filled, because the count equals the two sets' counts. A miter
       of the module with the clock gate's model kept, a reset at the first
       edge and the lanes' own guarantees as constraints was undecided by
       PDR after 30 minutes, so it shows nothing. A patch that changes the
       ports fails the same miter.
   * - 2 / 17
     - bit 20 of ``flag_cost``'s reset value in the reduction
     - ``flag_cost`` is loaded at every reduction's start, the edge at which
       the schedule begins, and a total reaches a port only through reads
       that follow it. The reset clears the schedule's state, so the reset
       value is never read.
   * - 3 / 1
     - no reset on the configuration's flag-cost worker (``work_busy``,
       ``work_index``, ``work_parity``)
     - During a core reset no load can be pending, the worker clears itself
       within 7 edges from any state (all ones included), and no flag cost
       is written while the reset holds. A legal core reset lasts 15 edges
       or more, and the index and parity are loaded again before use. Only
       a reset shorter than the interface allows would show it.
   * - 3 / 9
     - the clock of lane 2's operand slot 2 gate inverted
     - The slot then captures half a cycle early with the same data, since
       operands change only on rising edges. That differs only if the slot
       is loaded for the next parent in the cycle right after a last read.
       The schedule (1,231 reads for three lanes, read in full) loads only
       slots 0, 1 and 8 of lane 2 in such a cycle, and it never stalls.
   * - 3 / 109
     - lane 2's ``operand_place`` loaded when ``operand_last`` is low
     - It differs only with last reads in two cycles in a row, which no
       lane's schedule has.
   * - 5 / 94
     - ``trace_waiting[0]`` dropped from set 0's decision-free term
     - The next reduction is on set 0 only after set 1's reduction started,
       which needed the traceback before it finished, and set 0's waiting
       traceback then starts within a cycle, long before set 1's reduction
       ends (300 cycles or more). The term is never needed.
   * - 5 / 99
     - lane 1's BV ``legal`` bit loaded in every cycle
     - Its only reader samples it at the edge after ``operand_last``, where
       both versions hold the same table value for any schedule.

Checks made exact
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - check
     - accepted before
     - accepts now
     - seen to fail on
   * - ``tb/pse_model_pkg.sv``, realignment in the model
     - a drop inferred from a further handshake, the begin from both
       ``candN_ready`` high, both the design's output
     - drops and the begin from the ready predictor, which applies the
       interface's rules (Realignment after a core reset); a record taken
       while the model holds a pass start, a drop of nothing held and a
       begin without two held starts of one parity are faults
     - lane 1 giving way on a pass start of the other parity: ``MODEL
       FAULT: lane 1 took a record while it holds a pass start``
   * - ``tb/pse_tb.sv``, reset watchers on ``candN_ready`` and ``cu_valid``
     - no handshake from the third edge of a core reset; ``ready`` high with
       ``valid`` low passed, and cycles n, n + 1, m and m + 1 were not
       checked
     - ``cand0_ready``, ``cand1_ready`` and ``cu_valid`` exactly 0 in cycles
       n + 2 to m + 1 (interface, Timing of a reset), the predictor's
       levels in cycles n and n + 1 and from m + 2, and ``cu_valid`` only
       where the model expects a word; a reset pin that moves on a clock
       edge fails the run
     - ``ready`` high in cycle m + 1 alone: ``ERROR 167.5 ns: lane 0 ready 1
       in cycle 167 of a core reset that fell in cycle 150``; also in cycle
       n + 2, and ``cu_valid`` high in cycle n + 2
   * - ``tb/pse_tb.sv``, ``lane_ahead``
     - ``ready`` low for at least 341 cycles, with no upper bound
     - between 341 and 432 cycles. The interface gives 400 cycles for a
       quadrant sent in its order (Order and throughput, condition 3) and
       leaves an out-of-order quadrant's length free; the 32 more are one
       read for each merge cache entry written at the quadrant's end
       (specification, Ingest). The released RTL gives 410 and 400.
     - ``ready`` held low 40 cycles more: ``ERROR 10134.5 ns: lane 0 ready
       after 451 cycles, more than 432 after lane 1 ended quadrant 0``
   * - ``tests/netlist/reset_tb.sv``
     - outputs 0 in reset from cycle 4, and afterwards only known
     - both resets from power-up, the core reset alone, a ``STATUS`` read,
       then the configuration reset alone, every output at one level in
       every cycle from cycle 2: ``candN_ready`` 0 exactly in cycles n + 2
       to m + 1, ``cu_valid`` 0, ``reg_ack`` high only in the capture
       cycle + 3, ``reg_rdata`` 0 from edge n + 3 and ``0x0000000C`` after
       the read. ``cu_data`` with ``cu_valid`` low and ``scan_out`` in mode
       ``func`` are left free (interface, Ports and Test); both come from
       registers without reset and read unknown.
     - ``cand0_ready`` stuck at 0: ``ERROR 18.0 ns: cand0_ready is 00000000
       in cycle 18, want 00000001``; the old bench passed it
   * - ``tests/netlist/ram_clock_tb.sv``
     - a cycle with an unknown RAM enable counted but not judged
     - any unknown enable after the first edge at which the core samples
       the power-up reset fails (1 before it on the RTL, 3 on the netlist)
     - an enable forced unknown around one falling edge: ``RAMCLOCK FAIL
       g_bank_set[0].g_cost[0]: 1 unknown enables after reset``, on the RTL
       and the netlist; the old bench passed it
   * - ``tests/netlist/scan_chains.py``
     - the traced chains against the stitching report, both the design's
       own output
     - the specification's scan plan: every flop and latch of the netlist,
       found by cell type, has a scan input; each scan flop's clock is
       traced to ``clk`` or ``cfg_clk``; chain 7 holds exactly the 69
       ``cfg_clk`` flops; the seven ``clk`` chains hold 1,573 or 1,574 each
       (within one); no flop twice and none left out (11,086)
     - chain 7's first flop clocked from ``clk``: ``FAIL chain 7 lacks 0
       cfg_clk flops and holds 1 others``; chain 1's first flop moved into
       chain 2: ``FAIL the clk chains hold 1573 to 1575 flops, more than one
       apart``; the old script passed both

The fault runs of the three netlist checks run in ``make signoff`` on the
routed netlist (``netlist-faults-final``) and on the RTL where the check
runs there.

Draws
-----

.. list-table:: Mutants caught of those drawn, proved equivalent aside
   :header-rows: 1
   :widths: 16 28 28 28

   * - draw
     - release 1.6's bench (26763dd's, same as dd9d352)
     - release 1.7's bench (c8b29ff)
     - survivors with release 1.7's bench
   * - default
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - none
   * - seed 2
     - 26 of 30, 14 of 20
     - 29 of 30, 18 of 20
     - 17; 106, 110
   * - seed 3
     - 26 of 30, 16 of 20
     - 27 of 30, 19 of 20
     - 1, 9, 29; 109
   * - seed 4
     - 29 of 30, 17 of 20
     - 29 of 30, 19 of 20
     - 28; 105
   * - seed 5
     - 29 of 30, 16 of 20
     - 30 of 30, 18 of 20
     - 94, 99

Each draw ran as ``signoff run signoff/pse.toml -j 3 --only mutants --seed
N`` in a folder of its own, once on release 1.6's bench and once on
release 1.7's. The draws are the same on both benches, mutant for mutant.
Every mutant that release 1.6's bench caught, release 1.7's catches too (at
seed 2, number 19 now hangs the workload run instead of failing
``same_node``, which also counts as caught). The seeds 4 and 5 draws ran on
release 1.6's bench before any new test was written, and their survivors
were read with those of seeds 2 and 3; the figures above for release 1.7
are from draws run after every test was in.

Release 1.7
-----------

The first release build ran on commit c8b29ff in a new folder with an
empty ``build/`` and HOME. At 1.0 GHz it gave SIGNOFF PASS pse-eco (31
checks, the record judged). At 1.1 GHz every check passed but the planted
errors, which all stopped before they ran::

   ERROR faults       0 of 6 items passed, 35 s
           error commit_boundary: the project could not be copied: [Errno 28] No space left on device: ...

The two grades ran side by side, and each one's fault check copies the
project with its flow results (3 GB) once for every planted error, so both
checks at once took the last of the disk. Commit fcc9813 runs the grades
one after the other, as they already ran when they wrote the record. The
build was stopped and started again from a new clean clone.

The release build is commit fcc9813: ``make signoff`` from a clean checkout
in a new folder, with an empty ``build/`` and HOME, as one command and with
no ``--record``, so that the record check judges each grade against release
1.6's committed rows. It rebuilt release 1.4's layout and the ECO and ran
sign-off at both grades, the project's own checks on the routed netlist with
their fault runs, and the views. It took 2 hours 19 minutes and exited
0, with SIGNOFF PASS at both grades (31 checks each, the record and the
six planted errors among them) and every own check, fault run and view
passing. The release bars then ran on that build at each grade with
``signoff run signoff/pse-eco.toml --release``. Both gave SIGNOFF PASS, with 31 checks
each and the record judged, 17 of 17.

The verdict lines::

   SIGNOFF PASS pse-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS pse-eco-1100: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  faults       6 of 6 items passed         (each grade)
   PASS  record       17 of 17 items passed       (each grade)
   PASS  mutants      2 of 2 items passed         (30 of 30, 20 of 20)
   PASS scan plan     11086 of 11086 scan flops on 8 chains, clk chains 1573 to 1574 flops
   PASS RESET PASS    PASS SCAN PASS    PASS RAMCLOCK PASS    PASS WRITEBACK PASS (7, at most 8)
   LEF PASS    SDC PASS (9)    MODEL PASS (8)
   SIGNOFF PASS pse-eco: 31 passed; not applicable: antenna, rebuilt, levels   (release bars, 1.0 GHz)
   SIGNOFF PASS pse-eco-1100: 31 passed; not applicable: antenna, rebuilt, levels   (release bars, 1.1 GHz)

The layout is release 1.5's, rebuilt and judged by the frozen check against
release 1.4's, so the picture in ``runs/images`` still shows it.

Every figure of release 1.6 is kept: setup +137.7 ps at 1.0 GHz and +46.7
ps at 1.1 GHz, hold +9.7 ps, workload power 48.69 and 51.63 mW, IR drop
1.47 and 1.59%, the cell counts and the die, and both bench figures (2,000
and 5,797 cycles a pass), which the record check compares. Coverage rose to
100% of lines (990 of 990) and 99.2% of branches (378 of 381), from 99.8%
and 98.95%. The 12 bench runs took 8.9 s together on the RTL in the
default draw's run under load, against 7.25 s for release 1.6.

Not run
-------

- No proof was written for the ten survivors that no port sees. Each
  changes its own module's outputs from a free start, and a proof at the
  top ports with free registers was not attempted; for seed 4, number 105
  a constrained miter of the merge cache was undecided after 30 minutes,
  which shows nothing.
- Seed 3, number 29 has no test that fails on it, as above.
- The guard in the ``backpressure`` phase that fails the run when more
  than 12 of quadrant 1's CU words pass before ``cu_ready`` rises was not
  seen to fail on a bad input (the phase printed 1).
- The eviction quadrants of the merge cache passes rely on the cache's
  fill level of 28 entries, which the interface leaves free. They catch
  their mutants on this RTL, and would need that figure changed with it.
- The ``lane_ahead`` bound of 432 cycles adds 32 cycles, one for each merge
  cache entry written at the quadrant's end, to the interface's 400 for a
  quadrant sent in order. The 32 are the bench's own reading of the
  specification; the interface gives no figure for an out-of-order
  quadrant. The released RTL holds ``ready`` low for 410 cycles there.
- The divided order of the older ``same_node`` phase has both lanes move
  to a new node in one cycle at each quadrant boundary, outside the
  interface's condition 2; that phase judges the stall only within
  quadrant 1. The new whole-pass phase keeps to the rule.
- With every register started at all ones (``+verilator+rand+reset+1``)
  the RTL's own assertion that a parent is written back seven cycles after
  its last read fires at 1 ns, before the power-up reset reaches the core,
  since its delay line starts at ones. The sign-off command's mutant and
  netlist runs simulate without the RTL's assertions and are not affected.
  The RTL is frozen, so the assertion stays as it is.
- Random register starts (``+verilator+rand+reset+2``, which the bench's
  build honours) were not added to any bench run: the two reset mutants
  are unseen for the reasons above whatever the start.
