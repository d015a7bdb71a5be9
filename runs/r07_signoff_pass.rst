Run 7: sign-off passes
======================

Run 7 is the whole sign-off run on run 6's layout (RTL frozen at e3d3af7,
layout settings of commit 742933d) with the finished testbench of commit
51f7cd0, which adds the cases for the three mutants that survived run 5.
It was made with ``--record``, so ``runs/signoff.csv`` holds its figures::

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS pse: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup WNS, SS / FF
     - +39.0 / +266.6 ps
   * - hold WNS, FF / SS
     - +5.4 / +13.0 ps
   * - register clock skew (sign-off), slew at typical
     - 30.8 ps, 43.4 ps
   * - static IR drop, worst rail
     - 1.49% (10.4 mV, estimate with abstract RAMs)
   * - power on the workload
     - 63.4 mW (estimate)
   * - mutants caught, all / control
     - 96.7% / 95.0%
   * - line / branch coverage
     - 99.8% / 99.0%
   * - cells placed, cell area, utilization
     - 58,621, 9,039 um2, 49.9%

Two mutants still survive: an inverted bit of one node_child constant in the
traceback (it needs a root ternary split whose middle part picks TV), and
``acc_token`` of lane 0 stuck at 1 in the control draw. Both draws pass
their bars; the survivors are listed for a better test.

The project's own netlist checks on this routed netlist are those of run 6:
all pass but the clock spread of the timing plan (45.7 ps at SS, 30.7 ps at
FF, against about 30 ps), which stays open in ``signoff/pending``. So the
sign-off command passes, but the block is not yet signed off by the
project's own definition.
