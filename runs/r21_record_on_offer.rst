Run 21: realignment by the record on offer, release 1.10
========================================================

Run 21 starts from release 1.9 (run 20, commit f75799f). A second core reset
that came during a realignment, before the lanes' places had closed up, let
the lanes begin two passes apart, and the block merged records of different
passes with no error counted. Release 1.9 listed that state as outside its
rules. The input is legal and error-free, and the time between two core
resets is not the block's to bound, so the mend is in the RTL, the block was
laid out again, and release 1.10 is that new layout.

The fault
---------

A lane learned where its upstream stood only by taking records. In release
1.9 the record taken at the first edge after a reset gave no place, and the
record that gave the place could end a quadrant as well, so in one
realignment an upstream could move up to two quadrants while the other lane
had no place yet. A core reset cleared the places and kept nothing, so these
moves added up over successive resets.

With the lanes aligned in pass k, lane 1 in quadrant 1 and lane 0 two ahead,
lane 0's upstream offered quadrant 3 and then quadrant 0 of pass k + 1, each
as one mode-4095 record with ``last``. After a first core reset lane 0 took
both (the first without a place, the second as the pass start that it held)
while lane 1's upstream was idle. A second core reset then found the
upstreams four quadrants apart. Lane 0's first two records after it gave it
the place {k + 1, 1}; lane 1's first record gave {k, 1}, four quadrants
away, which modulo eight looks the same whichever lane is ahead. Neither lane
waited, and the lanes began on passes k + 3 and k + 1. The lane behind need
not be idle: with lane 1 still inside a long quadrant and lane 0 ending
empty quadrants with its first records, the same happens with both upstreams
active.

The mend
--------

- **Place from the record on offer.** A sender holds valid, data and
  ``last`` until the transfer, so each lane registers the record on offer in
  every cycle in which it is not taken, and reads its upstream's
  {parity, quadrant} from it. The record taken at the first edge is no
  longer special: a lane's place is its held start, else the record taken at
  the edge (the quadrant after it with ``last``), else the record seen on
  offer, else the last record taken since the reset. A lane that is ahead,
  or whose partner has no place, takes nothing, so during a realignment the
  upstreams never move apart, and a further core reset finds them as close
  as the last one did.
- **Rule 2.** A lane lets its held start go while the other lane stands
  inside the pass: the other's place has the start's parity and either lies
  past quadrant 0 or was reached by a record of that parity, or by none
  since the reset. The ingest passes the other lane whether it
  has taken a record and that record's parity for this.
- **Restart.** A record on offer counts as where the upstream stands, and a
  record from before a restart cannot be told from one of the new sequence
  until it is taken. An upstream that restarts must therefore withdraw a
  record that it still holds on offer while the core reset lasts. The
  interface states this with the rules and the argument; release 1.9's
  restart after a second reset is no longer needed.

A cycle model of these rules, written for this run as a probe in Python and
not committed, ran chains of core resets at random points: 10,000 chains
with both upstreams running on, 10,000 with restarts mixed in and 10,000 of
restarts alone, every one ordered. The rules of release 1.9 failed 86 of
3,000 chains that ran on. A variant that kept the first record special
failed 7 of 20,000 mixed chains when restarting upstreams left a stale
record on offer, and the rules built here fail about 1.5% of chains with
stale records, which is why the interface asks for the record to be
withdrawn.

Bench
-----

The ready predictor follows each lane's place by the same rules, from the
records that it takes and the records it sees on offer. ``resets`` gains the
two inputs above, each after a restart of both upstreams that withdraws
their offers:

- lane 0 two ahead offers quadrant 3 and an empty quadrant 0 of the next
  pass, lane 1 idle, and a second core reset 200 cycles after the first one
  ends; lane 0 must take nothing until lane 1 has a place;
- lane 1 sends quadrant 1 of pass k as about 1,100 records, one every third
  cycle, lane 0 ends quadrants 0 and 1 and its upstream then offers
  quadrants 2, 3 and 0 as one empty record with ``last`` each; a second core
  reset comes 300 cycles after the first one ends, with both upstreams
  active.

Each checks that lane 0 took nothing between the resets, the begin pass,
every quadrant decided and the model's check that each decided quadrant
comes from one upstream quadrant. A further pacing, with lane 1 two
quadrants ahead in the next pass and both upstreams running on, reaches rule
2 past quadrant 0, and each realignment case of the predictor must be
reached. The restart pacing that held lane 1's record on offer through the
reset now offers it early in the reset and withdraws it, as a restarting
upstream must, and the test-mode reset offers a record on each lane, since
ready is high at the first edge only when both lanes see one.

A third pacing came from the mutant draws below: both upstreams restart
with the lead record and lane 0 offers its first pass 40 cycles after it, so
lane 1 takes and holds the pass start while lane 0's place is that same
start, reached from the lead record of the other parity. Rule 2 must keep
lane 1 waiting; the pacing fails unless lane 1 reaches that state, and the
lanes must begin on the restarted pass.

