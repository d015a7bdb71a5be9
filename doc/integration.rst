===============================
Okahandja-PSE integration notes
===============================

``pse_top`` is handed to the top level as one hardened block on ASAP7, a
rectangle of 211.518 x 132.300 um with its pins on the south and west edges
and its supply pins on M9. Inside it are about 61,500 standard cells and ten
SRAM macros, timed at 1.0 GHz at SS. These notes give what the top needs to
place, power, clock and time the block. What is seen at the ports is
specified in *Okahandja-PSE interface*, and the reasons behind the floorplan
and the budgets are given in *Okahandja-PSE block specification*.

Deliverables
============

``make views`` writes the views from the routed database into
``build/views/`` and then checks them. It builds the layout first if that is
out of date. From a routed database it takes about 20 seconds.

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - view
     - file
     - contents
   * - layout
     - ``pse_top.gds``
     - the routed block, cells merged in
   * - abstract
     - ``pse_top.lef``
     - outline, signal pins, M9 supply pins, every layer blocked
   * - timing model at SS
     - ``pse_top_ss.lib``
     - library ``pse_top_ss``, cell ``pse_top``, 0.63 V, 100 C
   * - timing model at FF
     - ``pse_top_ff.lib``
     - library ``pse_top_ff``, cell ``pse_top``, 0.77 V, 0 C
   * - netlist
     - ``pse_top.v``
     - the routed netlist without fill and tap cells
   * - parasitics
     - ``pse_top.spef``
     - the routed nets, for both corners
   * - timing intent
     - ``sdc/func.sdc``, ``sdc/pse.sdc``
     - the block's functional constraints as written
   * - final constraints
     - ``sdc/pse_top_final.sdc``
     - the constraints as the router left them, budgets tied to a register
       clock pin
   * - pin order
     - ``pin_order.txt``
     - the neighbours' pin order that the pin placement follows

The kit's extraction rules have a single RC model, so one SPEF serves SS and
FF. ``sdc/func.sdc`` sources ``sdc/pse.sdc``, which in turn sources the
sign-off helper that finds the registers' mean clock arrival. The final SDC
needs no helper. It is the flow's own mode, with the functional clocks and
with ``scan_en`` and ``test_mode`` left free.

After writing, ``make views`` checks that the LEF has a pin for every port of
``rtl/pse_top.sv`` and its supply pins on M9, that OpenSTA reads each Liberty
model back with every port, and that the SS clock-to-output of each CU output
exceeds the FF one. The result is kept in ``build/views/work/check.txt``.

Outline and pins
================

The die is 211.518 x 132.300 um, with the core 1.08 um inside it on every
side. The ten SRAMs form one row along the north edge, from y = 89.184 to
131.184 um. The abstract blocks M1 to M9 over the whole die, so nothing of
the top may be routed across the block.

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
     - x = 2.0 to 209.5 um, 1.128 um
     - ``cand0_valid``, ``cand0_last``, ``cand0_data[71:0]``,
       ``cand0_ready``, the same for lane 1, ``clk``, ``cu_valid``,
       ``cu_data[31:0]``, ``cu_ready``
   * - west
     - M4
     - 100
     - y = 2.0 to 82.3 um, 0.811 um
     - register port, ``cfg_clk``, ``cfg_rst_n``, ``rst_n``, ``scan_en``,
       ``test_mode``, then ``scan_in[k]`` and ``scan_out[k]`` for k = 0 to 7
   * - north, east
     -
     - 0
     -
     -

Each pin is 0.024 x 0.096 um and touches the die edge. A bus written
``[71:0]`` runs from bit 71 at the low end, so ``cand0_data[71]`` sits at
x = 4.2 um and ``cand0_data[0]`` at 84.3 um. The south order is the
neighbours' own, because the candidate lanes and the CU stream come down one
shared channel. The west pins end about 7 um below the macro row.

Supplies
========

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

Every strap runs the full height of the die and reaches both the north and
the south edge. The straps are the block's supply pins, and the top feeds
them from above or joins them at those edges.

