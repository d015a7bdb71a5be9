Run 4: first routed block under the whole sign-off
==================================================

The netlist synthesized at commit b6c86bc (51,727 cells) was taken through
the clock tree, routing and the GDS merge with the settings of run 3, and the
whole sign-off run was made on it in both modes at the slow, typical and
fast corners.

.. image:: images/r04_placed.png
   :alt: placed block of run 4

Timing, layout and the decks passed. The verdict was a failure on six
checks::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  structure    fail unread_input: 14 unread inputs not listed under
                      [[allow]] what = "unread_input": reg_wdata[18], ...
   ERROR power        power.workload is plusargs, or one of the bench's runs
   FAIL  crossings    4926 crossings with no [[crossing]] entry: cfg_rst_n
                      (asynchronous) to u_cfg_reset.u_sync.stage1 (cfg_clk),
                      rst_n (asynchronous) to u_traceback.state[1] (clk), ...
   ERROR mutants      with no mutant on, run test=workload,seed=1 of pse_tb
                      does not pass on the RTL as Yosys reads it
   ERROR record       runs/signoff.csv has no row for pse
   SIGNOFF FAIL pse (not signed off): 23 passed; failed: mutants,
                structure, crossings, power, ir, record

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup WNS, slow / typical / fast
     - +43.1 / +195.9 / +260.4 ps
   * - hold WNS, fast / typical / slow
     - +4.8 / +7.4 / +10.9 ps
   * - clock skew (sign-off), slew at typical
     - 23.4 ps, 43.8 ps
   * - port skew
     - 10.7 ps
   * - router violations, DRC violations
     - 0, 0
   * - die, core
     - 211.52 x 132.30 um, 209.36 x 130.14 um
   * - cells placed, cell area, utilization
     - 61,536, 9,281 um2, 50.6%
   * - line and branch coverage
     - 99.8%, 98.7%

Causes and fixes, all in the next run:

- The crossing search saw the raw core reset at 2,550 registers. Synthesis
  had merged the test-mode reset bypass into an OA222 of the form
  (~tm | ~rst) & (tm | s) & (~rst | s), in which the reset pin is redundant
  only by absorption once test_mode is 0. The bypass is now built from two
  kit cells that synthesis keeps, and the crossings are listed with their
  schemes.
- The mutant check reads the RTL through another front end, which took a
  part-select scaled by a one-bit index (``tags[3*set +: 3]``) as one bit
  wide, so the lanes never entered quadrant 1. The gate-level simulation of
  the synthesized netlist passed, so synthesis had read it as written. The
  sets are now selected by plain muxes, and the writer indexes its read
  words as an array.
- The power and IR checks need the workload's run name
  (``test=workload,seed=1``), and the upper 14 bits of the register write
  data are listed as unread.

Not judged in this run: power and static IR drop (the check could not
run), and the mutants.
