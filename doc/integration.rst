===============================
Okahandja-PSE integration notes
===============================

``pse_top`` is handed to the top level as one hardened block on ASAP7, a
rectangle of 211.194 x 132.030 um with its signal pins on the south and west
edges and its supply pins on M9. It holds 56,290 placed standard cells and
ten SRAM macros, each clocked through a gate of its own, and the same layout
is signed off at SS in two speed grades, 1.0 GHz and 1.1 GHz. These notes are for the
owner of the top level. They give what the block needs from the chip and
what each view is and how it was checked. What is seen at the ports is
specified in *Okahandja-PSE interface*, and the reasons behind the
floorplan and the budgets are given in *Okahandja-PSE block specification*.

This is release 1.10, a new layout of the ingest with its realignment by
the record on offer, signed off with the testbench of run 21 of ``runs/``, whose
record gives the commit and run that made each figure. What a top sees differently from earlier releases is listed in the
sections that compare them, and every release is listed under Releases.

Speed grades
============

The grades differ only in the period of ``clk`` in mode ``func``. Every
other figure of the block, the pins, the budgets in picoseconds, the
supplies and the views' layout, netlist and parasitics, is the same. A top
that runs the block at 1.1 GHz gives the neighbours the same budgets as at
1.0 GHz, so the block's side of each candidate and CU path is 91 ps shorter.

.. list-table::
   :header-rows: 1
   :widths: 16 16 28 40

   * - grade
     - ``clk`` in ``func``
     - block's constraints
     - handed constraints and reports
   * - 1.0 GHz
     - 1.0 ns
     - ``constraints/func.sdc``
     - ``sdc/func_ss.sdc`` (and TT, FF), ``reports/``
   * - 1.1 GHz
     - 909 ps
     - ``constraints/func-1100.sdc``
     - ``sdc/func-1100_ss.sdc`` (and TT, FF), ``reports-1100/``

Mode ``shift`` and its files serve both grades. So do the Liberty models:
written once from the 1.0 GHz constraints, they were written again from the
1.1 GHz ones in run 10 and came out byte for byte the same, since a model
holds delays and checks and no period. The top sets the period.

What the block needs from the chip
==================================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - ``func``
     - ``shift``
     - register clock arrival at SS and FF (late, nearest the mean)
   * - ``clk``
     - 1.0 ns or 909 ps
     - 10 ns
     - 215 ps and 146 ps
   * - ``cfg_clk``
     - 4.0 ns
     - 10 ns
     - 61 ps and 36 ps

The two clocks are asynchronous to each other, and every path between them
is a synchronized request and acknowledge or a held field that is sampled
only after the synchronized request (see Register port). The arrival counts
from an ideal edge at the pin to the block's registers, and the Liberty
models carry the tree as clock paths, so the top must time the block with
propagated clocks. The neighbours' registers should be clocked near the
block's arrival, because the port budgets count from it.

Resets
------

Both resets are asserted low and asynchronous at the pins. Each is
synchronized by two flops in its own domain before the logic sees it.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - reset
     - minimum length
     - note
   * - ``rst_n``
     - 16 ``clk`` cycles
     - outlasts a round trip of the register handshake
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - outlasts the core's request synchronizer

When both resets are asserted together, the order in which they rise is
free. After a core reset each candidate lane realigns on a pass start by the
rules of *Okahandja-PSE interface* (Realignment after a core reset), and the
two lanes begin on one upstream pass after any number of core resets, whether
either upstream runs on or both restart, and however long either one is idle.
Each lane reads where its upstream stands from the record on offer. An
upstream that restarts should therefore lead each lane with one quadrant-3
mode-4095 record with ``last`` of the parity opposite to its first pass, and
must withdraw a record that it holds on offer while the reset lasts. The same
section names the one state that lies outside the rules, a lane three ahead
after a missing ``last``. After a core reset in that state the upstream should
restart both lanes.

Register port
-------------

