Run 11: release 1.1
===================

Run 11 is the release run of commit 088d709. In a clean checkout with an
empty ``build/`` and an empty ``HOME``,
``make signoff SIGNOFF_FLAGS=--record`` built the netlist and the layout,
ran the whole sign-off at 1.0 GHz (``pse``) and then at 1.1 GHz
(``pse-1100``), each with ``--record``, so ``runs/signoff.csv`` holds both,
then the project's own checks on the routed block and the views with their
damaged copies. ``signoff run signoff/pse.toml --release`` then judged
the same results against the release bars at each grade, the faster one
with ``-D grade=-1100 -D bench_period=0.909``, side by side with seven
threads each. The routed DEF is the one of run 10, byte for byte, so run
10's picture shows this layout.

.. image:: images/r10_routed.png
   :alt: routed block of release 1.1

Verdicts
--------

The whole sign-off run at each grade, from the same make::

   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS pse: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record
   SIGNOFF PASS pse-1100: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

The release bars, at each grade, on the results of this run and with the
recorded ``runs/signoff.csv`` of commit 4d30717::

   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pse: 29 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults
   SIGNOFF PASS pse-1100: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults

The two runs took 34 minutes side by side. The bars run more bench seeds
in gate simulation than a whole run, and the record check found every
figure within its bound of the recorded one. An earlier attempt with the
same commands was stopped after 34 minutes by its log's times, before
gatesim, drc and mutants had reported. An earlier version of this record
gave three and a half hours for it, which those times do not bear out.

The project's own checks on the routed block, which hold at both grades
since they count cycles or measure the layout::

   Floorplan check: all passed          (chains traced in the routed DEF)
   PASS SCAN PASS                       (shift through the eight chains)
   PASS RESET PASS
   PASS 7, at most 8, in 'WRITEBACK ... largest distance (\d+) cycles ...'
   PASS 2000, at most 2000, in 'FIGURE cycles_per_pass (\d+)'
   PASS SLVT 1376 of 57048 cells (2.4%), at most 25%
   FAIL slow clk skew 39.2 ps, at most 30 ps (insertion delay 192.1 to 231.3 ps)
   PASS fast clk skew 26.9 ps, at most 30 ps (insertion delay 121.8 to 148.7 ps)

So ``make signoff`` exits with an error after running every part, because
the clock spread at SS stays open in ``tb/pending``. The views and their
checks, now with the handed constraints and the model read-back of the
1.1 GHz grade::

   LEF PASS
   SDC PASS     (nine handed files: func, func-1100 and shift at SS, TT, FF)
   MODEL PASS   SS and FF at 1.0 GHz
   MODEL PASS   SS and FF at 1.1 GHz, the same two models

Every damaged view was reported by its check, as in run 9 (a model without
an arc, the slow model given to the fast corner, two abstract pins swapped,
a pin off its edge, a handed file with a shifted arrival).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 9)
     - release 1.1, 1.0 GHz
     - release 1.1, 1.1 GHz
   * - setup WNS at SS
     - +56.2 ps
     - +128.9 ps
     - +37.9 ps
   * - hold WNS at FF, func and shift
     - +7.6 ps
     - +7.8 ps
     - +7.8 ps
   * - workload power (estimate)
     - 63.7 mW
     - 63.8 mW
     - 68.2 mW
   * - leakage
     - 1.38 mW
     - 1.38 mW
     - 1.38 mW
   * - static IR drop, VDD / VSS (estimate)
     - 1.37% / 1.45%
     - 1.39% / 1.52%
     - 1.51% / 1.64%
   * - placed cells, hold buffers
     - 56,215, 2,034
     - 57,048, 2,079
     - same layout
   * - cell area, utilization
     - 8,866 um2, 49.3%
     - 8,948 um2, 49.6%
     - same layout
   * - SLVT share
     - 2.4%
     - 2.4%
     - same layout
   * - clock spread, target measure, SS / FF
     - 38.2 / 26.0 ps
     - 39.2 / 26.9 ps
     - same layout
   * - mutants caught, all / control
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
   * - line / branch coverage
     - 99.8% / 99.0%
     - 99.8% / 99.0%
     - 99.8% / 99.0%

By sign-off, the worst setup path at 1.1 GHz is the candidate port path,
``cand1_data[21]`` into lane 1's expected quadrant under the 450 ps budget.
The router's timing in run 10 put a reduction lane's child sum 0.5 ps below
it, with the ingest multiply 3 ps above. The worst hold, the same at both
grades since it does not depend on the period, is ``cand0_data[66]`` into
lane 0's skid register at FF, under the 0 ps minimum input delay. At 1.1 GHz the same
work takes 7% more power, and the IR drop rises with it.