The specification's static IR-drop limit of 3% per rail (18.9 mV at
0.63 V) is the block's share of the chip's budget, and it is measured from
the block's own M9 pins. The drop of the top's grid to those pins adds to
it, so the top must fit its own share beside the block's. The analysis counts 1.5 mW for each 256x34 SRAM
and 2.5 mW for each 256x64 SRAM, 17 mW in all.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - clock
     - ``func``
     - ``shift``
     - mean register latency, SS and FF
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 208 ps and 128 ps
   * - ``cfg_clk``
     - 4.0 ns
     - 10 ns
     - 51 ps and 32 ps

The two clocks are asynchronous to each other. The latency counts from an
ideal edge at the pin to the block's own registers, and the Liberty models
carry the tree as clock tree paths, so the top must time them with
propagated clocks. The neighbours' registers should be clocked near the
block's mean latency, because the port budgets count from it.

Both resets are asserted low and are asynchronous at the pins. Each is
synchronized by two flops inside its own domain.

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

The models time ``rst_n`` and ``cfg_rst_n`` as plain inputs to the first
synchronizer stage, because a Liberty model cannot carry the block's own
exceptions on them. The top should treat both as asynchronous, as the block
does. In test mode each reset drives the logic straight from its pin.

Port budgets
============

A budget is the share of the cycle used outside the pin, at SS in mode
``func``. It is an input delay for an input and an output delay for an
output, counted from the mean clock arrival at the block's registers. The
block assumes that each input is driven by ``BUFx2_ASAP7_75t_L`` and that
each output sees 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 42 12 14 32

   * - ports
     - clock
     - budget
     - direction
   * - ``candN_valid``, ``candN_last``, ``candN_data``
     - ``clk``
     - 450 ps
     - input
   * - ``candN_ready``
     - ``clk``
     - 450 ps
     - output
   * - ``cu_valid``, ``cu_data``
     - ``clk``
     - 400 ps
     - output
   * - ``cu_ready``
     - ``clk``
     - 400 ps
     - input
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 2.0 ns
     - input
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - 2.0 ns
     - output
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 40% of period
     - each way
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 40% of period
     - each way

Every minimum delay is 0. The budgets of ``candN_ready`` and ``cu_ready`` are
ours and are still to be agreed with the neighbours. The others are the
specification's.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - mode
     - ``clk``
     - ``cfg_clk``
     - held
   * - ``func``
     - 1.0 ns
     - 4.0 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

There are eight chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6
shift on ``clk`` and hold about 1,574 flops each, and chain 7 shifts on
``cfg_clk`` and holds 69. The chains are stitched by location after
placement, so their order and lengths come with each layout, in the flow's
``scan_chains.txt`` report. While ``scan_en`` is high every clock gate is
enabled.

The kit's scan flop has only an inverting output, so a chain inverts at every
flop. A bit loaded into the k-th flop of a chain was inverted k - 1 times on
its way, and a chain of odd length (chain 7, for example) delivers its input
inverted at ``scan_out``. The pattern generator must take the inversions from
the routed netlist.

Timing models and hold
======================

Each model was written in a session that had only its own corner's libraries
loaded, from the functional constraints without the driving cells, so the
clock port's driver is not counted into the arcs. The models hold mode
``func`` only. ``scan_en`` and ``test_mode`` have no arcs in them, and shift
mode must be timed flat, from the netlist and the SPEF.

The block was closed with a hold margin of 10 ps on top of the 10 ps hold
uncertainty. The session that wrote the FF model still reads a worst hold
slack of only +0.8 ps inside the block, on a scan path, and +10.7 ps at SS.
A flat top sees other clock arrivals than the block saw alone, so it should
budget a few picoseconds more hold margin on paths into the block, or time
the block flat.

Estimates
=========

The SRAMs are the kit's abstracts, with one typical Liberty view, no
transistor layout and empty cells in the GDS. The real memories must be
merged into the GDS by their cell names (``fakeram7_256x34`` and
``fakeram_256x64``). Both models use the typical RAM view, derated by 10%
instead of 5%, so every figure that rests on a path into or out of an SRAM
is an estimate. The IR drop is an estimate too, because it rests on the
assumed SRAM power.