The new bench on the RTL of release 1.9 (98fe77f), with the ready
predictor's failures counted instead of failed (``+no_ready_check``), at
``resets`` seed 9::

   ERROR  134558.5 ns: lane 0 two ahead, a second reset while it holds the start of the next pass: lane 0 took 2 records while lane 1 had no place
   MODEL FAULT: lanes began on different passes 83 and 81
   MODEL FAULT: quadrant 0 mixes records of upstream pass 83 quadrant 0 and 73 of pass 81 quadrant 0
   ERROR  150254.5 ns: lane 0 two ahead, a second reset while it holds the start of the next pass: lanes began on passes 83 and 81 with 4 quadrants decided, want pass 81 and 12
   ERROR  150912.5 ns: lane 1 in a long quadrant, a second reset while lane 0 waits ahead: lane 0 took 2 records while it was ahead of lane 1
   MODEL FAULT: lanes began on different passes 89 and 87
   ERROR  171328.5 ns: lane 1 in a long quadrant, a second reset while lane 0 waits ahead: lanes began on passes 89 and 87 with 4 quadrants decided, want pass 87 and 12

Seed 11 fails the same way. On the new RTL all twelve runs pass, the new
pacings with ``lanes began on passes 81 and 81, 12 quadrants decided`` and
``87 and 87``; the workload takes 2,000 cycles a pass and ``unordered``
at seed 2 takes 5,797 cycles a pass, the figures of release 1.9. In ``sequencing``
lane 0 still takes nothing while two ahead and holds ready low for 409 and
429 cycles after lane 1 ends a quadrant, as in release 1.9. The planted
error ``realign_drop_rule`` still fails ``sequencing``.

The netlist simulation that sign-off uses for power, IR drop and the gate
runs read the first form of the predictor's functions, which returned a
place through an output argument and left early, differently from the RTL
simulator: a trial power run stopped with ``lane 0 ready 0 while
realigning, want 1 (no place; lane 1 no place)`` at 28.5 ns. The functions
were written again without output arguments or early returns, with the same
results in the RTL simulator.

Layout
------

The flow ran unchanged on the new RTL, and the working build and the release
build gave the same DEF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.9
     - release 1.10
   * - setup at SS, 1.0 / 1.1 GHz
     - +138.4 / +47.4 ps
     - +137.2 / +46.2 ps
   * - hold at FF
     - +9.6 ps
     - +9.0 ps
   * - workload power, 1.0 / 1.1 GHz
     - 48.69 / 51.63 mW
     - 48.63 / 51.56 mW
   * - IR drop, 1.0 / 1.1 GHz
     - 1.37 / 1.49%
     - 1.53 / 1.65%
   * - synthesized cells, registers
     - 51,871, 11,102
     - 51,896, 11,104
   * - placed cells, SLVT share
     - 56,751, 2.8%
     - 56,290, 2.5%
   * - cell area
     - 8,880 um2
     - 8,889 um2
   * - farthest signal port buffer
     - 2.9 um
     - 3.2 um
   * - latest clock arrival SS / FF
     - 217.3 / 152.5 ps
     - 207.7 / 142.5 ps
   * - hold buffers, of them at RAM inputs
     - 1,398, 222
     - 1,362, 362

The netlist has two registers more than release 1.9's, and the chains
hold 11,104 flops. The clock plan's latest arrival, missed at FF by 3.8 ps in
release 1.9, is met at both corners, so ``tb/pending`` is empty.

The RAM-input hold buffers, counted by ``flow/hold_report.tcl`` on the
routed block (and on a layout of release 1.9's commit built for this
comparison, which gave its 222), miss the own target of release 1.3's 265
by 97. By RAM, the decision RAMs' write data took 107 and 49 (36 and 80 in
release 1.9) and the cost RAMs' write data and addresses the rest, spread
over seven of the eight where release 1.9 had them on four. The buffers
moved between RAMs with the placement, and the block's hold buffers in all
fell by 36, as those on register inputs outside the candidate lanes fell
by 204. No cause in the RTL change was found, and no layout change was
tried in this run. Hold is met at every RAM input in the sign-off run. The target is open, in the
specification's Own targets and the README; ``make signoff`` does not count
these buffers, so the item is not a row of ``tb/pending``.

.. image:: images/r21_routed.png
   :alt: routed layout of release 1.10

Mutants
-------

The RTL change moves the draws' numbering, so the draws at seeds 2 to 5 ran
again on this RTL (``signoff run --only mutants --seed N``, in the working
build). The first draw at seed 3, on the bench before the third pacing
above, left number 99 alive: rule 2 of lane 1 with the clause "past quadrant
0 or nothing taken" stuck at 1, so that lane 1 dropped its held start
whenever lane 0 stood in quadrant 0 of the start's parity. That pacing was
written for it; a copy of the RTL with the change fails ``resets`` at seed 9
on the ready predictor and on the model (``lane 1 took a record while it
holds a pass start``), and the draw at seed 3 on the new bench kills it.
The draws on the bench of the release:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - seed
     - all
     - control
     - survivors
   * - 2
     - 29 of 30
     - 17 of 20
     - 17, 96, 99, 109
   * - 3
     - 27 of 30
     - 20 of 20
     - 1, 9, 30
   * - 4
     - 29 of 30
     - 19 of 20
     - 28, 106
   * - 5
     - 30 of 30
     - 18 of 20
     - 94, 99