The register port runs on ``cfg_clk``. The requester raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until
``reg_ack``, which is high for exactly one ``cfg_clk`` cycle. For a read,
``reg_rdata`` is valid in that cycle and holds its value until the next read
completes. Inside, the transfer crosses to ``clk`` by a four-phase handshake
of synchronized request and acknowledge levels, so ``reg_ack`` comes about
four ``cfg_clk`` cycles after the capture, one or two more in silicon. The
requester must wait for ``reg_ack`` rather than count cycles. Only the low
18 bits of ``reg_wdata`` are stored. The register map and the commit rule
are in *Okahandja-PSE interface*.

Test mode and scan
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - mode
     - ``clk``
     - ``cfg_clk``
     - held
   * - ``func``
     - 1.0 ns or 909 ps
     - 4.0 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

``test_mode`` high makes each reset drive the logic straight from its pin,
past its synchronizer. ``scan_en`` high makes every scan flop load its scan
input and opens every clock gate.

There are eight chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6
shift on ``clk`` and hold 1,576 or 1,577 flops each, and chain 7 shifts on
``cfg_clk`` and holds 69. Once the clock tree stands, the clk chains are
stitched again so that the flops of one leaf of the tree follow each other,
so the order of every chain comes with the layout. The flow writes it to
``scan_chains_tree.txt`` among its reports, and the routed netlist holds it.
The kit's scan flop has only an inverting output, so a chain inverts at
every flop, and a chain of odd length delivers its input inverted at
``scan_out``. The pattern generator must take the order and the inversions
from the routed netlist.

Pins and the south channel
==========================

The die is 211.194 x 132.030 um, with the core 1.08 um inside it on every
side. The ten SRAMs form one row along the north edge, from y = 88.944 to
130.944 um. Every pin is 0.024 x 0.096 um and touches the die edge.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 28 46

   * - edge
     - layer
     - pins
     - span and pitch
     - order from the low end
   * - south
     - M5
     - 185
     - x = 1.98 to 209.20 um, 1.152 um
     - ``cand0_valid``, ``cand0_last``, ``cand0_data[71:0]``,
       ``cand0_ready``, the same for lane 1, ``clk``, ``cu_valid``,
       ``cu_data[31:0]``, ``cu_ready``
   * - west
     - M4
     - 100
     - y = 1.98 to 82.04 um, 0.816 um
     - register port, ``cfg_clk``, ``cfg_rst_n``, ``rst_n``, ``scan_en``,
       ``test_mode``, then ``scan_in[k]`` and ``scan_out[k]`` for k = 0 to 7
   * - north, east
     -
     - 0
     -
     -

A bus written ``[71:0]`` runs from bit 71 at the low end, so
``cand0_data[71]`` sits at x = 4.24 um and ``cand0_data[0]`` at 84.20 um.
The south order is the neighbours' own, because the candidate lanes and the
CU stream come down one shared channel along the south edge, and
``flow/pin_order.txt`` (``pin_order.txt`` in the views) holds it. The west
pins end about 7 um below the macro row.

Port budgets
============

A budget is the share of the cycle used outside the pin, at SS in mode
``func``, the same number of picoseconds in both grades. It is an input delay for an input and an output delay for an
output, counted from the registers' clock arrival above. Every minimum
delay is 0. The block assumes that each input is driven by
``BUFx2_ASAP7_75t_L`` and that each output sees 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 14 20

   * - ports
     - clock
     - budget
     - direction
     - source
   * - ``candN_valid``, ``candN_last``, ``candN_data``
     - ``clk``
     - 450 ps
     - input
     - specification
   * - ``candN_ready``
     - ``clk``
     - 450 ps
     - output
     - to be agreed
   * - ``cu_valid``, ``cu_data``
     - ``clk``
     - 400 ps
     - output
     - specification
   * - ``cu_ready``
     - ``clk``
     - 400 ps
     - input
     - to be agreed
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 2.0 ns
     - input
     - specification
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - 2.0 ns
     - output
     - specification
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 40% of period (400 or 364 ps)
     - each way
     - specification
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 40% of period
     - each way
     - specification

The specification gives no budget for the two ready signals. The block gives
``candN_ready`` the lanes' 450 ps and ``cu_ready`` the stream's 400 ps, and
both still have to be agreed with the neighbours. In mode ``shift`` every
port has 400 ps each way.

