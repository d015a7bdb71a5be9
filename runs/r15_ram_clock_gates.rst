Run 15: a clock gate at each RAM, and release 1.4
=================================================

Run 15 starts from release 1.3 (run 14, commit c253157), which met every
clock target at both grades and drew 63.65 mW on the workload at 1.0 GHz.
It reads that power by part, puts a clock gate in front of each RAM's clock
pin in the RTL, rebuilds the RAM branch of the clock tree around the gates,
and builds release 1.4 from a clean checkout. The pins, outline, budgets,
grades and floorplan are release 1.3's. Since the RTL changed, synthesis
and placement ran again, so every register sits where the new placement put
it.

Reading and plan
----------------

``scripts/power_reading.py`` on release 1.3's power check at 1.0 GHz (the
specification's Power section gives the whole table)::

   part                    cells   internal  switching    leakage   total mW
   RAM macros                 10     26.977      0.135      1.289     28.401
   registers, ungated       6406      8.525      0.411      0.017      8.953
   other logic             43338      1.616      2.879      0.051      4.546
   clock tree buffers        433      1.018      2.705      0.014      3.738
   ...
   power.macro_mw (flat)                                              17.000
   check total                                                        63.653

     fakeram7_256x34: clk costs 1.345 pJ per rise and 1.345 pJ per fall with no condition

A cost bank's enable is high in 51% of the workload's cycles and a decision
bank's in 21%, so the RAM clock pins were expected to fall from 26.90 to
12.09 mW at 1.0 GHz. The enables had +471 ps (cost banks) and +252 ps
(decision banks) at SS at 1.1 GHz on release 1.3, far more than a gate
ahead of the RAM takes, so each gate takes its RAM's own enable. The plan
expected 48.9 mW at 1.0 GHz and 51.8 mW at 1.1 GHz.

On the RTL, before any layout: the locked bench passed (16 of 16), the
lane-rate bench at three seeds and its failing order as before, coverage
99.8% of lines and 98.95% of branches, mutants 30 of 30 and 20 of 20
(three and two others proved equivalent, none of them in a wrapper). The RAM
clock check (``tests/netlist/ram_clock_tb.sv``) on the workload::

   RAMCLOCK g_bank_set[0].g_cost[0]: 13332 cycles, 6804 accesses, 6804 pulses, 6804 pulsed accesses, 0 dropped, 0 extra (plan 0), 1 unknown
   RAMCLOCK g_bank_set[0].u_decision_ram: 13332 cycles, 2839 accesses, 2839 pulses, 2839 pulsed accesses, 0 dropped, 0 extra (plan 0), 1 unknown
   RAMCLOCK PASS

and with one gate held open from cycle 2000, and with one access dropped::

   RAMCLOCK FAIL g_bank_set[0].g_cost[0]: 5527 extra pulses, plan 0;
   RAMCLOCK FAIL g_bank_set[0].g_cost[0]: 1 dropped accesses;

The unknown cycle is the one before reset, counted and not judged.

Attempts
--------

