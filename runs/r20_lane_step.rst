Run 20: lanes held within two quadrants, realignment by place, release 1.9
==========================================================================

Run 20 starts from release 1.8 (run 19, commit c8dba1e). Two upstream
pacings with records in sequence and no error left the lanes beginning two
passes apart after a core reset, and the block merged records of different
passes with no error counted. The mend is in the RTL, so the block was laid
out again, and release 1.9 is that new layout.

The fault
---------

A lane two quadrants ahead, which had ended q and q + 1 while the other lane
was still in q, took a record of q + 2 that waited for its cost set and one
more record behind it. Both could end a quadrant: lane 0 sent quadrant 3 as
one mode-4095 record with ``last`` and quadrant 0 of the next pass the same
way, and stood four quadrants ahead of lane 1. After a 16-cycle core reset
with lane 0's upstream running on and lane 1's idle for 280 cycles, lane 0's
place lay four quadrants from lane 1's. Modulo eight quadrants that distance
looks the same whichever lane is ahead, neither lane waited, and the lanes
began on passes k + 3 and k + 1. With lane 1 in quadrant 1 and lane 0 three
ahead, the record taken at the first edge ended lane 0's quadrant and gave no
place, so its first place again lay four quadrants from lane 1's.

The release 1.8 interface met these states by asking the upstream to restart.
The states come from the block's own flow control, so the upstream cannot
know when it must.

The mend
--------

- **Flow control.** An aligned lane's ready is low while the cost set of its
  expected quadrant is not free. A lane two ahead takes nothing of the next
  quadrant until the reduction of q has freed the set, so from records in
  sequence no lane gets more than two ahead, and its upstream's next record
  is then the first of q + 2. A missing ``last`` can still leave a lane three
  ahead: the record of the following quadrant is taken while the expected
  quadrant's set is free.
- **Realignment.** A lane's place is the last record that it took, from the
  edge that takes it, the record at the first edge aside. A placed lane takes
  nothing while the other lane has no place or while its own place is one to
  three quadrants ahead of the other's. No record waits in the lane any more,
  so the tie between two waiting lanes and rule 2 on a waiting record are
  gone. First places lie at most three quadrants apart, the lane behind
  closes up, and two held starts are then one start.
- **Pass tracking.** A lane stays at most one pass behind, and the
  assertion in ``pse_ingest`` now holds that bound.

The interface states the rules and the argument. Two states remain outside
it and are stated there: a lane three ahead after a missing ``last``, and a
second core reset that comes before the places have closed up, when each
lane may have ended a quadrant with its first record and another with the
record that gave its place.

A cycle model of the interface's rules, written for this run as a probe in
Python and not committed, ran upstream states at random against them. Of
70,000 states that aligned lanes reach from records in sequence (lanes up to
two quadrants apart, either upstream running on or idle, records held on
offer or not, quadrants of one to five records), all began on one upstream
pass; so did 30,000 restarts with and without a held record. Of 30,000
second resets at random points of a realignment, every one that came after
the places had closed up was ordered. Of those that came before, 195 began
two passes apart, each with the upstreams three or four quadrants apart,
which is the second state above.

Bench
-----

The ready predictor follows each lane's place from the records that it takes
and holds ready low while a lane holds a start, has a place while the other
has none, or is one to three quadrants ahead. For aligned lanes it checks
that a lane two quadrants ahead holds ready low; the check is one way, since
ready may also be low while a set is reduced or under back-pressure.
``sequencing`` checks that a lane two ahead takes no record and that a
missing ``last`` leaves it three ahead with one record taken, and its
power-up fragment still reaches rules 2 and 3. ``lane_behind_pass`` now
enters the next pass with lane 1 two quadrants behind, for the three commit
cases.

``resets`` gains the two inputs above. Lane 1 takes three records of
quadrant 1 without ``last``; lane 0 ends quadrants 1 and 2 and then offers
quadrant 3 as one empty record with ``last`` and quadrant 0 of the next pass
as one empty record (or one record and an empty one); both run through a
16-cycle core reset, lane 0 at once and lane 1 from 280 cycles after it at
one record every third cycle. Each checks the begin pass, every quadrant
decided and the model's check that each decided quadrant comes from one
upstream quadrant.

