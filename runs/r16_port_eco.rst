Run 16: port buffers at their pins by an ECO, and release 1.5
=============================================================

Run 16 starts from release 1.4 (run 15, commit f510dcb), which signed off
at both grades and met its power target, but whose ``make signoff`` exited
with 2 on one port of the views' model check (``scan_in[3]``). It reads
every port of that layout, finds why the models differ from the block and
from the sign-off run, derives a bound on how far a port's buffer may lie
from its pin, and moves the buffers beyond it by an ECO on release 1.4's
routed database. Release 1.4's RTL, constraints and flow scripts are
unchanged, so ``make`` still builds release 1.4's routed database first;
the ECO then runs as a flow variant of its own. The specification's
section Port buffers and the timing models gives the reasoning; this record
gives the runs.

Reading of release 1.4
----------------------

On run 15's layout, with the view scripts of this run (commit 66e11bb),
which time the block as the sign-off run does (below).
``runs/r16_ports_release14_ss.tsv`` and ``_ff.tsv`` (written by
``scripts/port_reading.py`` from the port-buffer check's table and the
model check's per-port table) hold every port and check: its cell, the
distance from pin to cell, the delay from the port to that cell, and the
slack in the sign-off run, the project's timing, the router's timing with
the handed constraints and the model. The farthest, at SS (ps, um)::

   port         check  cell       distance  port to cell  sign-off    ours  router   model
   scan_out[5]  hold   output285     133.2          19.2     194.9   194.9   195.0   195.1
   scan_out[5]  setup  output285     133.2          21.5     333.0   333.0   333.0   333.4
   scan_in[3]   hold   input206       92.8          27.0      48.5    48.5    48.6    54.0
   scan_in[3]   setup  input206       92.8          36.2     402.2   402.2   402.2   400.9
   scan_out[0]  hold   output280      78.1          11.0     116.2   116.2   116.3   116.3
   scan_out[0]  setup  output280      78.1          12.5     420.9   420.9   420.9   421.1
   cu_data[5]   hold   output241      52.3           6.0     123.4   123.4   123.4   123.5
   cu_ready     hold   input168       39.8          10.0      57.8    57.8    57.8    59.1

The port-to-cell delay of an input includes the neighbour's BUFx2 driver,
since the timer puts the wire's delay into the driver's. The model reads
outputs right at any distance and inputs with more hold slack and less
setup slack the farther their buffer lies (the specification gives the
spread by distance). The two FF port checks that run 15's record counted
over 3 ps are both at ``scan_in[3]``: hold 27.20 ps in the model against
22.45 ps in the router's timing, and setup 469.73 against 473.26 ps, with
the flow's parasitics of run 15.

**The cause at scan_in[3]**, tested on one line of release 1.4's SS model,
the pin's capacitance (11.5691 fF, 93 um of wire and the buffer's pin),
read back by the model check against run 15's timing::

   capacitance of scan_in[3]   model hold   model setup   (router 52.38 / 399.33)
   11.57 fF (as written)            58.16        397.94
    6.00 fF                         42.12        418.19
    0.53 fF (the buffer alone)      23.65        440.57

The top's driver is timed into the whole lumped load, which the block's own
timing sees through the wire's resistance: the model's arrival is later,
so it reads more hold and less setup, at about 3.1 ps of hold a
femtofarad. The router's figure matches an effective load about 1.9 fF
below the lumped one.

**The CU stream's 3.3 ps** (hold at SS, ``cu_ready`` to
``u_cu_fifo.read_pointer[2]``), timed in each setting::

   session                                              parasitics      reference register    slack
   views' own timing of run 15 (OpenSTA, netlist)       flow's SPEF     key_q[25], early 181.28   61.11
   OpenROAD from the layout                             flow's SPEF     skid_record[70], 179.95   59.78
   OpenROAD from the layout, sign-off's parasitics      sign-off's      visited_bits[0][56]       57.75
   the sign-off run                                     sign-off's      visited_bits[0][56]       57.75

