Run 17: the bench made exact, the interface corrected, and release 1.6
======================================================================

Run 17 reads release 1.5's RTL, testbench and interface document against
each other. Three cycle-exact rules of the interface did not hold in the RTL,
and the bench could not fail on several kinds of RTL error that the
interface rules out. The interface now states what the released RTL does,
and the bench checks each of those rules with one outcome. No stronger test
failed on the RTL, so the RTL, the netlist and the layout are release 1.5's,
and release 1.6 is release 1.5's layout signed off with the new bench.

Reading and reproductions
-------------------------

Each planted error below is a patch in ``tests/faults/`` and a ``[[fault]]``
of ``signoff/pse-eco.toml``. ``tests/faults/release15_bench.sh PATCH OUT``
runs release 1.5's bench (commit 3131cde) on the RTL with the patch applied,
through the sign-off command's bench check.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - planted error
     - release 1.5's bench
     - new bench
   * - ``commit_boundary``: a commit takes effect one edge after the core
       performs it
     - PASS, 12 of 12 runs
     - FAIL in ``registers``: ``register 0x008 reads 00000001, want
       00000000`` at the aligned case one edge before the load edge with a
       commit pending
   * - ``errors_priority``: the error counter's increment wins over a
       write to ``ERRORS``
     - PASS
     - FAIL in ``registers``: ``register 0x00a reads 00000003, want
       00000001`` for a write one edge after the error's handshake
   * - ``reset_ack_without_access``: the bridge acknowledges, without
       performing, a request still high when the core leaves reset
     - PASS
     - FAIL in both ``resets`` runs: ``core reset aimed at core P1 of a
       write (core P1): LAMBDA 00000040 afterwards, want 000240b5``
   * - ``sum_top_bit``: the three-child sums of TH and TV 35 bits wide,
       behind a per-operand exclusion
     - PASS
     - FAIL in both ``extremes`` runs: the root's TH total past 2^35 kept
   * - ``exclusion_low_bits``: a two- or three-child split excluded on the
       low 34 bits of its total, behind a per-operand exclusion
     - PASS
     - FAIL in both ``extremes`` runs: the root's BH total at 2^34 + k kept
   * - ``realign_drop_rule``: lane 1 gives way instead of lane 0 when the
       lanes hold pass starts of different parity
     - PASS
     - FAIL in ``sequencing``: ``lane 0 ready 0 while realigning, want 1``

The two saturation faults needed a second change to pass release 1.5's
bench. A bare narrow adder or a bare low-bit exclusion is already caught by
release 1.5's bench (``extremes`` and ``unordered`` fail), because a parent
without a candidate is written back at 2^34 - 1 and excluded only through
the sum. Each patch therefore also excludes an operand at 2^34 - 1 by its
own test, as the specification words the rule, so that only a sum of real
child costs shows the fault. No binary split can have two children near
2^34 - 2, since a child of BH or BV can be split only once more and holds
at most three records, so the two-child wide case uses 5 x 2^32 + k.

The swapped priority of ``STATUS`` bit 1 cannot be planted as a bench
fault. A replacing commit and a clear of the bit are two register accesses,
and the core performs at most one access at an edge. ``make status-proof``
proves the RTL with the swapped priority equal to the committed RTL, and
``make status-proof-faults`` shows that a damaged decode fails the proof.

