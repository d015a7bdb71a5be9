Run 9: release 1.0
==================

Run 9 is the release run of commit e9a49ac. In a clean checkout with an
empty ``build/``, ``make signoff SIGNOFF_FLAGS=--record`` built the netlist
and the layout, ran the whole sign-off with ``--record`` (so
``runs/signoff.csv`` holds its figures), the project's own checks on the
routed block and the views with their damaged copies. Then
``signoff run signoff/pse.toml --release`` judged the same results against
the release bars. The layout is trial e of run 8 (clock gates at drive 4,
tree skew bound 30 ps, scan chains stitched under the tree, ECO after
routing), and it is the same DEF, byte for byte, as a trial build of the
same commit.

.. image:: images/r09_routed.png
   :alt: routed block of release 1.0

Verdicts
--------

The whole sign-off run::

   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS pse: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record

The release bars::

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pse: 29 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults

The project's own checks on the routed block all pass but one::

   Floorplan check: all passed          (chains traced in the routed DEF)
   PASS SCAN PASS                       (shift through the eight chains)
   PASS RESET PASS
   PASS 7, at most 8, in 'WRITEBACK ... largest distance (\d+) cycles ...'
   PASS 2000, at most 2000, in 'FIGURE cycles_per_pass (\d+)'
   PASS SLVT 1344 of 56215 cells (2.4%), at most 25%
   FAIL slow clk skew 38.2 ps, at most 30 ps (insertion delay 200.7 to 238.9 ps)
   PASS fast clk skew 26.0 ps, at most 30 ps (insertion delay 122.2 to 148.2 ps)

The clock spread at SS stays in ``signoff/pending`` after the five attempts
of run 8. The views and their checks:

   LEF PASS     pins on their edges in order, 19 VDD and 20 VSS straps on M9
   SDC PASS     (six handed files) 566 port checks, worst difference 0.002 ps
   MODEL PASS   SS: 530 port checks, worst difference 2.065 ps at cu_ready hold
   MODEL PASS   FF: clock-to-output within 0.32 ps of the block at FF

A first release run of the commit before the restitching fix failed
sign-off's equivalence and crossings checks: four read-data registers had
another next state than in the synthesized netlist, and two new paths
crossed from ``clk`` into ``cfg_clk``. The restitching had followed the
path from ``scan_out`` back to the old last flop through an inverter that
also fed logic, and moved that inverter's input. The chain ends are now the
scan ports' own buffers, and the run above is of the corrected commit.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 9
   * - setup WNS, SS
     - +39.0 ps
     - +56.2 ps
   * - hold WNS, FF, mode func
     - +5.4 ps
     - +7.6 ps
   * - hold WNS, FF, mode shift
     - +5.4 ps
     - +7.6 ps
   * - clock spread, target measure, SS / FF
     - 45.7 / 30.7 ps
     - 38.2 / 26.0 ps
   * - register clock skew (sign-off)
     - 30.8 ps
     - 23.7 ps
   * - hold buffers (all / on scan inputs)
     - 4,506 / 3,296
     - 2,034 / 226
   * - placed cells
     - 58,621
     - 56,215
   * - cell area, utilization
     - 9,039 um2, 49.9%
     - 8,866 um2, 49.3%
   * - leakage power
     - 1.38 mW
     - 1.38 mW
   * - power on the workload (estimate)
     - 63.4 mW
     - 63.7 mW
   * - static IR drop, worst rail (estimate)
     - 1.49%
     - 1.45%
   * - mutants caught, all / control
     - 96.7% / 95.0%
     - 100% / 100%
   * - line / branch coverage
     - 99.8% / 99.0%
     - 99.8% / 99.0%

Clock power rose from 3.5 to 3.9 mW with the stronger clock gates. Leakage
is sign-off's figure at its default typical corner.

Worst paths
-----------