The new bench on the RTL of 3490d7e (release 1.8 with its records), with the
ready predictor's failures counted instead of failed (``+no_ready_check``,
which then fails the run on its own), at ``resets`` seed 9::

   lane 0 two ahead offers quadrant 3 and an empty quadrant 0 of the next pass: core reset with lane 0 4 quadrants ahead of lane 1 and 745 records queued, ready 0
   MODEL FAULT: lanes began on different passes 65 and 63
   MODEL FAULT: quadrant 0 mixes records of upstream pass 65 quadrant 0 and 59 of pass 63 quadrant 0
   ERROR  146644.5 ns: lane 0 two ahead offers quadrant 3 and an empty quadrant 0 of the next pass: lanes began on passes 65 and 63 with 4 quadrants decided, want pass 63 and 12

The old RTL then stalls, so the second input was run first in a copy for
this demonstration alone::

   lane 0 two ahead offers quadrant 3 and one record of quadrant 0 of the next pass: core reset with lane 0 3 quadrants ahead of lane 1 and 746 records queued, ready 0
   MODEL FAULT: lanes began on different passes 71 and 69
   ERROR  146644.5 ns: lane 0 two ahead offers quadrant 3 and one record of quadrant 0 of the next pass: lanes began on passes 71 and 69 with 4 quadrants decided, want pass 69 and 12

Seed 11 fails the same way. On the new RTL all twelve runs pass, both new
pacings with ``lanes began on passes 63 and 63, 12 quadrants decided`` and
``69 and 69``, and the workload takes 2,000 cycles a pass as before. The
planted error ``realign_drop_rule`` still fails ``sequencing``.

Layout
------

The flow ran unchanged on the new RTL. The layout is deterministic at the
flow's pinned thread count: the working build, on the RTL before a change of
comments alone, and the release build gave the same DEF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.8
     - release 1.9
   * - setup at SS, 1.0 / 1.1 GHz
     - +125.7 / +34.7 ps
     - +138.4 / +47.4 ps
   * - hold at FF
     - +9.6 ps
     - +9.6 ps
   * - workload power, 1.0 / 1.1 GHz
     - 48.82 / 51.77 mW
     - 48.69 / 51.63 mW
   * - IR drop, 1.0 / 1.1 GHz
     - 1.43 / 1.55%
     - 1.37 / 1.49%
   * - synthesized cells, registers
     - 51,716, 11,102
     - 51,871, 11,102
   * - placed cells, SLVT share
     - 56,093, 5.9%
     - 56,751, 2.8%
   * - cell area
     - 8,842 um2
     - 8,880 um2
   * - farthest signal port buffer
     - 2.8 um
     - 2.9 um
   * - latest clock arrival SS / FF
     - 218.3 / 149.7 ps
     - 217.3 / 152.5 ps
   * - RAM-input hold buffers
     - 170
     - 222

The clock plan keeps the balanced set's latest arrival below release 1.1's,
231.3 ps at SS and 148.7 ps at FF. The new layout meets it at SS and misses
it at FF by 3.8 ps. The latest registers at FF, the ingest writer's
bank write data and the decision writer's words beside the RAM row, hang on
one sub-branch whose three stages below the third level take 16.6, 19.4 and
20.3 ps at FF. A probe on the routed block, not committed, sized each buffer
on that path one size up in turn: the buffer that drives five branch buffers
brings the branch 0.95 ps earlier at FF and the latest arrival at SS 0.7 ps
later, and each of the others makes the branch later, since the larger input
loads the stage above. So no size-up closes the gap, and the route stage's
own leaf size-up kept none. The miss fails ``make netlist-checks-final``,
so ``make signoff`` exits non-zero, and it is the one row of ``tb/pending``.
The rows written for release 1.5's layout are gone: the RAM-input hold
buffers (222 here, by ``flow/hold_report.tcl`` on the routed block) meet
release 1.3's 265, and the arrival against release 1.3's is no bound of a
new layout.