Drive, load and derates are the same in all four. 2.0 ps comes from the
parasitics (sign-off extracts the layout itself, with its own cut
resistances) and 1.3 ps from the reference register that
``at_mean_arrival`` picks: it leaves the RAMs out only where a layout
database is loaded, so a session that reads the netlist picks another
register, whose early arrival times every port's hold. With the view
scripts of this run (their own timing from the DEF in OpenROAD, the
sign-off run's SPEF in every session) the project's timing equals the
sign-off run's at every recorded port within 0.002 ps, in func, func-1100
and shift at SS, TT and FF, and the CU stream's hold reads 57.75 ps in
both.

Bound and ECO
-------------

The bound is 60 um from a pin to its buffer (the specification derives
it). On release 1.4 the port-buffer check fails, as it must::

   FAIL 3 of 271 port buffers beyond 60 um of their pins
       scan_in[3]: input206 92.8 um from its pin
       scan_out[0]: output280 78.1 um from its pin
       scan_out[5]: output285 133.2 um from its pin

``flow/port_eco.tcl`` ran on release 1.4's database with eight threads.
The repairs of the moved paths were found in four trials on the same
database, each judged by the router's extracted timing (setup at SS and
hold at FF with the flow's 1.1 GHz constraints, through every pin of the
nets that the ECO touched):

#. Moves alone: ``scan_in[3]``'s hold fell from 25.5 to 1.4 ps, since its
   93 um wire, which had delayed the path, now lies behind the buffer and
   is driven by it; ``scan_out[0]``'s setup fell from 348.2 to 317.9 ps,
   since the SDFHx1 register that drives it now takes the long wire.
   ``scan_out[5]`` gained 62.8 ps of setup, its buffer having stood 133 um
   from its pin but next to its driver.
#. The moved input buffer one size smaller (BUFx4 to BUFx3): hold -2.3 ps,
   worse, so that repair was dropped.
#. For ``scan_out[0]`` a buffer beside the register, BUFx4 then larger up
   to BUFx12: setup 330 to 331 ps at every size, since the cost was the
   added stage and not the wire.
#. The kept repairs: a BUFx2 at ``input206``'s old site, between it and
   the rest of the path (hold 27.0 ps, setup 340.0 against 339.3 ps), and
   the register that drives ``scan_out[0]`` one size up at a time, SDFHx1
   to SDFHx4 (setup 373.1 ps). The new size has its own pin shapes, its
   clock pin's too, so all of its nets, its clock leaf net among them, are
   routed again.

