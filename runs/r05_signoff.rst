Run 5: sign-off with the fixes of run 4
=======================================

The RTL of commit e3d3af7 (reset bypass from kit cells, sets selected by
plain muxes) was synthesized again (51,288 cells) and taken to GDS with the
settings of run 3, and the whole sign-off run was made with ``--record``.
Everything passed but one crossing entry::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  crossings    6 of 7 items passed
         fail other/rst_n: cfg_rst_n: matches no crossing that an earlier
         entry has not taken
   SIGNOFF FAIL pse (not signed off): 27 passed; failed: crossings

The failing entry named the reset pins in shift mode, which sign-off does
not search, so it matched nothing. It was removed. The reset, synchronizer
and held-data entries all matched their crossings, and the raw core reset no
longer reaches the core registers.

.. image:: images/r06_routed.png
   :alt: routed block of run 6, which differs from run 5 only in the RAM clock feeds

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - setup WNS, slow corner
     - +43.1 ps
     - +28.9 ps
   * - hold WNS, fast corner
     - +4.8 ps
     - +7.3 ps
   * - static IR drop, worst rail
     - not run
     - 1.41% (9.9 mV)
   * - power on the workload
     - not run
     - 63.5 mW (45.4 mW macros, estimate)
   * - mutants caught, all / control
     - not run
     - 86.7% / 90.0%
   * - line / branch coverage
     - 99.8% / 98.7%
     - 99.8% / 99.0%
   * - cells placed, cell area
     - 61,536, 9,281 um2
     - 60,025, 9,157 um2

The project's netlist checks on the routed netlist passed for the scan shift
through all eight chains, the reset from an unknown state, the write-back
bound (largest distance 7 cycles over 7,560 parents) and the workload (2,000
cycles a pass). The clock target failed::

   FAIL slow clk skew 93.6 ps, at most 30 ps (insertion delay 189.2 to 282.9 ps)
   FAIL fast clk skew 53.7 ps, at most 30 ps (insertion delay 113.5 to 167.1 ps)

The late pins were the RAM clock pins, each on its own buffer behind a leaf
net, about 90 ps after the earliest register. Sign-off's own skew figure
(25.3 ps) counts only the registers. Run 6 feeds the RAMs from one level
higher in the tree.

Three mutants survived: the test-mode reset bypass (no run drives
test_mode), bit 32 of one compare in the third reduction lane, and the
valid bit of a merge cache entry. They get better tests.
