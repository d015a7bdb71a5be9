Run 19: pass tracking in the ingest, a new layout with the port buffers at their pins, release 1.8
====================================================================================================

Run 19 starts from release 1.7 (run 18, commit fcc9813). A reading of the
ingest against the interface's commit rule and realignment found two faults
that give wrong CU streams from legal input. Both are in the RTL, so the
block was laid out again, and release 1.8 is that new layout.

The two faults
--------------

A pass started a second time. ``pse_ingest`` started a pass when a lane's
first record of a new parity differed from the parity of the last pass
started. With lane 0 already in pass n + 1 (it ended quadrants 0 to 3 of pass
n, the last by the first record of pass n + 1), lane 1's first record of pass
n differed from it and pulsed the pass start again, and the configuration
loaded the parity-0 context once more from a pending set. Pass n was then
decided with that set (word 11 of its quadrant 0 read 0x10F00F62 where its
own set gives 0x10F00B0E) and the next pass found nothing pending. Each lane
now counts the started passes that it has not entered yet, at most two by the
two-ahead rule, and only a lane that enters a pass beyond every pass started
starts one. Assertions in ``pse_ingest`` hold the counts to two and to one
lane behind at a time.

After a core reset the lanes could begin two passes apart. The realignment
matched passes by parity alone, while a searching lane took every record, so
an upstream that ran on while the other was idle (the interface's own example)
or a record held on offer through the reset left pass k and pass k + 2 alike.
Rule 2 then read the other lane's records of pass k as inside pass k + 2, and
the lanes began on passes k + 3 and k + 1 (upstream running on) or k + 2 and
k (restart behind a held record), merging their records until the next reset.
Now each searching lane has a place, the {parity, quadrant} of the last record
that it dropped or of the start that it holds. The record taken at the first
edge after the reset gives no place, since the upstream may have held it
through the reset. A record two or three quadrants ahead of the other lane's
place waits with ready low, a placed lane waits until the other has a place,
and rule 2 also reads the record that the other lane waits with. The lanes
then stay within one quadrant of each other, and parity orders their pass
starts.

Lanes three or four quadrants apart at the reset, which the two-ahead rule
allows, can leave first places four quadrants apart. Two such upstream
states, lane 0 four ahead and lane 1 four ahead, give the block the same
records and need different outcomes, so no rule on {parity, quadrant} serves
both. The interface asks the upstream to restart with the lead record after a
core reset in that state, and the bench does not test it.

Bench
-----

The ready predictor follows the new rules cycle by cycle from the ports, and
the model tags every record with its upstream pass and quadrant and faults
a decided quadrant that mixes two. ``sequencing`` sends the first fault's
sequence three times (a set committed after pass n + 1 started, between the
two starts, or none) and reads ``COMMIT`` and ``STATUS`` around lane 1's entry
and after pass n + 2's load edge. ``resets`` runs seven upstream pacings
through a 16-cycle core reset:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - pacing
     - lanes begin on
   * - lane 0 a quadrant ahead runs on, lane 1 idle for 4,000 cycles
     - pass k + 2
   * - restart, lane 1 holds {x, 1} on offer, its lead record 1,500 cycles late
     - the redone pass k
   * - restart without a held record, lane 0 2,500 cycles late
     - the redone pass k
   * - lane 1 one ahead runs on, lane 0 idle for 3,000 cycles
     - pass k + 1
   * - lane 0 two ahead runs on, lane 1 idle for 2,000 cycles
     - pass k + 1
   * - lane 1 two ahead runs on, lane 0 idle for 2,000 cycles
     - pass k + 1
   * - both lanes in one quadrant run on
     - pass k + 1

The same bench on the RTL before the mend (323e78f) and after it (2ebbf0d):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - before
     - after
   * - ``sequencing`` seed 5
     - fail
     - pass
   * - ``resets`` seeds 9 and 11
     - fail
     - pass
   * - the other nine
     - pass
     - pass

Before the mend, ``sequencing`` read ``register 0x008 reads 00000000, want
00000001`` at the COMMIT read two edges after lane 1's entry, then 69 CU word
mismatches, and ``resets`` read ``lanes began on passes 23 and 22 with 0
quadrants decided, want pass 22 and 8``. Each planted error of the sign-off
configuration still fails the bench (``realign_drop_rule`` in
``sequencing``, where the power-up fragment reaches rule 3).

Layout
------

The first layout of the mended RTL (commit 2ebbf0d, with release 1.5's
port-buffer ECO after it) left 19 port buffers beyond the specification's
60 um, 17 of them on ``cu_data``, up to 85.7 um from their pins. The ECO moved
them and then stopped: the drivers of 13 ``cu_data`` outputs were at their
largest size and their setup stayed more than 1 ps below the layout's own, and
``scan_in[6]`` had no further repair (``tools/logs/layout_port_buffers.txt``).
The ECO judges against the layout that it changes, which suits a released
block and not a new one. Right after global placement each port buffer now
goes to the core's edge at its pin (``flow/place.tcl``) and detailed
placement gives it a site. Repair then sizes and buffers the wire behind it
like any other net. On the routed block every port buffer lies within 2.8 um
of its pin, the clock roots aside (``cfg_clk`` 27.1 um). The ECO's script and
configuration stay in the tree, outside the build, and run at fcc9813.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.7
     - release 1.8
   * - setup at SS, 1.0 / 1.1 GHz
     - +137.7 / +46.7 ps
     - +125.7 / +34.7 ps
   * - hold at FF
     - +9.7 ps
     - +9.6 ps
   * - workload power, 1.0 / 1.1 GHz
     - 48.69 / 51.63 mW
     - 48.82 / 51.77 mW
   * - IR drop, 1.0 / 1.1 GHz
     - 1.47 / 1.59%
     - 1.43 / 1.55%
   * - synthesized cells, registers
     - 51,717, 11,086
     - 51,716, 11,102
   * - placed cells, SLVT share
     - 56,071, 3.3%
     - 56,093, 5.9%
   * - farthest port buffer
     - 52.3 um
     - 2.8 um
   * - latest clock arrival SS / FF
     - 210.83 / 144.07 ps
     - 218.3 / 149.7 ps
   * - RAM-input hold buffers
     - 337
     - 170

The clock plan keeps the balanced set's latest arrival below release 1.1's,
231.3 ps at SS and 148.7 ps at FF. The new layout meets it at SS and misses
it at FF by 1.0 ps. The latest registers at FF are u_config's flag-cost
registers behind the first buffer below their clock gate (a BUFx12f with 25
loads). The route stage's leaf size-up found no size that brings them
earlier, and neither did a trial that also judged the leaf buffers of the
latest registers at FF, which was not kept. The miss fails ``make
netlist-checks-final``, so ``make signoff`` exits non-zero, and it is open.
The locked list of open items holds two rows written for release 1.5's
layout: the RAM-input hold buffers, now 170 against release 1.3's 265 and so
met, and the latest arrival against release 1.3's 210.5 ps, now 7.8 ps after
it at SS.

.. image:: images/r19_routed.png
   :alt: routed layout of release 1.8

Mutants and coverage
--------------------

The default draw catches 30 of 30 and 20 of 20 (3 and 2 others proved
equivalent). Coverage is 100% of lines (1,002 of 1,002) and 99.2% of
branches (384 of 387). The draws at seeds 2 to 5 on this RTL and bench
(``signoff run --only mutants --seed N``) leave the survivors that run 18
lists with their reasons, and no new one:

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
     - 17, 106 (run 18's 17 and 106)
   * - 3
     - 27 of 30
     - 20 of 20
     - 1, 9, 30 (run 18's 1, 9 and 29: ``allocate1`` stuck at 1 for one
       merge-cache entry, still without a test)
   * - 4
     - 29 of 30
     - 19 of 20
     - 28, 105 (run 18's 28 and 105)
   * - 5
     - 30 of 30
     - 18 of 20
     - 94, 99 (run 18's 94 and 99)

Seed 4's number 28, the set check of a realigned begin stuck at 1, survives
because no begin after a core reset waits for a busy cost set, as listed
below.

CU stream latency
-----------------

The interface now bounds the last CU of a quadrant at 1,800 cycles after both
lanes have ended it, with ``cu_ready`` high. A probe on the bench of commit
c8dba1e, not committed, measured at most 1,446 cycles over the runs with
``cu_ready`` high (``registers`` seed 8), where four reductions ran back to
back behind a lane four quadrants ahead.

Release
-------

Release 1.8 is commit c8dba1e, built by one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone with an empty build folder and
HOME. Synthesis and the layout to GDS took 2 minutes, and the whole
command 1 h 38 min. It wrote the record of both grades into
``runs/signoff.csv``, committed with this record.

::

   SIGNOFF PASS pse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pse-1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  faults       6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed

The project's own checks in the same command:

- ``check-floorplan-final``, ``port-buffers``, ``port-buffers-faults``
  (``FAIL 1 of 271 port buffers beyond 60 um``, ``cu_data[0]: output214
  168.4 um from its pin`` on the damaged copy) and ``netlist-faults-final``
  pass.
- ``netlist-checks-final`` passes its scan shift (eight chains, 11,102
  flops), reset, write-back (7 cycles), workload (2,000 cycles a pass) and
  RAM clock checks, and fails one clock target::

     FAIL FF clk balanced set: latest arrival 149.7 ps, below release 1.1's 148.7 ps

- ``views`` failed its model check at SS on three lane inputs::

     FAIL SS sign-off run names 262 of 265 clocked ports, not ['cand0_data[40]', 'cand0_data[41]', 'cand0_data[48]']

  The sign-off run keeps the worst path of each endpoint, and every
  endpoint that these inputs reach has a worse path from elsewhere, so the
  record has no figure of theirs. The constraint check already holds such
  an input to our timing of it. The model check now does the same (commit
  d483e75), still fails on a port that is neither named nor hidden (a new
  views fault removes ``cu_ready``'s paths from the record), and prints the
  count: 130 input checks hidden at SS and 31 at FF. ``make views
  views-faults`` then ran again on the release build with d483e75's and
  da6b12b's check and make include, and passed: LEF, SDC (9), MODEL at SS
  and FF at both grades, and all eight views faults reported. The models lie
  within 0.79 ps of the router's timing and at most 1.25 ps above the
  sign-off run (``cu_valid`` setup at SS).

So ``make signoff`` on c8dba1e exited non-zero, on the clock target above
and on the views' model check, which the views' second run settled.

The release bars then ran on the same build at both grades
(``signoff run signoff/pse.toml --release``), side by side with the views'
second run::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS pse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pse-1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``.ci/run`` passed on a clean clone of 4a1b12a with an empty HOME.

Not run
-------

- The no-set variant of the first fault's phase cannot fail on the RTL
  before the mend, whose second load copied the same set. It stays as a
  check of the mend.
- On the RTL before the mend the second fault is caught first by the ready
  predictor. The check that each decided quadrant comes from one upstream
  quadrant was not seen to fail alone.
- Rule 3 and the lane-0 tie are reached only in the power-up fragment of
  ``sequencing``, and rule 2 on a waiting record not in ``resets``. Begins
  that wait for a busy cost set after a core reset are not exercised, since
  both sets are open then.
- Lanes three or four quadrants apart at a core reset are not tested; the
  interface asks for a restart there.
- The 1,800-cycle bound of the CU stream is derived from the quadrant
  schedule and was measured by a probe, not by a bench check.