Supplies and IR drop
====================

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - pin
     - use
     - shapes
   * - ``VDD``
     - power
     - 19 vertical M9 straps, 1.6 um wide, 10.8 um apart, the first with its
       left edge at x = 6.18 um
   * - ``VSS``
     - ground
     - 20 vertical M9 straps, 1.6 um wide, 10.8 um apart, the first with its
       left edge at x = 2.98 um

Every strap runs the full height of the die. The straps are the block's
supply pins, and the top feeds them from above or joins them at the north
and south edges. The specification's static IR-drop limit of 3% per rail
(18.9 mV at 0.63 V) is the block's share of the chip's budget, measured
from its own M9 pins. The block used 1.46% (10.2 mV) on VDD and 1.53% (10.7 mV)
on VSS at 1.0 GHz in the release run of run 21, and 1.59% (11.1 mV) and 1.65%
(11.6 mV) at 1.1 GHz, where the same work a second draws more power. The drop of the top's grid to the pins comes on top, so
the top must fit its own share beside the block's. The analysis assumes
1.5 mW for each 256x34 SRAM and 2.5 mW for each 256x64 SRAM, 17 mW in all.

Views
=====

``make signoff`` writes the views into ``build/views/`` after the sign-off
runs of both grades, and ``make views`` writes them again from a routed
database and the sign-off run of it (about 35 minutes with three sessions
side by side, in run 16). ``make views-faults`` runs
every view check on a damaged copy, where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - view
     - file
     - made by
     - checked by
   * - layout
     - ``pse_top.gds``
     - the flow's GDS merge, cells merged in
     - sign-off's DRC and LVS
   * - abstract
     - ``pse_top.lef``
     - the router, from the final database
     - pins on their edges in the pin order, M9 supply pins, obstructions
       of M1 to M7 over the die and of M8 over the mesh
   * - timing models
     - ``pse_top_ss.lib``, ``pse_top_ff.lib``
     - the router, one session a corner, from the handed constraints
       without driving cells
     - read back in a one-cell top with the budgets above, at 1.0 and at
       1.1 GHz: every port check within 3 ps of the router's timing of the
       block and never more than 3 ps above the sign-off run's,
       clock-to-output of its own corner
   * - netlist
     - ``pse_top.v``
     - the flow, without fill and tap cells
     - sign-off's equivalence and gate simulation
   * - parasitics
     - ``pse_top.spef``
     - the 1.0 GHz sign-off run's own extraction of the layout, one RC
       model for every corner, which every timing of the views reads
     - sign-off's parasitics check
   * - constraints
     - ``sdc/func_ss.sdc``, ``sdc/func-1100_ss.sdc`` and so on, one a
       mode, grade and corner
     - ``scripts/handoff_sdc.py``, with the clock arrivals measured on the
       routed block
     - read in a plain timer session without warnings, port slacks within
       1 ps of the project's constraints, which in turn read within 0.1 ps
       of the sign-off run at every port that it records
   * - reports
     - ``reports/`` (1.0 GHz), ``reports-1100/`` (1.1 GHz)
     - each grade's sign-off run, with its timing and IR reports, and the
       project's own port and clock reports
     - each one present and taken from this layout
   * - pin order
     - ``pin_order.txt``
     - the neighbours' pin order
     - the abstract check

The handed constraints stand alone. Each holds the block's budgets, the
crossing bounds and their reasons as comments, and the clock arrivals as
numbers, one file for each mode and corner because the arrivals differ by
corner. The block's own constraints (``constraints/``) take the arrivals from
a helper of the sign-off tool instead, which times every budget from the
register nearest the mean arrival. The views time the project's
constraints in OpenROAD from the DEF, as sign-off does, so that the helper
picks sign-off's register and the handed arrivals are sign-off's.

Using the timing models
-----------------------

* Time the models with propagated clocks and with the budgets above.
* The models' delay arcs are nominal, while their setup and hold checks
  carry the block's 5% derate. Give the model cells the same
  ``set_timing_derate -cell_delay`` as the rest of the top.
* Each model was written with only its own corner's libraries loaded, so its
  clock-to-output is that corner's (the read-back checks it).
* The same two models serve both grades. Time them with the grade's
  period.
* The models hold mode ``func`` only. ``scan_en`` and ``test_mode`` have no
  arcs, and shift mode must be timed flat, from the netlist and the SPEF.
