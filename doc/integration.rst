.. ============================================================================
.. integration.rst
.. Timberline-CSA integration notes for the chip
.. ============================================================================

================================
Timberline-CSA Integration Notes
================================

1 Block
=======

Timberline-CSA is delivered as one flat hard block named ``csa``. It sits
between the transport engine (west) and the pacer and path selector (east),
takes one acknowledgment event per core cycle, and sends rate updates and
weight vectors. The core is about 210 by 105 um with 16
``fakeregfile_128x64`` macros (an estimate made before synthesis, to be
measured at the first synthesis run). The block uses all layers from M1 to
M9, so the chip routes no signal across it.

Figures marked "to be measured" are replaced by the figures of the named
runs when they exist. Figures that rest on the macro's typical-only Liberty
are estimates.

2 Ports and clocks
==================

The ports and clocks of the block are listed below. Delays are the external
input or output delays of section 5, in ps.

.. list-table::
   :header-rows: 1
   :widths: 44 6 18 8 10

   * - Ports
     - Dir
     - Clock
     - Edge
     - Delay
   * - ``clk_core``
     - in
     - 1.111 ns (10 ns in shift)
     - north
     - n/a
   * - ``clk_fabric``
     - in
     - 2.222 ns (10 ns in shift)
     - north
     - n/a
   * - ``rst_core_n``
     - in
     - ``clk_core``
     - north
     - to be agreed
   * - ``rst_fabric_n``
     - in
     - ``clk_fabric``
     - north
     - to be agreed
   * - ``ev_valid``, ``ev_data[63:0]``
     - in
     - ``clk_core``
     - west
     - 445
   * - ``ev_ready``
     - out
     - ``clk_core``
     - west
     - 445
   * - ``rate_valid``, ``rate_ctx[8:0]``, ``rate_data[47:0]``
     - out
     - ``clk_core``
     - east
     - 500
   * - ``wt_valid``, ``wt_ctx[8:0]``, ``wt_data[63:0]``
     - out
     - ``clk_core``
     - east
     - 555
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - ``clk_fabric``
     - north
     - 1,110
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - ``clk_fabric``
     - north
     - 1,110
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     - ``clk_core`` in shift
     - south
     - to be agreed
   * - ``scan_out[15:0]``
     - out
     - ``clk_core`` in shift
     - south
     - to be agreed

The protocols and registers behind these ports are specified in the
Timberline-CSA Interface.

3 Clocking
==========

Both clocks come from one PLL. ``clk_fabric`` runs at 450 MHz, half the
core frequency, and enters on its own pin. The block times each path
between the two clocks synchronously at one core period, with no
synchronizer, so the chip must deliver both clocks to the block's pins with
their rising edges aligned. Any offset between the two pins adds directly to
the paths between the clocks.

Inside the block the core tree starts at the die centre and the fabric tree
serves the register block only. Their figures are given in the table below.

==========================================  ==========  ===================
Figure                                      Limit       Measured
==========================================  ==========  ===================
Insertion delay, each clock                 350 ps      to be measured
Skew, macro clock delay D included          80 ps       to be measured
==========================================  ==========  ===================

4 Resets
========

``rst_core_n`` and ``rst_fabric_n`` are synchronous and active low, and
each is sampled by its clock. The chip must hold each reset low for at
least 4 rising edges of that clock, which is 4.44 ns for the core reset
and 8.89 ns for the fabric reset in the functional mode, and release it
synchronously to that clock.

After the core reset the block sweeps all 16 macros in 128 core cycles.
``ev_ready`` and STATUS bit 0 stay low until the sweep is complete, and an
AHB-Lite access to a counter or the indirect window gets the ERROR response
until then. A fabric reset alone returns the configuration registers to
their defaults while the core goes on with events. Both resets are held
inactive in the shift mode.

5 Port budgets
==============