Setup at SS, mode func, from sign-off's report:

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
     - kind
   * - +56.2 ps
     - ``u_reduce.g_lane[2].u_lane.g_candidate[3].g_present.left_a[0]``
     - ``...g_candidate[3].g_present.total_b[34]``
     - reduction lane, sum of a split's child costs
   * - +57.7 ps
     - ``cand1_data[21]``
     - ``u_ingest.pass_parity``
     - candidate input port (450 ps budget) into the pass start
   * - +58.4 ps
     - ``u_reduce.g_lane[0].u_lane.g_candidate[3].g_present.left_a[0]``
     - ``...g_candidate[3].g_present.total_b[23]``
     - reduction lane, sum of a split's child costs
   * - +58.5 ps
     - ``u_ingest.u_lane1.c_rate[10]``
     - ``u_ingest.u_lane1.d_product_high[25]``
     - ingest lane, lambda times rate
   * - +60.4 ps
     - ``u_ingest.u_lane0.c_rate[2]``
     - ``u_ingest.u_lane0.d_product_low[24]``
     - ingest lane, lambda times rate

Hold at FF, the same in both modes:

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
     - kind
   * - +7.6 ps
     - ``scan_in[7]``
     - ``u_reg_front.acknowledge_pulse``
     - scan input port on ``cfg_clk``, minimum delay 0
   * - +9.7 ps
     - ``u_reduce.g_lane[2].u_lane.g_operand[0].g_used.g_cost.value[4]``
     - ``u_reduce.g_lane[2].u_lane.g_candidate[0].g_present.left_a[4]``
     - reduction lane, register to register
   * - +9.9 ps
     - ``u_reg_front.reg_rdata[3]``
     - ``u_reg_front.reg_rdata[7]``
     - register port, register to register on ``cfg_clk``
   * - +10.1 ps
     - ``reg_wdata[12]``
     - ``u_reg_front.held_write_data[12]``
     - register port input, minimum delay 0
   * - +10.1 ps
     - ``u_config.g_context[0].g_flag[0].flag_cost[0]``
     - ``u_reduce.flag_cost[3]``
     - configuration to reduction, register to register

The clock is now limited by the 34-bit sums of the reduction lanes, the
candidate port into the pass start and the ingest multiplier, all within
4 ps of each other, with 56 ps to spare at SS.

Mutants and tests
-----------------

Both survivors of run 7 are killed. In the mutant check of this run, the
inverted ``node_child`` constant of the traceback (mutant 30) fails the
extremes run, whose new pass has a ternary root with a ternary middle part
in all four combinations of TH and TV, and lane 0's ``acc_token`` stuck at 1
(mutant 95) fails the same_node run, whose new pass puts one node on one
lane and every other node once on the other and sees 36 cycles of
back-pressure against none. The lane-ahead case of the sequencing run drives
lane 0 exactly to the limit (two records kept, ready low from the next
cycle until the shared cost set is free) and one record past it, and the
model's check fired on a scratch copy of the RTL that keeps a third record.

Damaged inputs
--------------

``make check-floorplan-faults`` exchanged ``cand0_valid`` and ``cand0_last``
in a copy of the placed DEF and took the first scan input of chain 3 off its
net. The check printed::

   FAIL 185 pins on the south edge in order cand0_last
   FAIL chain 3: 0 flops from scan_in[3] to
   FAIL 9512 of 11086 scan flops on the chains
   Floorplan check: 3 failed

``make views-faults`` damaged a model, the abstract and a handed SDC:

   model without an arc: reported (exit 1)
     FAIL SS port slacks against the router on the routed block: 1 port checks
          timed on one side only
   slow model in place of the fast one: reported (exit 1)
     FAIL FF port slacks against the router on the routed block: 530 port
          checks, worst difference 283.687 ps at cu_valid setup, 517 over 3.0 ps
   abstract with two pins swapped: reported (exit 1)
     FAIL south edge: pins follow the pin order, position 69 holds
          cand0_data[3] where cand0_data[4] belongs
   abstract with a pin off its edge: reported (exit 1)
     FAIL south edge: 184 of 185 pins touch the edge, off it:
          ['cu_ready at (209.184, 1.0)']
   handed constraints with a shifted arrival: reported (exit 1)
     FAIL port slacks against the original constraints: 566 port checks,
          worst difference 5.000 ps at cand0_data[11] setup, 198 over 1.0 ps

Not run here: the clock spread attempts on this exact layout beyond those of
run 8, and a top level with the block in it.