.. image:: images/r20_routed.png
   :alt: routed layout of release 1.9

Mutants and coverage
--------------------

The default draw catches 30 of 30 and 20 of 20 (3 and 2 others proved
equivalent). Coverage is 100% of lines (1,001 of 1,001) and 99.2% of
branches (382 of 385). The draws at seeds 2 to 5 on this RTL (``signoff run
--only mutants --seed N``, in the working build) leave the nine survivors
that runs 18 and 19 list, and no new one:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - seed
     - all
     - control
     - survivors
   * - 2
     - 29 of 30
     - 19 of 20
     - 17, 106
   * - 3
     - 27 of 30
     - 20 of 20
     - 1, 9, 30 (``allocate1`` stuck at 1 for one merge-cache entry, still
       without a test)
   * - 4
     - 29 of 30
     - 19 of 20
     - 28, 105
   * - 5
     - 30 of 30
     - 18 of 20
     - 94, 99

Seed 4's number 28 holds the cost-set check of a realigned begin at 1. The
lanes realign only after a core reset, which opens both sets, and claim no
set until they begin, so the check is true at every begin and no input
can tell the mutant apart. The sign-off command's proof, from a start of
zeros and within its minute, did not decide it.

Release
-------

Release 1.9 is commit f75799f, built by one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone with an empty build folder and
HOME. A first start on the commit before it was stopped after 26 minutes
to take a change of comments in the ingest lane. The whole command took
2 h 4 min, beside the mutant draws at seeds 4 and 5 and, from its first
grade's record on, the release bars at 1.0 GHz. It wrote the record of both grades into ``runs/signoff.csv``,
committed with this record.

::

   SIGNOFF PASS pse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pse-1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  faults       6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed

The project's own checks in the same command:

- ``check-floorplan-final``, ``port-buffers`` (271 within 60 um, the
  farthest 27.5 um at ``cfg_clk``), ``port-buffers-faults`` and
  ``netlist-faults-final`` pass.
- ``netlist-checks-final`` passes its scan shift (eight chains, 11,102
  flops), reset, write-back (7 cycles), workload (2,000 cycles a pass) and
  RAM clock checks, and fails one clock target::

     FAIL FF clk balanced set: latest arrival 152.5 ps, below release 1.1's 148.7 ps

- ``views`` and ``views-faults`` pass: LEF, SDC, and the models at SS and FF
  at both grades, within 0.71 ps of the router's timing and at most 0.72 ps
  above the sign-off run (``reg_addr[9]`` setup at SS), with 110 input
  checks hidden at SS and 31 at FF.

So ``make signoff`` on f75799f exited non-zero on the clock target above
alone.

The release bars then ran on the same build at both grades (``signoff run
signoff/pse.toml --release``), the 1.0 GHz grade from the point where its
record was written and the 1.1 GHz grade after the command ended::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS pse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pse-1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``.ci/run`` passed on a clean clone of 554f023 with an empty HOME.

Not run
-------

- The two states outside the realignment's reach, a lane three ahead after
  a missing ``last`` and a second core reset before the places have closed
  up, are not tested by the bench. The probe above is the only run of them.
- The check that a lane two quadrants ahead holds ready low is one way. The
  bench does not follow the cost sets, so it does not check that ready
  rises in the first cycle in which the set is free; ``sequencing`` bounds
  that rise between 341 and 432 cycles after the other lane ends the
  quadrant.
- On the RTL before the mend the ready predictor was switched off
  (``+no_ready_check``) to show the new pacings fail on their own checks.
  The run order of the two pacings was swapped in a copy for the second
  one, since the old RTL stalls after the first.
- Rule 3 is reached only in the power-up fragment of ``sequencing``.
- The no-set variant of run 19's first fault stays as a check of that mend
  and cannot fail on the RTL before it.
- The 1,800-cycle bound of the CU stream is derived from the quadrant
  schedule, not measured by a bench check.