The external delays of section 2 count from the mean clock arrival at the
block's port registers, so the chip balances its registers against the
clock arrival table of section 10. Each input is driven by a BUFx2, and
each output drives a 5 fF load. Timing is signed off at the slow corner
(0.63 V, 100 C) with 5% OCV, and hold also at the fast corner. The setup
uncertainty is 35 ps and the hold uncertainty 8 ps. The minimum input and
output delays are to be agreed.

The time that each port leaves for the logic inside the block is derived in
Timberline-CSA Floorplan, Power and Clocking, section 9.2.

6 Outline and pins
==================

The outline is a 2:1 rectangle, long side east-west. The pins lie on the
edges as follows:

* West: the event link, centred on the middle of the block.
* East: rate updates and weight vectors.
* North: AHB-Lite over the north-west corner, both clocks and both resets.
* South: scan.

7 Power
=======

VDD and VSS reach the block on an M8 (horizontal) and M9 (vertical) mesh that
covers the whole block. There is no ring. The chip connects its supply to
the M9 straps at the feed points, which stand for the chip's bumps. The
block's analysis assumes them on a 50 um grid until the chip's bump map
is given.

The block keeps its static IR drop within 3% of the supply on each rail,
measured from the feed points. The chip's drop up to the feed points
adds to it, so the chip's share must be budgeted separately. Power is given
below.

==============================  ========================================
Item                            Power
==============================  ========================================
Macros at full rate             24 mW (1.5 mW each, assumed)
Cells, workload activity        to be measured
Total                           to be measured
==============================  ========================================

8 Scan
======

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``,
balanced to within one flop (length to be measured). Shift runs at 100 MHz
with both clocks at 10 ns, ``scan_en`` held at 1 and both resets inactive.
All clock gates are open in shift, because their test enable is ``scan_en``.
Capture uses the functional mode with ``scan_en`` at 0, since the block has
no separate capture mode. A chain that passes between the two clocks holds
a lockup latch at each crossing.

9 Hand-off views
================

The views below are built from the final routed database.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - View
     - Content
     - Corners and modes
   * - GDS
     - Routed block with the kit's cells. The kit has no layout of
       ``fakeregfile_128x64``, so each macro is an empty cell of that name,
       to be filled with the memory's own layout at chip assembly.
     - n/a
   * - LEF
     - Abstract with outline, pins and obstructions on M1 to M9.
     - n/a
   * - Liberty
     - Timing model of the block extracted from the routed database.
     - slow and fast, functional mode
   * - Netlist
     - Scan-inserted Verilog netlist.
     - n/a
   * - SPEF
     - Extracted parasitics of the routed block.
     - the kit's single RC set
   * - SDC
     - Constraints of the block, one file for each mode.
     - functional and shift
   * - Clock arrival table
     - Section 10.
     - slow and fast

10 Clock arrival table
======================

The clock arrival table lets the chip team check the macros' clocking
against the flops around them. For each of the 32 macro clock pins (``rclk``
and ``wclk`` of the 16 macros) it lists the pin and its 8 nearest flops on
the same clock, at the slow and fast corners, measured on the routed
database with its extracted parasitics (``make handoff`` writes
``clock_arrival_table.csv`` and a summary ``clock_arrival_table.rst``). The
columns of the full table are given below.

=================  ========================================================
Column             Content
=================  ========================================================
macro_pin          the macro clock pin that the row belongs to
pin                the macro pin itself, or one of its nearest flops
kind               macro or register
clock              clock at the pin
distance_um        distance from the macro pin
slow_arrival_ps    clock arrival at the pin, slow corner
slow_d_ps          D at a macro pin (140), 0 at a flop
slow_clock_ps      arrival plus D, the internal clock of a macro
fast_arrival_ps    as above, fast corner
fast_d_ps          D at a macro pin (81), 0 at a flop
fast_clock_ps      as above, fast corner
=================  ========================================================

The macro clock delay D is derived in Timberline-CSA Floorplan, Power and
Clocking, section 8.2.
