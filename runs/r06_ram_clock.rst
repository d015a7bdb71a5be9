Run 6: RAM clock pins inside the register spread
================================================

Run 5's clock target check found the RAM clock pins about 90 ps after the
earliest register. Each RAM hung on a BUFx4f at its clock pin, fed from the
nearest leaf net. Leaf nets already arrive at the registers' time (204 to
217 ps at SS), and the buffer added about 58 ps more, because a 40 to 60 um
wire hung on a leaf net of 37 to 54 pins and the RAM clock pin is 25 fF.

The clock-tree hook now taps a net one level above the leaves (160 to
172 ps), at most one RAM a net, and sizes the buffer with the timer at the
placement estimate so that the RAM arrival lands nearest the registers'
mean. It checks that the registers under the tapped net stay no later than
the tree's latest arrival.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - clk spread over register and RAM pins, SS
     - 93.6 ps (189.2 to 282.9)
     - 45.7 ps (187.7 to 233.4)
   * - clk spread, FF
     - 53.7 ps
     - 30.7 ps
   * - RAM clock pin arrival, SS
     - 265 to 283 ps
     - 209 to 218 ps
   * - setup WNS, sign-off, SS
     - +28.9 ps
     - +39.0 ps
   * - hold WNS, sign-off, FF
     - +7.3 ps
     - +5.4 ps
   * - hold buffers
     - 5,959
     - 4,506
   * - static IR drop, worst rail
     - 1.41%
     - 1.49%

The whole sign-off run on this layout passed every check but one::

   FAIL  gatesim      22 of 24 items passed
         fail final/test=extremes,seed=4: fails from seed1, seed2, seed3,
         ones: BENCH FAIL, after: ERROR 16692.4 ns: 1 model faults
   SIGNOFF FAIL pse (not signed off): 27 passed; failed: gatesim

The gate simulation of the final netlist was built from a testbench that
was being edited at the time (new extremes passes for the surviving
mutants); its first version tripped the model's own check that a lane is
at most two quadrants ahead. The synthesized netlist's runs, built earlier,
passed. Run 7 repeats the whole sign-off with the finished testbench.

What is still open: the registers themselves spread about 43 ps at SS, so
the 30 ps of the timing plan is missed by the tree, not by the RAMs. The
clock-gated branches hold the latest pins.