The edges of the commit rule and of ``PASSES`` on the released RTL, from the
``registers`` run at seed 8 (``clk`` edge numbers; A the first record's
handshake, B the lanes' begin, L the load edge, X the core's access, H the
handshake of the pass's last CU)::

   aligned, commit pending   A 31629           L 31630  X 31629 = L - 1  applies, pending set replaced
   aligned, none pending     A 30104           L 30105  X 30105 = L      next pass
   aligned, commit pending   A 39314           L 39315  X 39317 = L + 2  next pass
   realigned, none pending   A 43928  B 43929  L 43930  X 43929 = L - 1  applies
   realigned, none pending   A 47219  B 47220  L 47221  X 47221 = L      next pass
   ERRORS0, error at A 28148, write at X 28149 = A + 1: reads 1
   ERRORS0, error at A 28223, write at X 28225 = A + 2: reads 0
   PASSES, H 36160, read at X 36161 = H + 1: old count
   PASSES, H 40767, read at X 40769 = H + 2: new count

Interface
---------

The interface document now gives the commit rule by the load edge, the edge
at which a record error counts, the edge at which ``PASSES`` counts, the
register port's capture and access edges, an exact outcome for a reset in
each phase of a register transfer (the access is never performed twice
after a core reset of legal length), and the edges of a realignment. The
integration notes list each corrected rule with its old and new wording.
The RTL gives every outcome that the corrected document states, so no RTL
change was needed.

Changed checks
--------------

``tb/pse_tb.sv`` and ``tb/pse_model_pkg.sv`` unless named otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 26 34 18

   * - check
     - accepted before
     - accepts now
     - planted error caught
   * - register transfers (``reg_transfer``, ``core_edge``, the model's
       ``close_edge``)
     - ``reg_ack`` at any latency up to 2,000 edges; a write's effect taken
       at ``reg_ack``
     - capture and access edge predicted from port timing, ``reg_ack``
       exactly at capture + 4 edges, each effect and read at its access edge
     - ``commit_boundary``, ``errors_priority``
   * - commits at the start of passes 6 to 8
     - ``COMMIT`` reading 0 or 1, the model following the read-back
       (``commit_taken_by``)
     - one outcome from the access edge and the load edge
     - ``commit_boundary``
   * - commit cases (new)
     - none
     - access at L - 1 to L + 2, with and without a pending set, aligned
       and realigned, each reached or the run fails
     - ``commit_boundary``
   * - ``ERRORS`` edges (new), model error counts
     - count cleared at ``reg_ack``, writes only when quiet
     - write at A - 1 to A + 2 on each lane, count at A + 1
     - ``errors_priority``
   * - ``PASSES`` edges (new)
     - none
     - reads at H to H + 3, H + 1 and H + 2 required
     - none planted
   * - ``STATUS`` bit 1 clear after a replacing commit (new)
     - none
     - the clear one transfer after the commit
     - none (proof above)
   * - reset in a register transfer (``reset_in_transfer``)
     - written or reset value after a core reset, old or written after a
       configuration reset, read-back copied into the shadow
     - phase of each trial classified from the edges, one outcome per
       phase including the ``reg_ack`` edge and read data, shadow set to
       the expected value, every phase counted and required
     - ``reset_ack_without_access``
   * - parents' saturation (new, ``extremes``)
     - exact boundary on the root's QT sum only
     - BH, BV, TH and TV at the root and a 32x32 node at 2^34 - 2, 2^34 - 1,
       2^34 + k and far past, each total asserted on the model
     - ``sum_top_bit``, ``exclusion_low_bits``
   * - realignment and ahead limit (new checker)
     - ready never checked while a lane holds; 0 to 2 records kept ahead
     - ready predicted in every cycle of a realignment and from the second
       kept record on
     - ``realign_drop_rule``
   * - ``tests/rtl/lanes_tb.sv`` registers
     - ``STATUS`` under mask 0xC, counters under 0xFFFF
     - whole words
     - none planted

Checks that still take the design's output or accept more than one outcome
---------------------------------------------------------------------------

A reading of ``tb/`` and ``tests/`` listed every such check. Those not made
exact in this run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - place
     - what it accepts, and why it stays
   * - ``tb/pse_tb.sv``, transfers that start within 48 ns of a reset's
       release
     - checked at ``reg_ack`` as in release 1.5, since the access edge
       right after a reset is the reset trials' to judge (2 to 4 a run,
       printed)
   * - ``tb/pse_model_pkg.sv``, ``realign``
     - the model still infers a drop from a further handshake. The new
       checker predicts each drop and begin from port events and fails on
       any difference, so the inference is now checked.
   * - ``tb/pse_tb.sv``, the reset watchers on ``candN_ready`` and
       ``cu_valid``
     - no handshake from the third edge of a core reset; ``ready`` high
       with ``valid`` low passes, and edges m + 1 and m + 2 after the
       release are not checked. Left as they were.
   * - ``tb/pse_tb.sv``, ``lane_ahead``
     - ``ready`` low for at least 341 cycles with no upper bound; the
       interface leaves the reduction's length free
   * - ``tb/pse_tb.sv``, ``cycles_per_pass``, ``longest_stall`` and the
       sequencing error guard
     - bounds and stimulus guards, which the interface leaves free
   * - ``tests/netlist/reset_tb.sv``
     - after the reset each output only has to be known. Left as it was.
   * - ``tests/netlist/ram_clock_tb.sv``
     - a cycle with an unknown RAM enable is counted but not judged. Left
       as it was.
   * - ``tests/netlist/scan_chains.py``
     - chain lengths come from the netlist under test and its stitching
       report. Left as it was.
   * - ``flow/check_views.py``, ``tests/netlist/clock_targets.tcl``
     - compare the layout with another reading of itself by intent, within
       the stated tolerances