* The writer leaves out the block's exceptions on the resets, so the models
  carry hold arcs on ``rst_n`` and ``cfg_rst_n`` that the block itself does
  not time. Treat both as asynchronous at the top.
* The models follow the router's timing of the block within 0.78 ps on
  every port check, and no port check reads more than 0.80 ps above the
  sign-off run's (``scan_in[7]`` setup at SS; 0.54 ps at FF), at both
  grades (run 21). An input's model reads a little more hold slack the
  longer the wire from its pin to its buffer, because the model lumps that
  wire's capacitance into the pin; every signal port's buffer lies within
  3.2 um of its pin, and a top that wants no optimism at all keeps the
  0.80 ps above as margin at the ports.

Final reports
=============

Worst slack of the sign-off runs of run 21 in every mode and corner, at 1.0 GHz
(``reports/summary.txt``) and at 1.1 GHz (``reports-1100/summary.txt``), in
ns. Only the setup of mode ``func`` differs between the grades::

   grade    mode    corner       setup      hold
   1.0 GHz  func    SS          0.1372    0.0274
   1.0 GHz  func    TT          0.2467    0.0162
   1.0 GHz  func    FF          0.3007    0.0090
   1.1 GHz  func    SS          0.0462    0.0274
   1.1 GHz  func    TT          0.1557    0.0162
   1.1 GHz  func    FF          0.2097    0.0090
   both     shift   SS          5.7566    0.0274
   both     shift   TT          5.8248    0.0162
   both     shift   FF          5.8640    0.0090

   Static IR drop per rail (estimate, abstract SRAMs with assumed power)
   1.0 GHz  VDD: 1.4606 % (at most 3), 10.2 mV
            VSS: 1.525 % (at most 3), 10.7 mV
   1.1 GHz  VDD: 1.5853 % (at most 3), 11.1 mV
            VSS: 1.6519 % (at most 3), 11.6 mV

Worst port slack by interface at SS and FF at 1.0 GHz, in ps, from the
model checks (``work/check/model_ss.txt`` and ``model_ff.txt``). The
columns are the sign-off run, the project's timing of the block with its
own constraints, the router's timing with the handed constraints, and the
Liberty model in a one-cell top. Hold and the register port do not depend
on the grade, and the candidate lanes' and CU stream's setup are 91 ps
less at 1.1 GHz::

   SS  interface        check   sign-off    ours  router   model
       candidate lanes  setup      138.0   138.0   134.0   134.4
       candidate lanes  hold        48.6    48.6    48.1    48.5
       CU stream        setup      200.5   200.5   200.5   200.7
       CU stream        hold        61.3    61.3    61.4    61.8
       register port    setup     1603.8  1603.8  1603.4  1604.2
       register port    hold        34.9    34.9    35.0    35.2
       scan             setup      371.9   371.9   372.0   372.2
       scan             hold        27.4    27.4    27.4    27.7

   FF  candidate lanes  setup      300.7   300.7   300.4   300.7
       candidate lanes  hold        17.5    17.5    17.5    17.7
       CU stream        setup      371.7   371.7   371.5   371.8
       CU stream        hold        24.6    24.6    24.5    24.7
       register port    setup     1775.8  1775.8  1775.6  1776.2
       register port    hold        10.2    10.2    10.3    10.2
       scan             setup      465.5   465.5   465.4   465.7
       scan             hold        10.7    10.7    10.8    10.7

The project's own timing reads the sign-off run's parasitics and picks its
reference registers, so its column equals the sign-off run's. The models
read at most 0.80 ps more than sign-off at any port (``scan_in[7]`` setup
at SS), within the check's 3 ps. The sign-off run records the worst path of
each endpoint, so an input whose paths all end where a worse path from
elsewhere ends (102 input checks at SS, 31 at FF) has no figure of its own there, and its model is held
to the project's own timing instead. Every port's table of the four figures
is in ``work/check/ports_ss.tsv`` and ``ports_ff.tsv``.

Hold inside a block reads 4 to 6 ps worse in flat timing at the top than
alone, so the block was closed with at least 6 ps of hold at every endpoint
by the router's own timing of the extracted wires. A flat top sees other
clock arrivals than the block saw alone, so it should still check hold into
the block flat.

