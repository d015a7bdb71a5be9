Run 14: an SLVT clock tree, trimmed by threshold voltage on the routed block
============================================================================

Run 14 starts from release 1.2 (run 13, commit fad496f), whose clock spread
at SS (33.7 ps) and whose arrival (238 to 256 ps at SS, later than release
1.1's) stayed open. It reads where the insertion delay goes, builds the
clock tree of SLVT cells, delays the early branches by swapping their cells
to LVT on the routed block, and builds the result from a clean checkout.
The RTL, the bench, the pins, the outline and the placement are unchanged.

Where the insertion delay goes
------------------------------

On release 1.2's routed block at SS, derates off, the latest register
(``g_bank_set[1].u_bank_set.decision_read_register[35]``) is reached
through seven cells: the root, the centre, two of the builder's buffers, a
clock gate, the buffer below it and a leaf buffer. The cells take 216 of
its 256 ps and the wires 40 ps. The centre and the builder's first level
each take about 43 ps, since they drive the widest nets with 47 to 57 ps
edges.

In the kit's tables an SLVT buffer is about 16% faster than its LVT twin at
SS (BUFx12f at a 20 ps input edge and 46 fF: 33.5 against 40.0 ps), with the same footprint and pins and an input capacitance
within 4%, and it leaks about ten times as much (41 against 4 nW at TT).
So an SLVT tree should arrive about 35 ps earlier, and its cells' LVT twins
are delays that change no wire and, within 4%, no neighbour's load.

Trials
------

Each trial started from release 1.2's placed design, ran the clock tree,
routing, the ECO and the finishing steps with eight threads, and was judged
by the clock target check and the hold buffer reading on the routed block.
Spread is the balanced set's latest late against earliest early arrival,
derates off; the RAM offset that of each RAM pin from the balanced mean,
planned -38 +/- 10 ps at SS and -21 +/- 10 ps at FF; setup the router's
worst slack at SS at 1.1 GHz after the ECO.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 16 14 8

   * - trial
     - spread SS / FF
     - latest arrival SS / FF
     - RAM offset SS / FF
     - hold buffers, all / RAM
     - setup
   * - release 1.2 (run 13)
     - 33.7 / 23.1 ps
     - 255.5 / 161.5 ps
     - -47 to -31 / -28 to -14 ps
     - 1,765 / 220
     - +41.5 ps
   * - s: every clock cell SLVT (the builder's buffer list, root, centre,
       gates, RAM branch)
     - 34.0 / 21.8 ps
     - 209.7 / 143.5 ps
     - -36 to -20 / -22 to -5 ps (missed)
     - 1,408 / 354
     - +43.0 ps
   * - t: s, the RAM row fed from a buffer on the trunk, RAM buffers of
       either threshold voltage; at the clock tree stage, branches swapped
       to LVT on placement estimates until the late arrivals lie within
       12 ps
     - 30.2 / 19.9 ps
     - 207.6 / 141.7 ps
     - -35 to -26 (missed) / -25 to -14 ps
     - 1,394 / 371
     - +41.7 ps
   * - u: t within 9 ps, the RAMs aimed 4 ps earlier
     - 32.2 / 21.7 ps
     - 215.8 / 146.2 ps
     - -51 to -38 / -33 to -21 ps (missed)
     - 1,444 / 273
     - +41.2 ps
   * - v: t, the swaps judged by the slow corner's early arrivals against
       the built tree's latest late one, and undone past it
     - 32.6 / 26.4 ps
     - 211.7 / 149.7 ps (FF missed)
     - -48 to -34 / -31 to -19 ps (FF missed)
     - 1,332 / 303
     - +42.5 ps
   * - w: s with t's RAM branch and no swaps at the tree stage; the ECO
       stage swaps on the extracted wires
     - 28.5 / 21.5 ps
     - 210.5 / 144.6 ps
     - -48 to -36 / -32 to -21 ps (FF missed by 1 ps)
     - 1,322 / 265
     - +43.1 ps
   * - x: w, the RAMs aimed 4 ps later
     - 28.5 / 21.3 ps
     - 208.3 / 142.6 ps
     - -37 to -26 (missed) / -30 to -14 ps
     - 1,363 / 336
     - +42.5 ps
   * - y: x, and the ECO stage gives the RAM branch's cells their threshold
       voltage on the extracted wires
     - 28.5 / 21.3 ps
     - 208.3 / 142.6 ps
     - -37 to -26 (missed) / -30 to -14 ps
     - 1,365 / 336
     - +42.5 ps
   * - z: w with y's RAM step (kept)
     - 28.5 / 21.5 ps
     - 210.5 / 144.6 ps
     - -41 to -31 / -30 to -19 ps
     - 1,330 / 265
     - +43.1 ps

What the trials show:

- The SLVT tree (s) has one level fewer (six against seven) and arrives
  46 ps earlier at SS, below release 1.1's arrival at both corners, but
  its spread is release 1.2's: the late arrivals spread 22 ps and one
  pin's early arrival lies 12 ps before its late one. No branch net of the
  faster tree reaches the RAM row early enough, so the RAMs missed their
  plan.
- Fed from a buffer on the trunk beside the centre (t onwards), the row
  reaches the plan. The branches then split at the centre's input rather
  than its output, which leaves the centre's delay outside the common path
  and costs the RAM inputs about 5 ps of hold (specification, Clocking).
- Swaps judged on placement estimates (t, u, v) do not hold on the routed
  block: the estimate misses single branches by 3 to 8 ps, a heavily
  loaded leaf swapped to LVT came 15 ps later where 7 were expected (u),
  and the branch that is latest on the routed block was not latest on the
  estimate (v).
- On the routed block (w onwards) the swaps change no wire, so the
  extraction that judges them is the one that the block is signed off
  with: the trim's own reading (28.5 ps) and the target check's agree to
  0.1 ps.
- The RAM offsets on the routed block moved by up to 10 ps for a 4 ps
  change of aim (w, x), since the feed's size and each RAM buffer's size are
  chosen on estimates. Swapping their threshold voltage on the routed block
  can only delay a RAM that is already SLVT, so the branch aims at the plan
  and the ECO stage delays the early RAMs (z); aimed later (y), one RAM
  stayed late.

The release build
-----------------

Trial z, built from a clean checkout of commit c253157 with an empty
``build/`` and an empty ``HOME`` by ``make signoff SIGNOFF_FLAGS=--record``,
gave the trial's figures to the last digit (the ECO's log of the clean
build)::

   Clock trim: as routed, 33.8 ps at SS (176.6 to 210.4 ps), latest 144.6 ps at FF
   Clock trim: round 1, 57 cells to LVT, 0 of them undone, 29.0 ps at SS (181.4 to 210.4 ps), latest 144.6 ps at FF
   Clock trim: round 2, 4 cells to LVT, 0 of them undone, 28.5 ps at SS (182.0 to 210.4 ps), latest 144.6 ps at FF
   ECO: 61 clock cells swapped from SLVT to LVT
   ECO: RAM clock pins at most 8.8 ps from their planned offsets
   == after the timing repair
   worst slack max 43.10
   worst slack min 9.12
   ECO: 132 cells added, 0 removed, 101 resized, 15 moved (reports/5_4_eco_changes.txt)

