Runs
====

Each run that decided something has a record beside this table. Slacks are
sign-off's where the run reached it, else the flow's own at the slow corner
(setup) and fast corner (hold). Area is the cell area without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
   * - `1 <r01_lane_count.rst>`_
     - 0e4ca0f
     - synthesis, P = 2, 3, 4
     - estimate only
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,568 at P = 3
   * - `2 <r02_first_placement.rst>`_
     - aedefa8
     - global placement
     - +15.95 ps (flow, ideal clocks)
     - 0
     - -8.5 ps (before the tree)
     - n/a
     - n/a
     - 48% utilization
   * - `3 <r03_clock_tree.rst>`_
     - b7b0994
     - GDS, two runs
     - +47.4 / +50.0 ps
     - 0
     - +7.5 / +6.2 ps
     - 0
     - 0
     - 9,396 / 9,409
   * - `4 <r04_first_signoff.rst>`_
     - b7b0994
     - GDS, whole sign-off
     - +43.1 ps
     - 0
     - +4.8 ps
     - 0
     - 0
     - 9,281
   * - `5 <r05_signoff.rst>`_
     - e3d3af7
     - GDS, whole sign-off
     - +28.9 ps
     - 0
     - +7.3 ps
     - 0
     - 0
     - 9,157
   * - `6 <r06_ram_clock.rst>`_
     - e224c66
     - GDS, whole sign-off
     - +39.0 ps
     - 0
     - +5.4 ps
     - 0
     - 0
     - 9,039
   * - `7 <r07_signoff_pass.rst>`_
     - 51f7cd0
     - GDS, whole sign-off: PASS
     - +39.0 ps
     - 0
     - +5.4 ps
     - 0
     - 0
     - 9,039
   * - `8 <r08_clock_and_scan.rst>`_
     - 4869ff4, c836638
     - five trial layouts of the clock tree, GDS each
     - +31.9 ps (trial a)
     - 0
     - +5.3 ps (trial a)
     - 0
     - 0
     - n/a
   * - `9 <r09_release.rst>`_
     - e9a49ac
     - GDS, whole sign-off and release bars: release 1.0
     - +56.2 ps
     - 0
     - +7.6 ps
     - 0
     - 0
     - 8,866
   * - `10 <r10_speed_grade.rst>`_
     - e9a49ac, 7a0728f, 088d709
     - release layout timed at 909 ps; layout built for 909 ps, GDS and
       sign-off at both grades
     - -34.8 ps at 1.1 GHz (release layout); +37.9 ps at 1.1 GHz, +128.9 ps
       at 1.0 GHz
     - -1,481 ps; 0
     - +7.8 ps
     - 0
     - 0
     - 8,948
   * - `11 <r11_release.rst>`_
     - 088d709
     - GDS, whole sign-off and release bars at both grades: release 1.1
     - +37.9 ps at 1.1 GHz, +128.9 ps at 1.0 GHz
     - 0
     - +7.8 ps
     - 0
     - 0
     - 8,948
   * - `12 <r12_clock_plan.rst>`_
     - 98162bc, 1a774f6
     - eight attempts at the clock plan; GDS and whole sign-off at both
       grades of release 1.2's candidate, not released
     - +47.2 ps at 1.1 GHz, +138.2 ps at 1.0 GHz
     - 0
     - +10.0 ps
     - 0
     - 0
     - 8,939
   * - `13 <r13_clock_rule.rst>`_
     - fad496f
     - seven trials on the clock wire rule and the spread; GDS, whole
       sign-off and release bars at both grades: release 1.2
     - +46.2 ps at 1.1 GHz, +137.2 ps at 1.0 GHz
     - 0
     - +10.0 ps
     - 0
     - 0
     - 8,911
   * - `14 <r14_slvt_clock.rst>`_
     - c253157
     - eight trials of an SLVT clock tree trimmed by threshold voltage;
       GDS, whole sign-off and release bars at both grades: release 1.3
     - +46.4 ps at 1.1 GHz, +137.4 ps at 1.0 GHz
     - 0
     - +9.0 ps
     - 0
     - 0
     - 8,853
   * - `15 <r15_ram_clock_gates.rst>`_
     - f510dcb
     - a clock gate at each RAM and nine attempts at its branch and the
       latest arrival; GDS, whole sign-off and release bars at both
       grades: release 1.4
     - +46.7 ps at 1.1 GHz, +137.7 ps at 1.0 GHz
     - 0
     - +9.7 ps
     - 0
     - 0
     - 8,860
   * - `16 <r16_port_eco.rst>`_
     - f176b98, 38fe097
     - reading of release 1.4's ports; an ECO on its routed block that moves
       three port buffers to their pins; views timed as sign-off times;
       whole sign-off, views and release bars at both grades: release 1.5
     - +46.7 ps at 1.1 GHz, +137.7 ps at 1.0 GHz
     - 0
     - +9.7 ps
     - 0
     - 0
     - 8,860
   * - `17 <r17_exact_bench.rst>`_
     - c93ecf6, 8934a6e, 26763dd
     - reading of release 1.5's RTL, bench and interface; interface corrected
       and bench made exact, six planted RTL errors; release 1.5's layout
       signed off with the new bench at both grades: release 1.6
     - +46.7 ps at 1.1 GHz, +137.7 ps at 1.0 GHz
     - 0
     - +9.7 ps
     - 0
     - 0
     - 8,860
   * - `18 <r18_mutants_release.rst>`_
     - fcc9813
     - every surviving mutant of four draws read and given a test or a
       reason; the last loose checks exact; one clean ``make signoff`` and
       the release bars at both grades on release 1.5's layout: release 1.7
     - +46.7 ps at 1.1 GHz, +137.7 ps at 1.0 GHz
     - 0
     - +9.7 ps
     - 0
     - 0
     - 8,860
   * - `19 <r19_pass_tracking.rst>`_
     - 2ebbf0d, c8dba1e
     - the ingest starts each pass once and realigns on one upstream pass; a
       new layout with the port buffers placed at their pins; one clean
       ``make signoff`` with the record written, and the release bars at
       both grades: release 1.8
     - +34.7 ps at 1.1 GHz, +125.7 ps at 1.0 GHz
     - 0
     - +9.6 ps
     - 0
     - 0
     - 8,842
   * - `20 <r20_lane_step.rst>`_
     - 84dcda5, f75799f
     - no lane takes a record of a quadrant whose cost set is not free, and
       realigning lanes keep step by place; a new layout; one clean ``make
       signoff`` with the record written, and the release bars at both
       grades: release 1.9
     - +47.4 ps at 1.1 GHz, +138.4 ps at 1.0 GHz
     - 0
     - +9.6 ps
     - 0
     - 0
     - 8,880
   * - `21 <r21_record_on_offer.rst>`_
     - 13fa266, eda3789
     - realigning lanes read their places from the records on offer, so the
       lanes begin on one upstream pass after any number of core resets; a
       new layout; one clean ``make signoff`` with the record written, the
       own netlist checks again after a fix of the reset check's stimulus,
       and the release bars at both grades: release 1.10
     - +46.2 ps at 1.1 GHz, +137.2 ps at 1.0 GHz
     - 0
     - +9.0 ps
     - 0
     - 0
     - 8,889