Releases
========

Each release is rebuilt by checking out its commit into a new folder with
an empty ``build/`` and running ``make signoff`` there. Its release bars
compare against the ``runs/signoff.csv`` committed with its record.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - release
     - commit
     - run
     - what it is
   * - 1.10
     - eda3789
     - 21
     - realigning lanes read their places from the records on offer, so the
       lanes begin on one upstream pass after any number of core resets; a
       new layout
   * - 1.9
     - f75799f
     - 20
     - no lane takes a record of a quadrant whose cost set is not free, and
       the realignment keeps step by place; a new layout
   * - 1.8
     - c8dba1e
     - 19
     - the ingest starts each pass once and realigns on one upstream pass; a
       new layout with the port buffers placed at their pins
   * - 1.7
     - fcc9813
     - 18
     - release 1.5's layout; the bench holds every surviving mutant of four
       draws to a test or a listed reason, and its last loose checks exact
   * - 1.6
     - 26763dd
     - 17
     - release 1.5's layout; interface corrected and bench made exact
   * - 1.5
     - 38fe097
     - 16
     - release 1.4's layout with the port-buffer ECO
   * - 1.4
     - f510dcb
     - 15
     - every RAM clocked through a gate of its own; the layout that ``make``
       builds before the ECO, signed off by ``signoff/pse.toml``
   * - 1.3
     - c253157
     - 14
     - SLVT clock tree
   * - 1.2
     - fad496f
     - 13
     - clock rule on the nets above the leaves
   * - 1.1
     - 088d709
     - 11
     - the 1.1 GHz grade
   * - 1.0
     - e9a49ac
     - 9
     - 1.0 GHz alone

Release 1.10 against release 1.9
================================

Release 1.10 has a new netlist, layout and views, so a top takes all of them
again. The ports, pins, outline and register map are unchanged. What a top
sees differently:

- While the lanes realign after a core reset, each lane reads where its
  upstream stands from the record on offer, which the sender holds until it
  is taken, as well as from the records that it takes. A lane that has a
  place takes nothing while it is ahead of the other lane or the other lane
  has no place, so the lanes begin on one upstream pass after any number of
  core resets, at any time (interface, Realignment after a core reset). The
  restart that release 1.9 asked for after a second core reset during a
  realignment is no longer needed.
- An upstream that restarts after a core reset withdraws a record that it
  still holds on offer while the reset lasts, since the lanes read a record
  on offer as where the upstream stands.
- The clk scan chains hold 1,576 or 1,577 flops (chain 7 still 69), 11,104
  flops in all, in the order of the new layout's ``scan_chains_tree.txt``.
- The mean ``clk`` arrival at the registers is 196.0 ps at SS and 134.2 ps at
  FF (``reports/summary.txt``), which the handed constraints carry, so a top
  balanced to release 1.9 moves its tap.

Release 1.9 against release 1.8
===============================

Release 1.9 has a new netlist, layout and views, so a top takes all of them
again. The ports, pins, outline and register map are unchanged. What a top
sees differently:

- An aligned lane holds ``candN_ready`` low while the cost set of its
  expected quadrant is not free. A lane two quadrants ahead no longer takes
  a record that waits and one more behind it; it takes nothing until the
  reduction has freed the set.
- While the lanes realign after a core reset, a lane holds ready low while
  it holds a pass start, has a place while the other lane has none, or has
  a place one to three quadrants ahead of the other's. No record waits in
  the lane (interface, Realignment after a core reset). A top whose upstream
  restarts after a core reset to meet release 1.8's limit may keep doing
  so.
- The clk scan chains hold 1,576 or 1,577 flops (chain 7 still 69), in the
  order of the new layout's ``scan_chains_tree.txt``.
- The mean ``clk`` arrival at the registers is 202.7 ps at SS and 140.0 ps at
  FF (``reports/summary.txt``), which the handed constraints carry, so a top
  balanced to release 1.8 moves its tap.

Release 1.8 against release 1.7
===============================

Release 1.8 has a new netlist, layout and views, so a top takes all of them
again. The ports, pins, outline and register map are unchanged. What a top
sees differently:

- A lane that enters a pass that the other lane has already started starts
  nothing, so a set committed meanwhile stays pending for the next pass.
- While the lanes realign after a core reset, ``candN_ready`` can also be low
  for a record that waits for the other lane (interface, Realignment after a
  core reset). The record taken at the first edge after the reset gives no
  place. After a core reset with one lane three or four quadrants ahead, the
  upstream must restart both lanes with the lead record.
- The clk scan chains hold 1,576 or 1,577 flops (chain 7 still 69), in the
  order of the new layout's ``scan_chains_tree.txt``.
- The mean ``clk`` arrival at the registers is 206.0 ps at SS and 140.5 ps at
  FF (``reports/summary.txt``), which the handed constraints carry, so a top
  balanced to release 1.7 moves its tap.

Release 1.7 against release 1.6
===============================

Release 1.7 is release 1.6's netlist, layout and views, with the same
interface. Only the testbench and the project's own checks changed. A top
that reuses the bench gets new phases in ``same_node``, ``sequencing``,
``extremes`` and ``backpressure`` and stricter checks of the reset levels and the
realignment, and the netlist checks now hold the scan chains to the scan
plan of the specification (Clocks, resets and modes).

Release 1.6 against release 1.5
===============================

Release 1.6 is release 1.5's netlist and layout, with the same views. What
changed is the interface document, where it misstated what the RTL does, and
the testbench that a top can reuse. A top that verifies its use of the block
should read these rules again:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - rule (interface section)
     - release 1.5's wording
     - release 1.6's wording
   * - commit boundary (Commit rule, Requests that meet)
     - a commit at the edge at which the pass's first record is taken goes
       to the next pass
     - the pass loads its context one edge after that handshake, or one edge
       after the lanes begin after a realignment. A commit before that load
       edge goes to this pass and can replace a pending set. A commit at the
       load edge or later goes to the next pass. Software confirms with
       ``COMMIT`` bit 0 before it commits the next set.
   * - ``ERRORS`` (Registers, Requests that meet)
     - a write at "the edge of an error" leaves 1
     - an error counts at the edge after its record's handshake. A write at
       that edge leaves 1. An error counted after a write adds to it, so a
       write one edge earlier also leaves 1, and a write one edge later
       leaves 0.
   * - ``STATUS`` bit 1 (Requests that meet)
     - a clear at the edge of a replacing commit leaves the bit set
     - the two are separate accesses and never meet
   * - ``PASSES`` (Registers)
     - counts when the last CU enters the output queue
     - counts two edges after that. With ``cu_ready`` high a read two edges
       after the last CU's handshake returns the new count.
   * - register port (Register port protocol)
     - the core performs the access at the third ``clk`` edge
     - the third ``clk`` edge strictly after the capturing ``cfg_clk`` edge.
       A later request is captured at the first edge at which it is high.
   * - resets (Timing of a reset, Reset during a register transfer)
     - ``reg_ack`` cleared at edge n + 3, and after a core reset the core
       "may perform the access again"
     - ``reg_ack`` is low from cycle n + 2. With resets of the minimum length
       an acknowledged access is never performed again.
   * - realignment (Realignment after a core reset)
     - the rules for a held pass start
     - the same rules, applied every cycle, with the edges of a drop and of
       the lanes' begin

Release 1.5 against release 1.4
===============================