.. image:: images/r14_routed.png
   :alt: routed block of release 1.3

The whole sign-off run at each grade, from the same make, with
``--record`` (so ``runs/signoff.csv`` holds both)::

   SIGNOFF PASS pse: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record
   SIGNOFF PASS pse-1100: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

   worst setup at SS, func, 1.0 / 1.1 GHz   +137.4 / +46.4 ps
   worst hold at FF, func and shift         +9.0 ps
   power (workload, TT)                     63.65 mW at 1.0 GHz, 68.11 mW at 1.1 GHz
   static IR drop, worst rail               1.55% at 1.0 GHz, 1.67% at 1.1 GHz (VSS,
                                            at the RAM branch buffer clock_ram_9)

The project's own checks on the routed block::

   Floorplan check: all passed          (chains traced in the routed DEF)
   PASS SCAN PASS                       (shift through the eight chains)
   PASS RESET PASS
   PASS 7, at most 8, in 'WRITEBACK ... largest distance (\d+) cycles ...'
   PASS 2000, at most 2000, in 'FIGURE cycles_per_pass (\d+)'
   PASS SLVT 1671 of 56301 cells (3.0%), at most 25%
   PASS SS clk balanced set: spread 28.5 ps, at most 30 ps (11017 pins, late
        194.3 to 210.5 ps, mean 202.0 ps, earliest early 182.0 ps)
   PASS SS clk balanced set: latest arrival 210.5 ps, below release 1.1's 231.3 ps
   PASS SS clk ram group: -40.8 to -30.5 ps from the balanced mean, planned
        -38.0 ps within 10 ps (10 pins, late 161.2 to 171.4 ps)
   PASS SS clk: 0 of 187 nets above the leaves without a non-default rule
   PASS FF clk balanced set: spread 21.5 ps, at most 30 ps (11017 pins, late
        129.4 to 144.6 ps, mean 137.3 ps, earliest early 123.1 ps)
   PASS FF clk balanced set: latest arrival 144.6 ps, below release 1.1's 148.7 ps
   PASS FF clk ram group: -29.8 to -19.1 ps from the balanced mean, planned
        -21.0 ps within 10 ps (10 pins, late 107.6 to 118.2 ps)
   PASS FF clk: 0 of 187 nets above the leaves without a non-default rule
   PASS SS and FF cfg_clk spread 4.4 and 2.8 ps