Mutants
-------

Release 1.5's bench and the new one, each with ``signoff run
signoff/pse.toml --only mutants`` at the default draw and at seeds 2 and 3
(caught of drawn, proved equivalent aside):

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.5's bench
     - new bench
   * - default
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20 (the release build's run, with the TV near-tie
       pass)
   * - seed 2
     - 25 of 30, 14 of 20 (fails the bar)
     - 26 of 30, 14 of 20
   * - seed 3
     - 25 of 30, 16 of 20 (fails the bar)
     - 26 of 30, 16 of 20

At the default draw the new bench first lost mutant 29
(``rtl/pse_reduce_lane.sv:205``, bit 11 of lane 2's TV sum stuck at 1),
which release 1.5's bench had caught in ``registers`` by chance with random
costs. A pass in the extremes test now has TV-legal parents on all three
reduction lanes choose TV over no split by exactly one, with the children's
sum a multiple of 4096, and catches it (``extremes``, seed 4). The draws at
seeds 2 and 3 ran before that pass was added; it only adds checks.

The survivors of the new bench at seeds 2 and 3, as the sign-off command
names them:

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 74

   * - seed
     - number
     - draw
     - mutant
   * - 2
     - 17
     - all
     - rtl/pse_reduce.sv:65: bit 20 of a constant inverted in 'if (!rst_n) begin'
   * - 2
     - 26
     - all
     - rtl/pse_ingest_writer.sv:213: u_ingest.u_writer.visited[742] stuck at 1
   * - 2
     - 27
     - all
     - rtl/pse_merge_cache.sv:95: 'valid1 & hit_ahead[1][i]' stuck at 0 in 'valid1 & hit_ahead[1][i] & ~leaving[i]'
   * - 2
     - 29
     - all
     - rtl/pse_merge_cache.sv:94: u_ingest.u_cache.hit0[12] stuck at 0
   * - 2
     - 100
     - control
     - rtl/pse_ingest_writer.sv:218: 'queue_set[0]' stuck at 1
   * - 2
     - 102
     - control
     - rtl/pse_ingest_lane.sv:152: '~rec_last' inverted
   * - 2
     - 104
     - control
     - rtl/pse_merge_cache.sv:94: u_ingest.u_cache.valid0 stuck at 0 in 'valid0 & hit_ahead[0][i]'
   * - 2
     - 106
     - control
     - rtl/pse_bank_set.sv:126: 'decision_enable && !decision_write' stuck at 1 in 'decision_read_pending <= 1'b0;'
   * - 2
     - 109
     - control
     - rtl/pse_ingest_lane.sv:455: u_ingest.u_lane1.e_end_before stuck at 0 in 'e_valid | e_end_before'
   * - 2
     - 110
     - control
     - rtl/pse_ingest_writer.sv:96: u_ingest.u_writer.op_bank[0] inverted in 'rmw_place[1][7] == op_bank[0]'
   * - 3
     - 1
     - all
     - rtl/pse_config.sv:270: u_reduce.g_lane[0].u_lane.rst_n stuck at 1 in 'if (!rst_n) begin'
   * - 3
     - 9
     - all
     - rtl/pse_clock_gate.sv:8: u_reduce.g_lane[0].u_lane.g_operand[0].g_used.u_clock_gate.clk inverted at pin CLK of u_reduce.g_lane[2].u_lane.g_operand[...
   * - 3
     - 11
     - all
     - rtl/pse_reduce_lane.sv:219: u_reduce.g_lane[2].u_lane.g_candidate[2].g_present.total_b[24] stuck at 1 in '37'(total_b) >= SUM_LIMIT'
   * - 3
     - 29
     - all
     - rtl/pse_merge_cache.sv:235: u_ingest.u_cache.allocate1 stuck at 1 in 'allocate1 && slot1 == INDEX_W'(i)'
   * - 3
     - 92
     - control
     - rtl/pse_merge_cache.sv:94: u_ingest.u_cache.leaving[29] stuck at 0 in '~leaving[i]'
   * - 3
     - 94
     - control
     - rtl/pse_merge_cache.sv:126: 'same_name && !key0_lower' stuck at 0
   * - 3
     - 100
     - control
     - rtl/pse_merge_cache.sv:164: '~same_name' stuck at 1
   * - 3
     - 109
     - control
     - rtl/pse_reduce_lane.sv:60: u_reduce.u_crossbar.operand_last[2] inverted as the condition of 'operand_place <= parent_table[position][8:0];'

They lie in the merge cache's hit and take logic, the ingest writer's set
and read-conflict logic, a reduction lane's operand place and exclusion
bits, the configuration's multiplier reset, a clock gate's clock input and
the test-mode reset bypass. None has a better test yet.

Release 1.6
-----------

The release build ran in a new folder with an empty ``build/`` and HOME.
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
c93ecf6 built release 1.4's layout and the ECO again (the final DEF is
byte-identical to release 1.5's) and signed off the 1.0 GHz grade: SIGNOFF
PASS pse-eco, 30 checks, with the six planted errors caught and the figures
written to ``runs/signoff.csv`` identical to release 1.5's rows. The release
bars at 1.0 GHz on that build gave SIGNOFF PASS (31 checks, record 17 of 17).

The release bars at 1.1 GHz failed power and IR drop on that build. The
power run simulates the workload at 0.909 ns on the routed netlist, and the
new bench's edge-count check failed there (``clk edge count 194, want 195``
at 177 ns): the simulator rounds each half period to 0.455 ns, so the clock
ran at 0.910 ns while the bench counted edges at 0.909 ns. No bench run at
1.0 ns is affected. Commit 8934a6e rounds the bench's half period the same
way before any edge arithmetic. The make run was stopped during the 1.1 GHz
grade, the checkout moved to 8934a6e (that change alone), and the rest ran
there as ``make signoff`` runs it: ``make signoff-1100
SIGNOFF_FLAGS=--record``, the release bars at 1.1 GHz, and the project's
own checks and the views.

The project's own checks on the routed netlist then failed the write-back
run, which simulates the extremes test at seed 1: the TV near-tie pass's own
check found the root taking TV in quadrant 1, since the root's TV reaches
the same leaves as its BH and was the cheaper at that seed's flag rates.
Commit 26763dd keeps the BH flag rate at least the TV one in that pass. The
sign-off runs of the extremes test (seeds 4 and 10) print the same lines with
and without it, so every sign-off result above stands for the final bench.
The own checks on the routed netlist and the views ran again on 26763dd.

At 1.1 GHz on 8934a6e: SIGNOFF PASS pse-eco-1100, 30 checks, with the six
planted errors caught, and its figures written to ``runs/signoff.csv``
identical to release 1.5's rows. The release bars at 1.1 GHz on that build
gave SIGNOFF PASS (31 checks, record 17 of 17).

The verdict lines::

   SIGNOFF PASS pse-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS pse-eco-1100: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS pse-eco: 31 passed; not applicable: antenna, rebuilt, levels   (release bars)
   SIGNOFF PASS pse-eco-1100: 31 passed; not applicable: antenna, rebuilt, levels   (release bars)
   PASS  faults       6 of 6 items passed
   PASS  mutants      2 of 2 items passed   (30 of 30, 20 of 20)
   PASS  gatesim      24 of 24 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.5
   * - setup at SS, 1.0 / 1.1 GHz
     - +137.7 / +46.7 ps
     - +137.7 / +46.7 ps
   * - hold
     - +9.7 ps
     - +9.7 ps
   * - workload power, 1.0 / 1.1 GHz
     - 48.69 / 51.63 mW
     - 48.69 / 51.63 mW
   * - IR drop, 1.0 / 1.1 GHz
     - 1.47 / 1.59 %
     - 1.47 / 1.59 %
   * - coverage
     - 99.8% of lines, 98.95% of branches
     - 99.8%, 98.95%
   * - mutants at the default draw
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - RTL simulation of the 12 runs
     - 7.25 s
     - 5.0 s

Not run
-------

- ``make signoff`` did not run as one command on the final bench: the
  1.0 GHz grade ran on c93ecf6, the 1.1 GHz grade on 8934a6e, and the own
  checks on the routed netlist and the views on 26763dd, as above.
- The mutant draws at seeds 2 and 3 ran on the bench of commit 09e4cbc with
  the extremes saturation passes, before the realignment checker, the TV
  near-tie pass and the clock rounding were added; each of those only adds
  checks or changes nothing at 1.0 ns.
- The edge-count check had not been run at 0.909 ns before the release
  build; the sign-off run's power check was the first to do so.
