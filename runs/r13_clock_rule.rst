Run 13: the clock wire rule kept by the router, and what sets the spread
========================================================================

Run 13 starts from release 1.2's candidate (run 12, commit 1a774f6). It
finds why the trunk had no wire rule on the routed block, puts the tree
builder's rule on every level above the leaves, reads where the balanced
set's spread comes from, and builds the result from a clean checkout. The
RTL, the bench, the pins and the outline are unchanged.

The trunk's rule
----------------

Run 12's trunk rule doubled the width and the spacing on M5 to M7. The
router's log of the candidate says that wires of wide rules on these layers
keep the least width and are written as a taper without the rule's spacing,
since the cuts under them would have to be as wide as the metal: 126 um of
the one net with that rule, the trunk, were written so. The tree builder's
own rule doubles the spacing at the default width and was kept wherever it
was given, but by default only to the upper half of its levels, so 210 of
the 219 nets above the leaves had no rule.

The rule of ``flow/clock_tree.tcl`` now doubles the spacing alone, the RAM
row net takes it too, and the builder gives its rule to every net above the
leaves. On the routed block 40 um of ruled wire are written as a taper, at
pins, where the router cannot keep the spacing.

Trials
------

Each trial started from the candidate's placed design (the placement is
unchanged by every change here), ran the clock tree, routing, the ECO and
the finishing steps with eight threads, and was judged by the clock target
check and the hold buffer reading on the routed block. Setup is the
router's worst slack at SS at 1.1 GHz after the ECO; power is the router's
figure at its default activity, only to compare the trials.