``make signoff`` took 96 minutes and, for the first time, exited with 0:
every part passed, so ``tb/pending`` is removed. The views and their
checks::

   LEF PASS
   SDC PASS     (nine handed files: func, func-1100 and shift at SS, TT, FF)
   MODEL PASS   SS and FF at 1.0 GHz
   MODEL PASS   SS and FF at 1.1 GHz, the same two models

and every damaged view was reported by its check. The handed constraints
give ``clk`` at 212.2 ps late and 178.3 ps early at SS (144.4 and 123.0 ps
at FF), against release 1.2's 257.9 and 220.1 ps (161.3 and 139.6 ps) and
release 1.1's 230.9 and 192.4 ps (144.3 and 123.1 ps). Against the sign-off
run the models are up to 6.0 ps more pessimistic (register port setup at
SS) and up to 2.7 ps more optimistic (CU stream hold at SS), where release
1.2's were 5.7 and 4.5 ps.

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

The two runs took 55 minutes. With them this layout is release 1.3. It
keeps release 1.1's RTL, pins, outline, budgets and placement, meets every
clock target of the timing plan at both corners, arrives earlier than
release 1.1, and takes less workload power with 749 fewer hold buffers.
``runs/signoff.csv`` now holds this run's figures; release 1.2's stay in
its record as committed with 16bf5fc, and release 1.1's as committed with
4d30717.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1 (run 11)
     - release 1.2 (run 13)
     - release 1.3 (this run)
   * - setup WNS at SS, 1.0 / 1.1 GHz
     - +128.9 / +37.9 ps
     - +137.2 / +46.2 ps
     - +137.4 / +46.4 ps
   * - hold WNS at FF, func and shift
     - +7.8 ps
     - +10.0 ps
     - +9.0 ps
   * - balanced set spread, SS / FF
     - 36.6 / 24.9 ps
     - 33.7 / 23.1 ps
     - 28.5 / 21.5 ps
   * - clock arrival of the balanced set, SS / FF
     - 208.1 to 228.7 / 130.1 to 146.7 ps
     - 238.0 to 255.5 / 145.8 to 161.5 ps
     - 194.3 to 210.5 / 129.4 to 144.6 ps
   * - RAM clock pins against the balanced mean, SS / FF
     - -1 to +12 / +1 to +11 ps
     - -46.8 to -31.4 / -28.3 to -13.6 ps
     - -40.8 to -30.5 / -29.8 to -19.1 ps
   * - hold buffers: all, RAM inputs, candidate lanes, other register
       inputs, crossings, scan
     - 2,079, 708, 508, 587, 30, 246
     - 1,765, 220, 647, 627, 30, 241
     - 1,330, 265, 655, 164, 30, 216
   * - placed cells, cell area
     - 57,048, 8,948 um2
     - 56,994, 8,911 um2
     - 56,301, 8,853 um2
   * - SLVT share (of it the clock tree)
     - 2.4% (0)
     - 2.7% (0)
     - 3.0% (482 cells)
   * - workload power at 1.0 / 1.1 GHz (estimate)
     - 63.76 / 68.23 mW
     - 63.77 / 68.23 mW
     - 63.65 / 68.11 mW
   * - clock network power at 1.0 / 1.1 GHz
     - 3.9 mW at 1.0 GHz
     - 4.0 / 4.4 mW
     - 3.8 / 4.2 mW
   * - static IR drop, worst rail, 1.0 / 1.1 GHz (estimate)
     - 1.52% / 1.64%
     - 1.49% / 1.62%
     - 1.55% / 1.67%

Each hold buffer class against release 1.1's:

- RAM inputs, 265 against 708: below half, above the plan's 250, because
  the row is fed from the trunk and the centre's delay lies outside the
  common path (specification, Clocking).
- Candidate lanes, 655 against 508. The registers that capture the
  candidate ports arrive at FF 134.5 to 143.6 ps, 140.0 ps on average,
  against 134.0 to 138.5 and 136.0 ps in release 1.1: 2.7 ps after the
  balanced mean, where they were 1.8 ps before it. Their hold padding is
  set by the locked 0 ps minimum input delay and comes in steps of one
  buffer. The trim only delays branches and cannot bring them earlier.
- Other register inputs, 164 against 587; scan inputs 216 against 246;
  crossings 30, unchanged.

The router's power figure at its default activity rose from 106.6 to 110.1
mW at SS between release 1.2 and trial s, the first SLVT tree, mostly in
the registers and the logic, with about the same cells and area; sign-off's
workload power fell by 0.12 mW at 1.0 GHz, its clock part by 0.18 mW. Why
the default-activity figure moves was not traced; the trials were not
judged by it.

Not run here: flat timing of a top with the block, sign-off's own figures
for the trials (they were judged by the router's timing and the project's
checks), and the spread on sign-off's own extraction.