A top that takes release 1.5's views instead of release 1.4's sees the same
pins, port budgets, supplies, outline, clock tree and power, and these
differences:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.4
     - release 1.5
   * - buffer of ``scan_in[3]``, ``scan_out[0]``, ``scan_out[5]`` from its pin
     - 92.8, 78.1 and 133.2 um
     - 1.3, 1.3 and 1.4 um; every port within 52.3 um
   * - their pin capacitance in the SS model
     - 11.57, 8.42 and 14.41 fF
     - 0.63, 0.10 and 0.15 fF
   * - ``scan_in[3]`` hold at SS in the model and in the sign-off run
     - 58.2 ps against 48.5 ps (the flow's parasitics in the model)
     - 58.7 ps against 58.4 ps
   * - ``scan_in[3]`` hold and setup at FF, sign-off run
     - 20.9 ps and 474.8 ps
     - 24.9 ps and 469.4 ps
   * - ``scan_out[0]`` and ``scan_out[5]`` hold at FF, sign-off run
     - 56.7 ps and 104.9 ps
     - 49.8 ps and 65.8 ps
   * - handed ``clk`` arrival at SS, late and early
     - 213.4 and 181.3 ps
     - 215.5 and 181.6 ps
   * - handed ``clk`` arrival at FF, late and early
     - 144.6 and 123.8 ps
     - 146.2 and 124.9 ps
   * - handed ``cfg_clk`` arrival at SS and FF, late
     - 61.9 and 36.7 ps
     - 61.1 and 36.4 ps
   * - ``pse_top.spef``
     - the flow's extraction
     - the sign-off run's extraction
   * - models against the sign-off run, most hold slack above it
     - 4.7 ps on the CU stream at SS, 5.9 ps at ``scan_in[3]``
     - 1.50 ps at any port

The handed arrivals changed because the views now time the budgets from the
register that sign-off picks, with sign-off's parasitics; the tree is the
same, and its latest register arrives at 210.83 ps at SS and 144.07 ps at FF
(release 1.4: 210.8 and 144.1). A top balanced to release 1.4's arrival can
keep its tap. The three moved buffers now stand at their pins, a BUFx2 stands
where the buffer of ``scan_in[3]`` stood, and the register that drives
``scan_out[0]`` is a size larger; all three ports keep their budgets with
more than 340 ps of setup and 24 ps of hold in every mode and corner of both
grades.

Release 1.4 against release 1.3
===============================

A top that takes release 1.4's views instead of release 1.3's sees the
same pins, port budgets, supplies and outline, and these differences:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.3
     - release 1.4
   * - ``clk`` arrival at SS and FF (late, nearest the mean)
     - 212.2 ps and 144.4 ps
     - 213.4 ps and 144.6 ps
   * - ``cfg_clk`` arrival at SS and FF
     - 64.7 ps and 39.9 ps
     - 61.9 ps and 36.7 ps
   * - RAM clocks
     - every cycle
     - only in the cycles in which each RAM is accessed, and in every
       cycle of scan shift
   * - RAM clock pins against the registers' mean, SS and FF
     - 30.5 to 40.8 ps and 19.1 to 29.8 ps early
     - 34.9 to 40.9 ps and 17.7 to 24.1 ps early
   * - workload power at 1.0 and 1.1 GHz (estimate)
     - 63.65 mW and 68.11 mW
     - 48.69 mW and 51.63 mW
   * - worst static IR drop at 1.0 and 1.1 GHz (estimate)
     - 1.55% and 1.67%
     - 1.47% and 1.59%

A top balanced to release 1.3's ``clk`` arrival can keep its tap: the block
arrives 1.2 ps later at SS and 0.2 ps at FF. Each RAM's wrapper holds a
clock gate whose enable is the RAM's own enable and whose test enable is
``scan_en``, as for every other gate. The gates are internal, sit on the
RAMs' own branch of the clock tree, and lie on no port path, so nothing
changes at the ports. The RAMs are still the one planned clock group; the
structure, the offsets and why they stay are in the specification's
Clocking section, and the power reading and plan in its Power section.

The workload power falls by 15 mW at 1.0 GHz, almost all of it at the RAM
clock pins, measured on the kit's abstract RAM views, which charge the
clock pin on every edge whatever the enable. A real SRAM also draws clock
power while deselected, though less than these views charge, so the
top's figure for the real memories will differ, and the top's power grid
and IR budget should take the real macros' figures.

Estimates and what was not checked
==================================

The SRAMs are the kit's abstracts, with one typical Liberty view, no
transistor layout and empty cells in the GDS. The real memories must be
merged into the GDS by their cell names (``fakeram7_256x34`` and
``fakeram_256x64``). Every path into or out of an SRAM is timed with the
typical view derated by 10% instead of 5%, so it is an estimate, and so are
the power and the IR drop, which rest on the assumed SRAM power.

Not checked: the block in a top-level floorplan, flat timing of a top with
the block in it at either grade, the DRC deck on all of the die (sign-off runs it on a
sample of windows), LVS of devices (the kit has no LVS deck, so sign-off
traces metal and vias to the cells' pins).