.. list-table::
   :header-rows: 1
   :widths: 32 16 14 14 12 12

   * - trial
     - spread SS / FF
     - latest arrival SS / FF
     - hold buffers, all / RAM
     - setup
     - clock power (router)
   * - A: the candidate again
     - 33.9 / 23.8 ps
     - 254.8 / 160.9 ps
     - 1,810 / 256
     - +42.4 ps
     - 4.57 mW
   * - B: spacing rule on the trunk and the RAM row net, the builder's
       rule on every level above the leaves (kept)
     - 33.7 / 23.1 ps
     - 255.5 / 161.5 ps
     - 1,765 / 220
     - +41.5 ps
     - 4.55 mW
   * - C: B, and the router's own repair of the clock tree after the
       builder, once judged by timing and once by skew alone
     - as B (the tree is B's)
     - as B
     - as B
     - as B
     - as B
   * - D: B with a 40 ps slew aim
     - 33.1 / 22.9 ps
     - 250.2 / 159.9 ps
     - 1,626 / 322
     - +42.1 ps
     - 5.09 mW
   * - E: B with a 30 ps slew aim
     - 36.2 / 24.3 ps
     - 269.1 / 167.7 ps
     - 1,702 / 284
     - +41.2 ps
     - 5.69 mW
   * - F: D, and each leaf buffer sized towards the balanced mean on
       placement estimates
     - 33.1 / 22.6 ps
     - 251.1 / 160.1 ps
     - 1,498 / 313
     - +42.1 ps
     - 5.12 mW
   * - G: B with ICGx8DC clock gates
     - 37.8 / 25.9 ps
     - 248.5 / 157.5 ps
     - 1,478 / 243
     - +42.0 ps
     - 4.77 mW

A gave the candidate's figures to the last digit, so a trial at eight
threads stands for the clean build. C's repair made one round and undid it
each time, since the round made the spread worse (33.6 against 29.2 ps by
its own estimate), so its tree is B's; the second of the two was stopped
after the clock tree stage. D's sharper leaves bring the earliest early arrival
closer to the earliest late one (14.8 against 16.2 ps) and save 139 hold
buffers, but the tree then takes 0.5 mW more clock power by the router's
figure, and the block about 4 mW more in all, against a workload power that
already equals release 1.1's. E needs one more level. F resized 34 of 339
leaves and moved nothing on the routed block. G's stronger gates take one
buffer level off the gated registers but unbalance them against the rest.

Where the spread comes from
---------------------------

On B's routed block at SS, with derates off:

- One pin's early arrival lies 15 to 17 ps before its late one. The gap
  grows at each stage by its edges' slowness: 3 to 4 ps at a leaf stage
  with 45 ps edges, 1 to 2 ps at a stage with edges under 25 ps, and
  1.7 ps already at the root's input from the port's own transition.
- Cluster by cluster the late arrivals spread over about 16 ps, and
  within each class of register over 8 to 13 ps: ungated, six cells from
  the pin, 239.1 to 251.4 ps (106 clusters); ungated, seven cells, 241.6 to
  249.4 ps (35); gated, six cells, 241.7 to 251.9 ps (68); gated, seven
  cells (a gate, a buffer below it and a leaf), 242.3 to 255.1 ps (146).
  The last class arrives latest on average (247.9 against 245.2 ps for the
  first) and holds the latest pin. The largest late population is that of
  the gated registers seven cells from the pin between x = 120 and 160 um:
  1,807 registers in 104 clusters, 248.8 ps on average.
- The placement estimate that the builder balances on predicts the routed
  arrival of every register to within 1.3 ps (standard deviation; the
  routed tree is 9.5 ps faster throughout). On the estimate the late
  arrivals already spread over 15.6 ps (13.5 ps between cluster means) and
  the measure reads 30.7 ps, so the spread is the builder's balance and not
  an error of its estimate.

Probes on the estimate of B's clock tree, each a change of sizes alone with
the tree otherwise as built: one size up or down for any cell on the way to
the latest and the earliest pin (no single step lowers the measure, since
each larger cell slows the branches beside it); the buffers below the 32
cache gates one to three sizes up (30.7 to 34.4 ps), one size down (36.9 ps);
the cache gates as ICGx5 (no change); the eight buffers that feed them one
or two sizes up (34.1 to 36.5 ps). Run on the routed trials with their
extracted wires: every leaf buffer sized towards the mean (33.1 to 32.7 ps)
and the late gated subtrees' gates made stronger (33.1 to 45.9 ps). Sizing
alone does not balance this tree. A closer balance needs another
topology, that is, other branches for the leaves and the clock gates to
hang on, which the attempts of run 12 that built every level did not
reach.

The release build
-----------------

Trial B, built from a clean checkout of commit fad496f with an empty
``build/`` and an empty ``HOME`` by ``make signoff SIGNOFF_FLAGS=--record``,
gave the trial's figures to the last digit.

.. image:: images/r13_routed.png
   :alt: routed block of release 1.2

The whole sign-off run at each grade, from the same make, with
``--record`` (so ``runs/signoff.csv`` holds both)::

   SIGNOFF PASS pse: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record
   SIGNOFF PASS pse-1100: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

   worst setup at SS, func, 1.1 GHz  +46.2 ps  u_reduce.g_lane[1]...
        g_candidate[5].g_present.left_a[0] to ...total_b[28]
   worst setup at SS, func, 1.0 GHz  +137.2 ps  the same path
   worst hold at FF, func and shift  +10.0 ps  reg_wdata[4] to
        u_reg_front.held_write_data[4]
   power (workload, TT)              63.77 mW at 1.0 GHz, 68.23 mW at 1.1 GHz
   static IR drop, worst rail        1.49% at 1.0 GHz, 1.62% at 1.1 GHz (VSS,
                                     at the RAM branch buffer clock_ram_9)

The project's own checks on the routed block::

   Floorplan check: all passed          (chains traced in the routed DEF)
   PASS SCAN PASS                       (shift through the eight chains)
   PASS RESET PASS
   PASS 7, at most 8, in 'WRITEBACK ... largest distance (\d+) cycles ...'
   PASS 2000, at most 2000, in 'FIGURE cycles_per_pass (\d+)'
   PASS SLVT 1518 of 56994 cells (2.7%), at most 25%
   FAIL SS clk balanced set: spread 33.7 ps, at most 30 ps (late 238.0 to
        255.5 ps, mean 246.1 ps, earliest early 221.8 ps)
   FAIL SS clk balanced set: latest arrival 255.5 ps, below release 1.1's 231.3 ps
   PASS SS clk ram group: -46.8 to -31.4 ps from the balanced mean, planned
        -38.0 ps within 10 ps
   PASS SS clk: 0 of 219 nets above the leaves without a non-default rule
   PASS FF clk balanced set: spread 23.1 ps, at most 30 ps (late 145.8 to
        161.5 ps, mean 154.0 ps, earliest early 138.4 ps)
   FAIL FF clk balanced set: latest arrival 161.5 ps, below release 1.1's 148.7 ps
   PASS FF clk ram group: -28.3 to -13.6 ps from the balanced mean, planned
        -21.0 ps within 10 ps
   PASS FF clk: 0 of 219 nets above the leaves without a non-default rule
   PASS SS and FF cfg_clk spread 5.6 and 3.2 ps

``make signoff`` took 106 minutes, the release bars running beside its
last 11, and exited with an error after running every part, because the spread at SS and the arrival stay open. The views
and their checks::

   LEF PASS
   SDC PASS     (nine handed files: func, func-1100 and shift at SS, TT, FF)
   MODEL PASS   SS and FF at 1.0 GHz
   MODEL PASS   SS and FF at 1.1 GHz, the same two models

and every damaged view was reported by its check (a model without an arc,
the slow model given to the fast corner, two abstract pins swapped, a pin
off its edge, a handed arrival shifted by 5 ps). The handed constraints
give ``clk`` at 257.9 ps late and 220.1 ps early at SS (161.3 and 139.6 ps
at FF), against release 1.1's 230.9 and 192.4 ps (144.3 and 123.1 ps). The
models follow the router's timing within 2.2 ps; against the sign-off run
they are up to 5.7 ps more pessimistic (register port setup at SS) and up
to 4.5 ps more optimistic (CU stream hold at SS), where release 1.1's were
7 and 1.9 ps.

The release bars, at each grade, on the results of this run and with the
``runs/signoff.csv`` that it recorded, side by side with five threads
each (``signoff run signoff/pse.toml --release``, the faster grade with
``-D grade=-1100 -D bench_period=0.909``)::

   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pse: 29 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults
   SIGNOFF PASS pse-1100: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults

The two runs took 56 minutes. With them this layout is release 1.2. It
keeps release 1.1's RTL, pins, outline, budgets and workload power, meets
more setup and hold with fewer hold buffers, and routes the clock above the
leaves as the plan asks. Its clock arrives about 27 ps later, which the
handed constraints and models carry, and two of this job's clock targets
stay open in ``tb/pending``: the spread at SS and the arrival against
release 1.1's. ``runs/signoff.csv`` now holds this run's figures; release
1.1's stay in its record as committed with 4d30717.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1 (run 11)
     - candidate of run 12
     - this run
   * - setup WNS at SS, 1.0 / 1.1 GHz
     - +128.9 / +37.9 ps
     - +138.2 / +47.2 ps
     - +137.2 / +46.2 ps
   * - hold WNS at FF, func and shift
     - +7.8 ps
     - +10.0 ps
     - +10.0 ps
   * - balanced set spread, SS / FF
     - 36.6 / 24.9 ps
     - 33.9 / 23.8 ps
     - 33.7 / 23.1 ps
   * - clock arrival of the balanced set, SS / FF
     - 208.1 to 228.7 / 130.1 to 146.7 ps
     - 236.4 to 254.8 / 144.5 to 160.9 ps
     - 238.0 to 255.5 / 145.8 to 161.5 ps
   * - clock nets above the leaves without a rule
     - 177 of 196
     - 210 of 219
     - 0 of 219
   * - hold buffers: all, RAM inputs, candidate lanes, other register
       inputs, crossings, scan
     - 2,079, 708, 508, 587, 30, 246
     - 1,810, 256, 658, 624, 30, 242
     - 1,765, 220, 647, 627, 30, 241
   * - placed cells, cell area
     - 57,048, 8,948 um2
     - 57,045, 8,939 um2
     - 56,994, 8,911 um2
   * - SLVT share
     - 2.4%
     - 2.0%
     - 2.7%
   * - workload power at 1.0 / 1.1 GHz (estimate)
     - 63.76 / 68.23 mW
     - 63.82 / 68.29 mW
     - 63.77 / 68.23 mW
   * - clock network power at 1.0 / 1.1 GHz
     - 3.9 mW at 1.0 GHz
     - 4.0 / 4.4 mW
     - 4.0 / 4.4 mW
   * - static IR drop, worst rail, 1.0 / 1.1 GHz (estimate)
     - 1.52% / 1.64%
     - 1.55% / 1.68%
     - 1.49% / 1.62%

The SLVT share rose because the repair after the clock tree kept 1,425
SLVT cells against 992 in run 12 (1,326 against 1,012 before the ECO, which
then added 192 against 157). With the builder's rule on every level the placement
estimate puts the registers' mean clock arrival 10.7 ps later at that stage
(261.3 against 250.6 ps), though on the routed blocks the two differ by
1.3 ps; how that moves the repair's choice of cells was not traced.

Not run here: flat timing of a top with the block, and sign-off's own
figures for the trials (they were judged by the router's timing and the
project's checks).