Each attempt ran the clock tree, routing, the ECO and the finishing steps
with eight threads from the new placed design, and was judged by the clock
target check and the hold reading on the routed block, or stopped at the
clock tree stage where the placement estimate already showed it later than
attempt b. RAM offsets are each RAM pin's late arrival against the balanced
mean, planned -38 +/- 10 ps at SS and -21 +/- 10 ps at FF. Setup is the
router's worst slack at SS at 1.1 GHz after the ECO.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 16 14 10

   * - attempt
     - spread SS / FF
     - latest SS / FF
     - RAM offset SS / FF
     - hold buffers, all / RAM
     - setup
   * - a: each RAM's gate in place of release 1.3's RAM buffer, one row
       buffer
     - 28.5 / 19.7 ps
     - 212.3 / 144.1 ps
     - -43 to -19 / -31 to +1 ps (missed)
     - 2,520 / 1,481
     - +42.3 ps
   * - b: two row buffers, one for each half of the row
     - 28.4 / 20.2 ps
     - 211.7 / 144.1 ps
     - -41 to -35 / -24 to -18 ps
     - 1,367 / 337
     - +43.3 ps
   * - c: b aimed at -44 / -24.5 ps, the offset that would restore release
       1.3's RAM hold margin
     - 28.4 / 20.2 ps
     - 211.7 / 144.1 ps
     - -44 to -36 / -26 to -18 ps
     - 1,367 / 337
     - +43.3 ps
   * - d: c with BUFx24 row buffers
     - clock tree stage
     - 
     - -33 to -26 ps (estimate, b: -37 to -30)
     - 
     - 
   * - e: c with the gates limited to ICGx2 to ICGx5 (2.2 fF clock input)
     - clock tree stage
     - 
     - -28 to -23 ps (estimate)
     - 
     - 
   * - f: c with four row buffers
     - clock tree stage
     - 
     - -30 to -22 ps (estimate)
     - 
     - 
   * - g: c with the gates at the halves' centroids fed without row
       buffers
     - clock tree stage
     - 
     - -33 to +8 ps (estimate)
     - 
     - 
   * - i: b with the latest registers' leaf buffers a size up at the clock
       tree stage
     - clock tree stage
     - none kept
     - 
     - 
     - 
   * - j: b with the latest registers' leaf buffer a size up in the ECO
       (kept)
     - 27.6 / 20.2 ps
     - 210.8 / 144.1 ps
     - -41 to -35 / -24 to -18 ps
     - 1,367 / 337
     - +43.3 ps

What the attempts show:

- With one row buffer (a), its net spanned 180 um of the row, and its wire
  alone brought the farthest gate 30 ps after the nearest (gate clock pins
  at 121 to 152 ps at SS). The trim could not bring the late RAMs back, and
  at FF they came up to 22 ps late, which cost 1,481 RAM hold buffers. Two
  row buffers (b) put every RAM within 3.4 ps of the plan after the trim.