Seed 2's 17 and 109, seed 3's 1, 9 and 30, seed 4's 28 and 106 and seed
5's 94 and 99 are the nine survivors of release 1.9 under their new numbers
(109 was 106 and seed 4's 106 was 105), with the reasons that runs 18 and 20
give; seed 3's 30 still has no test. Two are new, both in lane 0's new
realignment state, and no port sees either:

- **2 / 96, the stand register loads in every cycle.** The stand is read
  only while the lane holds no start, has no record in hand and sees none
  on offer, and only once a record has been dropped since the reset. A
  record leaves the lane only by being dropped or by the begin, so in every
  such cycle the lane's record register holds the last record dropped, and
  both versions hold the quadrant after it.
- **2 / 99, lane 0's "has taken a record" flag inverted for the record in
  hand**, so that it reads a record in hand as none and an empty lane as
  one. It differs from the RTL only while lane 0 has dropped nothing since
  the reset, and lane 1's rule 2 reads it only while lane 1 holds a start.
  Lane 1 takes a start only while lane 0 has a place and neither lane is
  ahead, so lane 0's place is then the same start. If lane 0 sees that
  start on offer, it takes it at the same edge as lane 1, and the record in
  hand then has the start's parity, where both versions let lane 1's start
  go. A place from a record seen in the pass before would put lane 1 one
  quadrant ahead, and lane 1 would not have taken its start.

The draw reports both as survivors, so its own proof did not show either
equivalent. The default draw catches 30 of 30 and 20 of 20 (3 and 2 others
proved equivalent). Coverage is 100% of lines (1,004 of 1,004) and 99.2% of
branches (386 of 389).

Release
-------

Release 1.10 is commit eda3789. One ``make signoff
SIGNOFF_FLAGS=--record`` ran from a clean clone of 13fa266 with an empty
build folder and HOME, in 2 h 15 min beside the mutant draw at seed 2 and,
from its first grade's record on, the release bars at 1.0 GHz. A first
start on 0f9dece was stopped after 13 minutes to take the third pacing
above. The command wrote the record of both grades into
``runs/signoff.csv``, committed with this record::

   SIGNOFF PASS pse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pse-1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  faults       6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed

The project's own checks in the same command:

- ``check-floorplan-final``, ``port-buffers`` (271 within 60 um, the
  farthest 31.8 um at ``cfg_clk``), ``port-buffers-faults`` and
  ``netlist-faults-final`` pass.
- ``views`` and ``views-faults`` pass: LEF, SDC, and the models at SS and FF
  at both grades, within 0.78 ps of the router's timing and at most 0.80 ps
  above the sign-off run (``scan_in[7]`` setup at SS), with 102 input checks
  hidden at SS and 31 at FF.
- ``netlist-checks-final`` failed its reset check on the routed netlist::

     FAIL ERROR    18.0 ns: cand0_ready is 00000000 in cycle 18, want 00000001

  The check offered no record and wanted ready high from the first cycle
  out of reset, which the new realignment does not give: a lane's ready is
  high only once both lanes see a record on offer. The make stopped there,
  so the write-back, workload, RAM clock and clock-target checks did not
  run in that command.

Commit eda3789 changes only the check's stimulus: both lanes hold the lead
record on offer from power-up, so the expected levels stay. On the same
build, ``make netlist-checks-final netlist-faults-final`` at eda3789 then
passed: scan shift (eight chains, 11,104 flops), reset, write-back (7
cycles), workload (2,000 cycles a pass), RAM clocks and every clock target,
and each planted fault still failed its check, the stuck ``cand0_ready``
with the line above. No other file that ``make signoff`` reads differs
between 13fa266 and eda3789, so the sign-off runs and the views of 13fa266
stand for eda3789; a clean ``make signoff`` of eda3789 itself was not run.

The release bars then ran on the same build at both grades (``signoff run
signoff/pse.toml --release``, at 1.1 GHz with ``-D grade=-1100 -D
bench_period=0.909``), the 1.0 GHz grade from the point where its record
was written and the 1.1 GHz grade after the command ended, each in its own
output folder::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS pse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pse-1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``.ci/run`` passed on a clean clone of 0c7b549 with an empty HOME, in 31
minutes beside the 1.1 GHz bars.

Not run
-------

- The state outside the realignment's reach, a lane three ahead after a
  missing ``last``, is not tested by the bench. The probe above is the only
  run of it, and of chains of more than two core resets.
- A restarting upstream that leaves a stale record on offer breaks the
  interface's rule and is not driven by the bench.
- On the RTL before the mend the ready predictor was switched off
  (``+no_ready_check``) to show the new pacings fail on their own checks.
- Rule 3 is reached only in the power-up fragment of ``sequencing``.
- The 1,800-cycle bound of the CU stream is derived from the quadrant
  schedule, not measured by a bench check.