The release build (below) repeated the kept trial's log line for line::

   ECO: 3 port buffers beyond 60 um, on 6 nets
   ECO: scan_in[3] input206 moved from 92.8 to 1.3 um of its pin
   ECO: scan_out[0] output280 moved from 78.1 to 1.3 um of its pin
   ECO: scan_out[5] output285 moved from 133.2 to 1.4 um of its pin
   ECO: round 1, 0 routing violations
   ECO: round 2, 0 routing violations
   ECO: round 3, 0 routing violations
   ECO: round 4, 0 routing violations
   ECO: repaired scan_in[3]: BUFx2 eco_scan_in_3_buffer at the old site of input206, for hold
   ECO: repaired scan_out[0]: u_ingest.u_lane0.skid_record\[71\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L for setup
   ECO: repaired scan_out[0]: u_ingest.u_lane0.skid_record\[71\]$_DFFE_PP_ SDFHx2_ASAP7_75t_L to SDFHx3_ASAP7_75t_L for setup
   ECO: repaired scan_out[0]: u_ingest.u_lane0.skid_record\[71\]$_DFFE_PP_ SDFHx3_ASAP7_75t_L to SDFHx4_ASAP7_75t_L for setup
   ECO: 0 moved paths broken

The moved paths in its last round (router's extraction, flow constraints
at 1.1 GHz, ``scan_en`` free), with release 1.4's figures beside them. The
ECO compares only the six nets of the moved buffers with release 1.4; the
nets that its repairs added to the judgement (the register's other nets)
were read on release 1.4's database by a separate probe in the same way::

   through                                   setup at SS (release 1.4)   hold at FF (release 1.4)
   input206/A, /Y, hold6099/A                    340.0 (339.3)              27.0 (25.5)
   eco_scan_in_3_buffer/A, /Y                    340.0 (new)                27.0 (new)
   skid_record[71]/QN, output280/A, /Y           373.1 (348.2)              34.8 (38.5, 43.4)
   _062647_/A (the register's other load)        716.0 (712.1)              40.6 (38.5)
   load_slew4233/Y, output285/A, /Y              330.0 (267.2)              46.8 to 51.4 (51.3 to 87.7)
   _085627_/A2                                   703.6 (690.0)              46.8 (51.3)
   skid_record[71]/D (its data net)              138.5 (138.9)              24.4 (20.2)
   skid_record[71]/SI and its net                713.0 (711.9)              23.4 (20.8)
   the register's clock leaf (49 sinks)          at least 663.0             at least 12.6 (12.4)

Every cell that the ECO changed, and every net that it routed again, as
its change list (``reports/asap7/pse/eco/6_0_eco_changes.txt``) and the
sign-off command's frozen check give them (1 added, 0 removed, 1 resized,
4 moved, 11 nets rerouted):

- ``input206`` (BUFx4, ``scan_in[3]``'s buffer), moved to its pin: it
  stood 92.8 um away, beyond the bound.
- ``output280`` (BUFx2, drives ``scan_out[0]``), moved to its pin: 78.1 um.
- ``output285`` (BUFx3, drives ``scan_out[5]``), moved to its pin:
  133.2 um.
- ``u_ingest.u_lane0.skid_record[71]$_DFFE_PP_``, the register that
  drives ``scan_out[0]``, SDFHx1 to SDFHx4 for the setup of that path; the
  legalizer shifted it 0.324 um to fit the wider cell.
- ``eco_scan_in_3_buffer`` (BUFx2), added at ``input206``'s old site for
  the hold of ``scan_in[3]``.
- Rerouted: the three port nets, ``net198``, ``eco_scan_in_3_net``,
  ``_004038_`` and ``net4217`` (the moved buffers' other nets), the
  register's data, scan-input and scan-enable nets (``_050051_``,
  ``_002445_``, ``net2469``), and its clock leaf
  ``clknet_leaf_47_clock_centre_out`` (clock, 49 sinks). The router moved
  no other net, and no detailed route stopped.

``make eco-faults`` runs the ECO with routing blockages on M2 to M5 over
the pin of ``scan_in[3]``; it stops as it must::

   FAULT: routing blockages on M2 to M5 over the pin of scan_in[3]
   ECO: round 1, 19 routing violations
   ECO: 19 routing violations remain        (the stage stops here)

.. image:: images/r16_routed.png
   :alt: routed block of release 1.5, the ECO's layout

The release build
-----------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
f176b98, with an empty ``build/`` and ``HOME``: synthesis and every stage
of release 1.4 again (the same port distances and the same ECO log as run
15's layout gave in the trials), the start copied aside, the ECO, its
finishing steps, and the whole sign-off run of ``signoff/pse-eco.toml`` at
each grade, recorded in ``runs/signoff.csv`` (committed with 38fe097)::

   SIGNOFF PASS pse-eco: 29 passed; not applicable: antenna, rebuilt,
                levels, faults, record
   SIGNOFF PASS pse-eco-1100: 29 passed; not applicable: antenna, rebuilt,
                levels, faults, record

   PASS  frozen   8 of 8 items passed (ports, pins, pin_order, outline,
                  logic, clock_tree, placement, listed)
                  note: placement: frozen.except allows 4 changes
                  cells_added 1, cells_removed 0, cells_resized 1,
                  cells_moved 4, nets_rerouted 11
   PASS  equiv    11096 of 11096 registers' next states, 68 of 68 outputs,
                  510 of 510 macro inputs proved equal to synthesis
   PASS  routing  0 of 58397 signal nets open, 0 violations, 0 shorts

   worst setup at SS, func, 1.0 / 1.1 GHz   +137.7 / +46.7 ps (137.747 / 46.747)
   worst hold at FF, func and shift         +9.7 ps (9.665)
   power (workload, TT)                     48.69 mW at 1.0 GHz, 51.63 mW at 1.1 GHz
   static IR drop, worst rail               1.47% at 1.0 GHz, 1.59% at 1.1 GHz

The moved ports in the sign-off runs (ps; release 1.4's run 15 beside)::

   run, mode, corner        scan_in[3]            scan_out[0]           scan_out[5]
                            hold     setup        hold     setup        hold     setup
   1.0 GHz, func, FF        24.9     469.4        49.8     503.1        65.8     483.3
     release 1.4            20.9     474.8        56.7     492.6       104.9     438.7
   1.0 GHz, shift, FF       24.9    5869.4        49.8    5903.1        65.8    5883.3
     release 1.4            20.9    5874.8        56.7    5892.6       104.9    5838.7
   1.1 GHz, func, SS        58.4     342.3       101.3     388.3       133.4     346.3
     release 1.4            48.5     347.6       116.2     366.3       194.9     278.4

Every moved port keeps at least 24.9 ps of hold at FF. ``scan_in[3]``'s
setup at SS at 1.1 GHz is 5.3 ps below release 1.4's in the sign-off run,
where the router's extraction gave +0.7 ps: with the flow's parasitics the
router read the 93 um wire about 8 ps slower than sign-off does (402.16
against 402.24 ps with sign-off's parasitics on the same layout), so it
saw the move gain what the added stage cost. The port keeps 342.3 ps.

The project's own checks on the ECO's layout, from the same make::

   Floorplan check: all passed          (pins, macros, chains traced in the routed DEF)
   PASS 271 port buffers within 60 um of their pins, the farthest 52.3 um (cu_data[5])
   PASS SCAN PASS                       (shift through the eight chains)
   PASS RESET PASS
   PASS 7, at most 8, in 'WRITEBACK ... largest distance (\d+) cycles ...'
   PASS 2000, at most 2000, in 'FIGURE cycles_per_pass (\d+)'   (CU stream equal to the model)
   PASS RAMCLOCK PASS                   (every RAM pulses in exactly its accessed cycles)
   PASS SLVT 1840 of 56071 cells (3.3%), at most 25%
   PASS SS clk balanced set: spread 27.6 ps, at most 30 ps (11017 pins, late
        195.3 to 210.8 ps, mean 204.0 ps, earliest early 183.3 ps)
   PASS SS clk balanced set: latest arrival 210.83 ps, at most the release's 210.8 ps
        with 0.5 ps for rerouted wires
   PASS SS clk balanced set: spread 27.57 ps, at most the release's 27.6 ps with
        0.5 ps for rerouted wires
   PASS SS clk ram group: -40.9 to -34.9 ps from the balanced mean, planned -38.0 ps
        within 10 ps (10 pins, late 163.0 to 169.1 ps)
   PASS SS clk: 0 of 191 nets above the leaves without a non-default rule
   PASS FF clk balanced set: latest arrival 144.07 ps, at most the release's 144.1 ps
        with 0.5 ps for rerouted wires
   PASS FF clk balanced set: spread 20.18 ps, at most the release's 20.2 ps with
        0.5 ps for rerouted wires
   PASS FF clk ram group: -24.1 to -17.7 ps from the balanced mean, planned -21.0 ps
        within 10 ps (10 pins, late 113.7 to 120.0 ps)
   PASS FF clk: 0 of 191 nets above the leaves without a non-default rule
   0 clock targets missed

and their faults: the port-buffer check on the ECO's start (above), the
ECO with a blocked pin (above), the clock targets against a plan moved by
40 ps and against a latest arrival of 205 ps at SS, and the netlist checks
on damaged netlists, each failing as it must.

The views
---------

The views of the ECO's layout, made first by ``make -k -j 3 views
views-faults`` with the view scripts of commit 38fe097 on the results of
the release build above (36 minutes), then by the clean build of 38fe097
below, which gave the same lines and the same per-port tables byte for
byte, read back and checked::

   LEF PASS
   SDC PASS     (nine handed files; each within 0.002 ps of the project's
                 constraints, which read within 0.001 ps of the sign-off
                 run at every port that it records)
   MODEL PASS   SS and FF at 1.0 GHz and at 1.1 GHz

   PASS SS port slacks against the router on the routed block: 530 port checks,
        worst difference 1.519 ps at scan_in[0] hold, 0 over 3.0 ps
   PASS SS sign-off run names 265 of 265 clocked ports
   PASS SS model above the sign-off run by more than 3.0 ps on 0 of 454 port checks,
        most 1.50 ps at scan_in[0] hold
   PASS FF port slacks against the router on the routed block: 530 port checks,
        worst difference 1.136 ps at scan_in[0] hold, 0 over 3.0 ps
   PASS FF model above the sign-off run by more than 3.0 ps on 0 of 499 port checks,
        most 1.19 ps at scan_in[0] hold

and the 1.1 GHz read-backs gave the same lines. ``scan_in[3]`` now has
0.63 fF in the SS model (11.57 fF in release 1.4's) and reads 58.71 ps of
hold in the model against 58.41 ps in the sign-off run (24.94 and 25.09 ps
at FF). ``runs/r16_ports_release15_ss.tsv`` and ``_ff.tsv`` hold every
port of the ECO's layout as the release 1.4 tables above do. The damaged
copies were all reported::

   model without an arc: reported (exit 1)
   model with a loosened hold: reported (exit 1)
     FAIL SS model above the sign-off run by more than 3.0 ps on 1 of 454 port
          checks, most 11.33 ps at cu_ready hold
   slow model in place of the fast one: reported (exit 1)
   abstract with two pins swapped: reported (exit 1)
   abstract with a pin off its edge: reported (exit 1)
   our 1.0 GHz timing against the 1.1 GHz sign-off run: reported (exit 1)
   handed constraints with a shifted arrival: reported (exit 1)

The handed constraints give ``clk`` at 215.5 ps late and 181.6 ps early at
SS (146.2 and 124.9 ps at FF), against release 1.4's 213.4 and 181.3 ps
(144.6 and 123.8 ps): the views now take sign-off's reference register and
parasitics; the tree's latest arrival is unchanged.

The clean build of the final scripts
------------------------------------

``make signoff`` from a clean checkout of commit 38fe097 (the record above
and the final view scripts), with an empty ``build/`` and ``HOME``, ran
every step again: synthesis, release 1.4's layout, the ECO, the whole
sign-off of the ECO's layout at both grades (now with the record
compared), the project's own checks and their faults, and the views and
their damaged copies. Its final DEF is byte for byte the first build's. It
exited 0 after 75 minutes::

   SIGNOFF PASS pse-eco: 30 passed; not applicable: antenna, rebuilt,
                levels, faults
   SIGNOFF PASS pse-eco-1100: 30 passed; not applicable: antenna, rebuilt,
                levels, faults
   PASS 271 port buffers within 60 um of their pins, the farthest 52.3 um (cu_data[5])
   0 clock targets missed               (at SS and at FF)
   LEF PASS, SDC PASS (9), MODEL PASS (4)

The release bars, at each grade, on the results of that build with the
``runs/signoff.csv`` of 38fe097, side by side with five threads each::

   PASS  frozen       8 of 8 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pse-eco: 30 passed; not applicable: antenna, rebuilt,
                levels, faults
   SIGNOFF PASS pse-eco-1100: 30 passed; not applicable: antenna, rebuilt,
                levels, faults

The two runs took 44 minutes. With them the ECO's layout is release 1.5.
It keeps release 1.4's pins, outline, budgets, floorplan, clock tree,
setup, hold, power and IR drop, puts every port buffer within the bound,
and passes the model check at every port. ``runs/signoff.csv`` holds its
rows (``pse-eco``, ``pse-eco-1100``) beside release 1.4's.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4 (run 15)
     - release 1.5 (this run)
   * - setup WNS at SS, 1.0 / 1.1 GHz
     - +137.7 / +46.7 ps
     - +137.7 / +46.7 ps
   * - hold WNS at FF, func and shift
     - +9.7 ps
     - +9.7 ps
   * - workload power, 1.0 / 1.1 GHz
     - 48.69 / 51.63 mW
     - 48.69 / 51.63 mW
   * - static IR drop, worst rail
     - 1.47% / 1.59%
     - 1.47% / 1.59%
   * - latest register arrival, SS / FF
     - 210.8 / 144.1 ps
     - 210.83 / 144.07 ps
   * - balanced set spread, SS / FF
     - 27.6 / 20.2 ps
     - 27.57 / 20.18 ps
   * - port buffers beyond 60 um
     - 3 (up to 133.2 um)
     - 0 (farthest 52.3 um)
   * - model against the router, most
     - 5.79 ps (``scan_in[3]`` hold)
     - 1.52 ps (``scan_in[0]`` hold)
   * - model above the sign-off run, most
     - 10.1 ps (``scan_in[3]`` hold; run 15's check, which compared
       with the project's timing, read 5.9 ps)
     - 1.50 ps
   * - placed cells, cell area
     - 56,070, 8,859.9 um2
     - 56,071, 8,860.1 um2
   * - hold buffers (RAM inputs)
     - 1,367 (337)
     - 1,367 (337), not read again
   * - ``make signoff``
     - exit 2 (model check)
     - exit 0

Not run, or not shown
---------------------

- The ECO's second route after a stop (DRT-1231) has not run: no round
  stopped, and no fault makes one stop.
- The hold-buffer classes were not read again: the ECO added no hold
  buffer, so release 1.4's 1,367 (RAM inputs 337) stand.
- The moved paths were judged, as planned, on the router's extraction,
  which differs from sign-off's on long wires (``scan_in[3]`` above).
- The DRC deck ran on the sign-off command's sample of windows, as in
  every run.