- The branch of b is at its fastest. Every gate is the largest ICG in SLVT
  (ICGx8DC, 28.5 ps at SS driving the RAM's 25 fF pin), and each row buffer
  takes 35 ps for its five 6 fF gate inputs. An earlier aim (c) gave the
  same layout. Larger row buffers (d) load the feed's long net more,
  smaller gates (e) drive the RAM pin more slowly, four row buffers (f)
  put more wire on the feed's net, and gates fed straight from the feed (g)
  load it with ten gate inputs; each came later than b.
- The RAM hold class is 337 against release 1.3's 265. The gate puts 6.0 to
  7.6 ps between each RAM pin's early and late arrival at FF (4.0 to 5.4
  behind release 1.3's buffers), and the RAMs lie 20.5 ps before the
  balanced mean at FF on average where release 1.3's lay 24.4 ps before it.
  It stays listed in ``tb/pending``.
- The latest register arrival was 211.7 ps at SS, against release 1.3's
  210.5. The new placement left the tree below the centre 5 ps slower
  (the centre's output at 80.4 ps against 84.5, the latest register at
  131.3 ps below it against 126.0). On placement estimates the latest
  group was another one (a reduction lane's operand registers at 220.9
  ps), and no size-up lowered it (i). On the routed block the latest
  registers hang on a BUFx4f in a gated merge cache entry that takes 31 ps;
  a size-up brings them to 210.8 ps (j). Every further size-up, of the next
  leaf or of a buffer above one, moved delay onto its siblings and made the
  latest later (212.3 to 216.1 ps in the ECO's log). The 0.3 ps stay listed
  in ``tb/pending``.
- Every attempt that reached routing left 0 router violations and kept
  hold, and the RAM gate enables' worst setup slack was +146.3 ps at SS at
  1.1 GHz (the path class of their own).

The release build
-----------------

Attempt j, built from a clean checkout of commit f510dcb with an empty
``build/`` and an empty ``HOME`` by ``make signoff SIGNOFF_FLAGS=--record``,
gave the attempt's figures to the last digit (the ECO's log)::

   Clock trim: round 2, 3 cells to LVT, 0 of them undone, 28.5 ps at SS (183.2 to 211.7 ps), latest 144.1 ps at FF
   ECO: 18 clock cells swapped from SLVT to LVT
   Clock trim: clkbuf_leaf_2__011575_ to BUFx6f_ASAP7_75t_SL, latest 210.8 ps at SS (was 211.7), 144.1 ps at FF
   ECO: 1 leaf buffers of the latest registers one size up
   ECO: RAM clock pins at most 3.4 ps from their planned offsets
   ECO: 137 cells added, 0 removed, 79 resized, 0 moved (reports/5_4_eco_changes.txt)

.. image:: images/r15_routed.png
   :alt: routed block of release 1.4

The whole sign-off run at each grade, from the same make, with
``--record`` (so ``runs/signoff.csv`` holds both)::

   SIGNOFF PASS pse: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record
   SIGNOFF PASS pse-1100: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

   worst setup at SS, func, 1.0 / 1.1 GHz   +137.7 / +46.7 ps
   worst hold at FF, func and shift         +9.7 ps
   power (workload, TT)                     48.69 mW at 1.0 GHz, 51.63 mW at 1.1 GHz
   static IR drop, worst rail               1.47% at 1.0 GHz, 1.59% at 1.1 GHz (VSS,
                                            at the row buffer clock_ram_row_1)

The project's own checks on the routed block::

   Floorplan check: all passed          (chains traced in the routed DEF)
   PASS SCAN PASS                       (shift through the eight chains)
   PASS RESET PASS
   PASS 7, at most 8, in 'WRITEBACK ... largest distance (\d+) cycles ...'
   PASS 2000, at most 2000, in 'FIGURE cycles_per_pass (\d+)'
   PASS RAMCLOCK PASS                   (every RAM pulses in exactly its accessed cycles)
   PASS SLVT 1840 of 56070 cells (3.3%), at most 25%
   PASS SS clk balanced set: spread 27.6 ps, at most 30 ps (11017 pins, late
        195.3 to 210.8 ps, mean 204.0 ps, earliest early 183.3 ps)
   PASS SS clk ram group: -40.9 to -34.9 ps from the balanced mean, planned
        -38.0 ps within 10 ps (10 pins, late 163.0 to 169.1 ps)
   PASS SS clk: 0 of 191 nets above the leaves without a non-default rule
   PASS FF clk balanced set: spread 20.2 ps, at most 30 ps (11017 pins, late
        130.7 to 144.1 ps, mean 137.7 ps, earliest early 123.9 ps)
   PASS FF clk ram group: -24.1 to -17.7 ps from the balanced mean, planned
        -21.0 ps within 10 ps (10 pins, late 113.7 to 120.0 ps)
   PASS SS and FF cfg_clk spread 5.4 and 3.4 ps

The RAM clock check on the routed netlist with one gate held open and with
one access dropped (run by hand, ``netlist-faults``' two lines)::

   RAMCLOCK FAIL g_bank_set[0].g_cost[0]: 5527 extra pulses, plan 0;
   RAMCLOCK FAIL g_bank_set[0].g_cost[0]: 1 dropped accesses;

The views were written and checked, except that the model check failed on
one port at both corners, so ``make signoff`` exited with 2 after 83
minutes::

   FAIL SS port slacks against the router on the routed block: 530 port checks,
        worst difference 5.789 ps at scan_in[3] hold, 1 over 3.0 ps
       scan_in[3] hold: 52.38 against 58.16 ps
   FAIL SS model above the sign-off timer on 1 port checks
       scan_in[3] hold: model 58.16, sign-off timer 52.29 ps
   FAIL FF port slacks against the router on the routed block: 530 port checks,
        worst difference 4.746 ps at scan_in[3] hold, 2 over 3.0 ps

On the new placement the input buffer of ``scan_in[3]`` stands at (45.7,
27.5) um, 93 um from its pin at (0, 74.7), next to the first flop of chain
3; in release 1.3 it stood 17 um from the pin. The port's wire takes 9.7
ps at SS and its edge leaves the pin at 59 ps. How the model's hold arc
loses part of that was not traced; every other port lies within 3 ps. It
stays listed in ``tb/pending``. ``make -k views views-faults`` was run
again after the failure so that the rest of the views were made, and the
damaged copies were checked with ``make views-faults VIEWS_CHECKS=``,
which leaves out the failing model checks as prerequisites::

   LEF PASS
   SDC PASS     (nine handed files: func, func-1100 and shift at SS, TT, FF)
   MODEL FAIL   SS and FF at 1.0 GHz and at 1.1 GHz, scan_in[3] hold alone

   model without an arc: reported (exit 1)
   slow model in place of the fast one: reported (exit 1)
   abstract with two pins swapped: reported (exit 1)
   abstract with a pin off its edge: reported (exit 1)
   handed constraints with a shifted arrival: reported (exit 1)

The handed constraints give ``clk`` at 213.4 ps late and 181.3 ps early at
SS (144.6 and 123.8 ps at FF), against release 1.3's 212.2 and 178.3 ps
(144.4 and 123.0 ps).

The release bars, at each grade, on the results of this run and with the
``runs/signoff.csv`` that it recorded (committed with 4669a18), side by side
with five threads each::

   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pse: 29 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults
   SIGNOFF PASS pse-1100: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults

The two runs took 48 minutes. With them this layout is release 1.4. It
keeps release 1.3's pins, outline, budgets and floorplan, meets the power
target at both grades with the RAM clocks gated, and leaves the RAM hold
class, the latest arrival against release 1.3's and one port of the model
check open in ``tb/pending``. ``runs/signoff.csv`` now holds this run's
figures; release 1.3's stay in its record as committed with e81ac8d.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (run 14)
     - release 1.4 (this run)
   * - setup WNS at SS, 1.0 / 1.1 GHz
     - +137.4 / +46.4 ps
     - +137.7 / +46.7 ps
   * - hold WNS at FF, func and shift
     - +9.0 ps
     - +9.7 ps
   * - balanced set spread, SS / FF
     - 28.5 / 21.5 ps
     - 27.6 / 20.2 ps
   * - clock arrival of the balanced set, SS / FF
     - 194.3 to 210.5 / 129.4 to 144.6 ps
     - 195.3 to 210.8 / 130.7 to 144.1 ps
   * - RAM clock pins against the balanced mean, SS / FF
     - -40.8 to -30.5 / -29.8 to -19.1 ps
     - -40.9 to -34.9 / -24.1 to -17.7 ps
   * - hold buffers: all, RAM inputs, candidate lanes, other register
       inputs, crossings, scan, gate enables
     - 1,330, 265, 655, 164, 30, 216, not counted
     - 1,367, 337, 601, 219, 30, 180, 0
   * - synthesized cells, placed cells, cell area
     - 51,968, 56,301, 8,853 um2
     - 51,717, 56,070, 8,860 um2
   * - SLVT share (of it the clock tree)
     - 3.0% (482 cells)
     - 3.3% (506 cells)
   * - workload power at 1.0 / 1.1 GHz (estimate)
     - 63.65 / 68.11 mW
     - 48.69 / 51.63 mW
   * - of it the RAM clock pins
     - 26.90 / 29.56 mW
     - 12.09 / 13.25 mW
   * - registers, other cells, clock network at 1.0 GHz
     - 9.71, 4.71, 3.83 mW
     - 9.77, 4.65, 3.72 mW
   * - static IR drop, worst rail, 1.0 / 1.1 GHz (estimate)
     - 1.55% / 1.67%
     - 1.47% / 1.59%

The power came within 0.2 mW of the plan at both grades (48.9 and 51.8 mW
planned). Setup at SS at 1.1 GHz, +46.7 ps, is 0.3 ps above release 1.3's.
Each hold buffer class against release 1.3's: the RAM inputs grew by 72
for the cause above; the candidate lanes fell by 54, the scan inputs by
36, and other register inputs grew by 55, all with the new synthesis and
placement, which moved every register; no buffer pads a gate enable, whose
clock comes ahead of the RAM's. The SLVT share grew with 24 more clock
cells (the ten RAM gates and the rows are SLVT) and 145 more in the logic,
which the new synthesis and the repairs on the new placement chose.

Not run here: flat timing of a top with the block, sign-off's own figures
for the attempts (they were judged by the router's timing and the project's
checks), gating of further register groups, and the model's hold arc at
``scan_in[3]``, whose cause was not traced.
