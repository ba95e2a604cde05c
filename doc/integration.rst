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
weight vectors. The die is 210.060 by 105.030 um (core 205.740 by 100.710 um) with 16
``fakeregfile_128x64`` macros. Signals use M1 to M7 and the power mesh
takes M8 and M9, so the chip routes no signal across the block.

Release 1.3 is a new build of the whole block from RTL, with no ECO. Its
RTL is that of release 1.2 with functional ECO 1 folded into the source,
so an indirect write of IND_DATA3 keeps record bits [62:56]
(Timberline-CSA Interface, section 6.3), and function and cycle behaviour
are unchanged. Synthesis maps each bank slice in an ABC run of its own, so
that the compares and sums of the slice loop keep their prefix structure.
The flow repairs the slow corner against the register file's view scaled
like the kit's flops, while sign-off, the hand-off and the own checks time
the macro with the sign-off views (run loop1). The outline and the pin
edges are those of release 1.2, and the placement and the clock tree are
built anew.

Release 1.3 is commit e9f87f4. Its views are those of run closure19, one
``make signoff`` from a clean clone of that commit, which rebuilds the
layout of run candC (run loop1, section 6). It builds the block from
RTL to GDS, signs off the final database and runs ``make handoff``, the own
checks and ``make macro-whatif`` on that database. The results of
closure19 are listed below.

=====================================  ==============================================
Step                                   Result
=====================================  ==============================================
Sign-off of the final database         SIGNOFF PASS, 29 checks passed
                                       (``signoff/csa.toml``), also with
                                       ``--release``
Hand-off of the final database         view check passed at every corner in both
                                       modes, constraints read back within 0.048 ps
Own checks on the final database       every check passed
Macro what-if on the final layout      no macro path below zero (section 11)
=====================================  ==============================================

Figures are those of the named runs, and the sources of each section are
given below. Figures that rest on the macro's typical-only Liberty, with
the estimated macro clock delay D, are estimates.

=======  ==================================================================
Section  Source of the figures
=======  ==================================================================
3        closure19, own checks
7        closure19, sign-off
8        closure19, own checks
9        closure19, ``make handoff``; the derate example and the
         case-analysis comparison of section 9.4 are closure9's and were
         not measured again
10       closure19, ``make handoff`` and own check ``clock_arrival_table``
11       closure19, ``make macro-whatif``, beside release 1.2 (closure15,
         run whatif_eco1)
=======  ==================================================================

Release 1.2 is commit a5c6acc, run closure16, functional ECO 1 on release
1.1's routed database. closure16 rebuilt the ECO database of closure15
byte for byte, so the figures of release 1.2 that these notes quote name
closure15. Release 1.1 is commit 0f488c7, run closure14, and release 1.0 is
commit 0a1636c, run closure7. Each of the three passed the sign-off, also
with ``--release``, and every own check.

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
     - 445
   * - ``rst_fabric_n``
     - in
     - ``clk_fabric``
     - north
     - 445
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
     - 5,000
   * - ``scan_out[15:0]``
     - out
     - ``clk_core`` in shift
     - south
     - 5,000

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

The block's timing assumes that every input, the clock pins included, is
driven by ``BUFx2_ASAP7_75t_R``, as the specification's port limits state. A
stronger clock driver at the chip only makes the block's clocks earlier.

Inside the block ``clk_core`` first drives one clock buffer at its pin,
which feeds the register tree's root near the die centre and the macro
trunk. The fabric tree serves the register block only, and is delayed at
its root until its mean arrival equals the mean core arrival at the core
registers that the paths between the clocks reach. An integrator who
delivers both clocks aligned at the pins therefore needs no other offset.
The tree's figures in closure19 are given in the table below.

=============================================  ==========  ==========================
Figure                                         Limit       Measured (closure19)
=============================================  ==========  ==========================
Insertion delay, clk_core (slow, fast)         350 ps      344.1 ps, 224.4 ps
Insertion delay, clk_fabric (slow, fast)       350 ps      284.3 ps, 168.3 ps
Skew with D, clk_core (slow, fast)             80 ps       64.3 ps, 42.6 ps
Skew, clk_fabric (slow, fast)                  80 ps       9.6 ps, 6.9 ps
Clock-tree slew (slow, typical, fast)          75 ps       72.1 ps, 62.6 ps, 61.1 ps
=============================================  ==========  ==========================

The clk_core insertion delay at the slow corner is that of the register
``g_bank[0].u_slice.close_row[5]``, and the earliest register pin reads
279.7 ps. Release 1.3 builds its tree anew, and its latest pin is 1.5 ps
later than that of release 1.2 (342.6 ps, closure15). The slew figure is
the worst of the 10,043 tree pins in both modes, at
``clkbuf_leaf_14_clk_core/A`` at the slow corner and at
``clkbuf_leaf_32_clk_core/A`` at the typical and fast corners. The chip
balances its tree against these insertion delays.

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
output delays are 0 ps from that arrival.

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

The block keeps its static IR drop within 3% of the supply on each rail at
the slow corner (0.63 V, 100 C, 18.9 mV), measured from the feed points.
The chip's drop up to the feed points adds to it, so the chip's share must
be budgeted separately. In closure24 the drop at the slow corner is 2.27%
on VDD (14.3 mV) and 2.61% on VSS (16.4 mV), with 40.8 mW of power at that
corner, on the base and on ECO 2's database alike. In closure19 it was 1.96% on VDD and 2.24% on VSS at the typical
corner. The power of closure19's final database at the typical corner is
given below.

==============================  =============================================
Item                            Power (closure19)
==============================  =============================================
Macros at full rate             26.1 mW (1.5 mW each assumed, with pin power)
Cells, workload activity        15.5 mW
Total                           41.6 mW
==============================  =============================================

8 Scan
======

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``,
balanced to within one flop (416 to 417 flops in closure19, whose shift
simulation passes on every chain). Shift runs at
100 MHz with both clocks at 10 ns and both resets inactive; ``scan_en`` is
timed in the shift mode, rising and falling (interface section 7).
All clock gates are open in shift, because their test enable is ``scan_en``.
Capture uses the functional mode with ``scan_en`` at 0, since the block has
no separate capture mode. A chain that passes between the two clocks holds
a lockup latch at each crossing.

9 Hand-off views
================

``make handoff`` builds the views from the final routed database, the
extracted parasitics and the mode constraints, and reads each one back with
the tool that uses it. The build fails where a view is missing or empty or
a read-back cannot run. ``make signoff`` runs it on the final database
(``build/flow/results/asap7/csa/base/6_final``) and compares the read-back
with the sign-off report (``build/signoff/csa/report.json``). The views are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - View
     - Content
     - Corners and modes
   * - GDS (``csa.gds``)
     - Routed block with the kit's cells. The kit has no layout of
       ``fakeregfile_128x64``, so each macro is an empty cell of that name,
       to be filled with the memory's own layout at chip assembly.
     - n/a
   * - LEF (``csa.lef``)
     - Abstract with outline, signal pins, supply pins on M8 and M9 and
       blockages on M1 to M7 (section 9.3).
     - n/a
   * - Liberty (``csa_CORNER_late.lib``, ``csa_CORNER_early.lib``)
     - Timing model of the block in both modes, a late view for maximum
       delays and an early view for minimum delays (section 9.4).
     - slow, typical and fast
   * - Netlist (``csa.v``)
     - Scan-inserted Verilog netlist.
     - n/a
   * - SPEF (``csa.spef``)
     - Extracted parasitics of the routed block.
     - the kit's single RC set
   * - SDC (``MODE_CORNER.sdc``)
     - Constraints of the block with all values resolved (section 9.1).
     - functional and shift, each at slow, typical and fast
   * - Clock arrival table
     - Section 10.
     - slow and fast

9.1 Constraints
---------------

Each hand-off SDC is written by ``write_sdc`` from a timing session of one
mode and one corner, set up as sign-off sets it up: the final database with
that corner's libraries and the extracted parasitics, the mode's
constraints sourced with the built clock tree, and both clocks propagated.
Every step of the hand-off times the register-file macro with the sign-off
views of ``make macro-libs`` (typical arcs with D), as sign-off does. The
flow's timing reads the same views except at the slow corner, where it
repairs against the scaled view of section 1. ``make handoff`` builds them
first, and stops before any timing session if a view is missing or lacks
the macro clock delay D of its corner. The kit's view has no D, and
constraints, model and read-back timed with it would agree with each other
while all of them missed D. ``make handoff-tests`` shows the hand-off
stopping on the kit's view and on a missing view.

The file holds the clocks, the clock uncertainty, the derates (5% on cells
and nets, 10% on the register-file macro), the case analysis of the mode,
the BUFx2 input drivers, the 5 fF output loads and the port delays. It
names ports, clocks and library cells only, and sources no other file.

The mode constraints take their port budgets against the mean clock arrival
at the block's registers, through a reference pin on the register nearest
that mean. A user of the Liberty view cannot name that pin, so each port
delay is resolved to a plain delay from the clock edge at the clock port.
The timer counts a maximum delay from the late arrival at the reference
register and a minimum delay from the early arrival. That arrival is added
to input delays and subtracted from output delays, so the checks at the
ports time as in sign-off. The arrival differs by 90 to 115 ps between the
slow and fast corners, which is why each corner has a file of its own. The
arrivals in closure19 are given below, in ps.

============  ========  =============  ============
Clock         Corner    Early arrival  Late arrival
============  ========  =============  ============
clk_core      slow      265.3          305.1
clk_core      typical   206.7          236.6
clk_core      fast      174.9          199.7
clk_fabric    slow      243.5          280.5
clk_fabric    typical   180.7          207.3
clk_fabric    fast      145.0          165.5
============  ========  =============  ============

For example, the 445 ps maximum input delay of ``ev_data`` is 750.1 ps in
``func_slow.sdc``, and the 0 ps minimum output delay of ``wt_data`` is
-265.3 ps there. A chip that reads the SDC with the block as its Liberty
model gets two warnings, since it holds no ``fakeregfile_128x64`` library
for the macro derate and the design is named ``csa``.

9.2 Constraint read-back
------------------------

Each SDC is read in a fresh session on ``csa.v`` and ``csa.spef`` with the
libraries of its corner, and its worst slack is compared with the sign-off
report of the same layout. The read-back fails when it has no report, a
report of another layout, or a report without a figure of one of the
modes, so ``make handoff`` called alone fails until the sign-off has judged
the layout, and ``make handoff-tests`` shows it failing without a report.
``make signoff`` runs the sign-off first. In closure19 the functional mode
read back the figures below, in ps. The sign-off gave the same figures to
within 0.048 ps in both modes.

========  ======  ======  ============  ===========
Corner    Setup   Hold    Output setup  Output hold
========  ======  ======  ============  ===========
slow      14.5    35.0    33.9          80.4
typical   176.3   21.2    176.3         53.3
fast      255.5   5.4     255.5         37.4
========  ======  ======  ============  ===========

The shift mode read back a setup slack of 3,988.9 ps at slow and a hold
slack of 5.4 ps at fast, as the sign-off did.

9.3 Abstract
------------

The abstract is written by ``write_abstract_lef`` with each occupied layer
blocked whole. M8 and M9 carry only the supply mesh, so their blockage is
removed, and each M8 and M9 stripe of VDD and VSS becomes a shape of its
supply pin. The chip may route over the gaps between the stripes. The
build checks that no signal net of the block is routed above M7.

The read-back in OpenROAD checks that ``csa`` is a block, that each pin
lies on the edge given in section 6, that M1 to M7 are blocked and that M8
and M9 hold nothing but supply pins. The abstract of closure19 has an
outline of 210.060 by 105.030 um with 90 pins on the north edge, 66 on the
west, 132 on the east and 33 on the south. The GDS is read back in KLayout, and its outline must
match the abstract's.

9.4 Timing model
----------------

Each corner has two Liberty views of the block, ``csa_CORNER_late.lib`` for
maximum delays and ``csa_CORNER_early.lib`` for minimum delays. The chip
reads them as the late and the early library of the cell, in OpenSTA with
``read_liberty -max`` and ``read_liberty -min``. Both hold the same arcs and
the same setup and hold tables, and they differ only in their
clock-to-output tables. One clock-to-output arc cannot hold both the latest
and the earliest path to an output, so either view read alone is optimistic
at the outputs on its other side.

The views cover both modes. ``write_timing_model`` writes a raw view from a
session of the corner with the functional constraints of that corner. The
input drivers are left out, because the model would count the clock port's
driver into each arc. The case analysis of ``scan_en`` is left out too, so
that the shift paths are in the view. In the functional mode the chip holds
``scan_en`` at 0, which removes its arcs, while any path that only the case
analysis cuts stays in the view as pessimism. No path between a port and a
register passes a macro, so the model does not depend on the macro view.
The views hold a setup and a hold arc at each input that reaches a register,
a clock-to-output arc at each output and the insertion delay of both clocks.
``ahb_haddr[1:0]`` and ``ahb_htrans[0]`` have no arc, since the block does
not read them. VDD and VSS appear as plain input pins.

``write_timing_model`` leaves the derates out of its arcs. A derate that the
chip applies to the block's cell covers the clock-to-output arcs, but setup
and hold arcs take no derate. The raw view's setup value is therefore the
data delay less the clock delay plus the register's setup time, where the
netlist is timed with 1.05 times the data delay less 0.95 times the clock
delay. At ``ahb_haddr[3]`` at the slow corner of run closure9 (commit
918576f) the data path is 688.6 ps and the capture clock path 255.7 ps
before derating. The netlist reads a setup slack of 292.89 ps with the
derates and 340.24 ps without them, since the derates take 34.57 ps on the
data path and 12.79 ps on the clock path. The raw view reads 336.79 ps,
43.9 ps more than the netlist. This example was not measured again. In
closure19 the raw view reads 56.9 ps more than the netlist at the same
port.

``scripts/handoff_model.py`` corrects the raw view with the flat timing.
The raw view is timed in a top that holds one instance of it, with the
hand-off SDC of each mode at its corner, and each port's slack is compared
with the flat netlist's read-back of the same SDC (section 9.2). The largest
positive gap of an input over both modes is added to all its setup tables,
or to all its hold tables. An output's setup gap, divided by the late
derate, is added to its clock-to-output tables in the late view, and its
hold gap, divided by the early derate, is taken off them in the early view.
Each correction is a constant on a whole table. The setup and hold tables
of ``write_timing_model`` are single values, so the views are exact at the
hand-off's operating point (BUFx2 drivers, 5 fF loads, the clocks of the
hand-off SDC) and not beyond it. A slower input slew at the chip is not
covered. The clock-to-output arcs still take the chip's derate of the
block's cell, so the views assume the 0.95 and 1.05 of the hand-off SDC
there. Without that derate an output's setup and hold slack would each read
about 5% of the arc too much.

The view check times the late and early views again in both modes. It fails
where a port shows more than 1 ps more slack than the flat netlist, and
where the netlist times a port that the views do not. Ports that only the
views time are listed as pessimism. ``make handoff-tests`` runs the check
on the raw view, where it fails at every corner, and on views without the
arcs of ``ev_valid``, where it fails as well. The widest gaps of
closure19's hand-off are given below in ps, positive where the view shows
more slack than the netlist. The raw view's figures come from
``build/handoff/work/scale_CORNER.txt`` and those of the corrected views
from ``build/handoff/work/views_CORNER.txt``.

========  ============  ========  ===============
Corner    Figure        Raw view  Corrected views
========  ============  ========  ===============
slow      Input setup   57.1      0.001
slow      Input hold    25.5      0.000
slow      Output setup  14.8      0.001
slow      Output hold   30.4      0.001
typical   Input setup   39.6      0.001
typical   Input hold    19.3      0.000
typical   Output setup  15.0      0.001
typical   Output hold   22.7      0.001
fast      Input setup   30.0      0.001
fast      Input hold    15.1      0.000
fast      Output setup  15.0      0.001
fast      Output hold   18.9      0.001
========  ============  ========  ===============

The figures are the wider of the two modes. Setup is timed with the late
view and hold with the early view. The modes differ by at most 0.003 ps.

The raw view is written without the case analysis of ``scan_en``, so that
it covers the shift mode. In run closure9 its functional gaps equalled
those of closure7's view, which was written with that case analysis, to
within 0.1 ps, so covering the shift mode costs no margin in the functional
mode. That comparison was not made again.

The correction leaves pessimism only where the raw view already showed
less slack than the netlist, or where the two modes differ. In closure19
that is 0.004 ps at most, except for the output hold of ``scan_out[13]``.
The views read it 0.9 ps below the netlist at the typical corner and 3.4 ps
below it at the fast corner, as the raw view does. No port is timed by the
views alone.

10 Clock arrival table
======================

The clock arrival table lets the chip team check the skew between each macro
and the flops that exchange data with it. For each of the 32 macro clock
pins (``rclk`` and ``wclk`` of the 16 macros) it lists the pin and those
flops, at the slow and fast corners, measured on the routed database with
its extracted parasitics in the functional mode (``make handoff`` writes
``clock_arrival_table.csv`` and a summary ``clock_arrival_table.rst``).

Both sets of flops come from the timing graph of the sign-off session. A
macro data pin belongs to the clock pin that has a timing arc to it, which
is the setup and hold check of an input or the clock-to-output arc of an
output. The launch flops of a clock pin are the registers that start a path
into one of its inputs, found by tracing the fan-in of those inputs back to
register startpoints. The capture flops are the registers whose data pins end
a path from one of its outputs, found by tracing the fan-out of those
outputs. Input ports and other macros on such paths are left out. A flop
that does both is listed once with the relation ``both``. The write clock
of a macro has no capture flops, since the write side has no output. Flops
on ``clk_fabric`` that launch into a macro on ``clk_core``, such as the
``init_window`` register, are listed with their clock. Their offset
compares two clocks, so the summary counts them apart and leaves them out
of its ranges.

The table does not list the flops nearest a pin by placement. A flop near a
macro need not exchange data with it, and the skew to such a flop
constrains no path.

The offset of a flop is its clock arrival minus the arrival at the macro
pin with D added. A negative offset means that the macro's internal clock
comes later than the flop's clock, which helps the setup of a launch flop's
path into the macro and takes from its hold margin. For a capture flop it is
the reverse. The columns of the full table are given below.

=================  ========================================================
Column             Content
=================  ========================================================
macro_pin          the macro clock pin that the row belongs to
pin                the macro pin itself, or the clock pin of one of its flops
kind               macro or register
relation           macro, launch, capture or both
clock              clock at the pin
distance_um        distance from the macro pin
slow_arrival_ps    clock arrival at the pin, slow corner
slow_d_ps          D at a macro pin (140), 0 at a flop
slow_clock_ps      arrival plus D, the internal clock of a macro
slow_offset_ps     clock of the flop minus that of the macro pin, slow corner
fast_arrival_ps    as above, fast corner
fast_d_ps          D at a macro pin (81), 0 at a flop
fast_clock_ps      as above, fast corner
fast_offset_ps     as above, fast corner
=================  ========================================================

The summary gives, for each macro pin, its clock with D at both corners, the
number of launch and capture flops on the same clock, the range of their
offsets and the number of flops on the other clock.

In closure19 the table holds 9,644 launch and capture links over the 32
macro clock pins, 128 of them to flops on the other clock. Its ranges are
given below, in ps.

========  ==================  ==================================
Corner    Macro pins, with D  Offsets of flops on the same clock
========  ==================  ==================================
slow      311.4 to 324.5      -30.9 to +24.8
fast      200.0 to 213.3      -25.6 to +16.5
========  ==================  ==================================

The most negative offset at both corners lies at the write clock of bank
3's record-low macro. At the slow corner three launch flops read -30.9 ps
there, ``stage_forward`` and ``stage_writes_high`` of bank 3 and
``slice_data[10]`` of bank 1, and at the fast corner ``slice_data[10]`` of
bank 1 reads -25.6 ps. These figures come from the hand-off's table
(``build/handoff/clock_arrival_table.csv``), which equals the own check's
table of the same database.

The macro clock delay D is derived in Timberline-CSA Floorplan, Power and
Clocking, section 8.2.

11 Exposure to the memory's corners
===================================

The block is signed off with the register file's typical view, the macro
clock delay D of each corner and a 10% derate on the macro's arcs. How the
memory really behaves at the slow and fast corners is therefore not
covered by sign-off. The memory's own corner views must be checked
against the figures below, which the block allows at the macro pins in the
functional mode. The figures of release 1.3 come from ``make
macro-whatif`` on the final layout of closure19, and those of release 1.2
from run whatif_eco1 on the ECO database of closure15. The shift mode
allows the same hold figures and several nanoseconds more for setup.

Each figure counts from the macro's own clock pin, ``rclk`` for
``rdata_out``, ``raddr_in`` and ``ren_in`` and ``wclk`` for the write
inputs, with the memory's internal clock delay inside, as the memory's
own view gives it. The latency at each macro clock pin is listed in the
clock arrival table of section 10. Clock-to-output is given as timed. A
view with corner data takes the 5% derate of the kit's cells, so its own
clock-to-output is multiplied by 1.05 at the slow corner and by 0.95 at the
fast corner before it is compared. On a path from one macro's read data to
the write inputs of the same or another macro, as in the slice loop, the
clock-to-output and the setup or hold share one figure. The read data and
input rows hold for paths between a macro and the flops or ports around
it.

The figures are given below. The view columns are the same on both
layouts.

========  ==========================================  ================  ================  =============  ============
Corner    Figure (ps)                                 closure19 allows  closure15 allows  Sign-off view  What-if view
========  ==========================================  ================  ================  =============  ============
slow      Read data clock-to-output, setup            at most 556.7     at most 437.5     393.8          494.9
slow      Read data clock-to-output, hold             at least 136.3    at least 129.0    322.2          447.8
slow      Input setup                                 at most -35.9     at most -72.9     -90.0          -64.0
slow      Input hold                                  at most 269.3     at most 275.2     190.0          216.0
slow      Macro to macro, clock-to-output plus setup  at most 477.8     at most 316.0     303.8          430.9
slow      Macro to macro, clock-to-output less hold   at least -67.0    at least -79.3    132.2          231.8
fast      Read data clock-to-output, setup            at most 731.7     at most 688.8     328.9          245.1
fast      Read data clock-to-output, hold             at least 85.1     at least 91.9     269.1          221.7
fast      Input setup                                 at most 436.6     at most 386.8     -31.0          -46.1
fast      Input hold                                  at most 148.1     at most 143.0     131.0          115.9
fast      Macro to macro, clock-to-output plus setup  at most 724.0     at most 630.9     297.9          199.0
fast      Macro to macro, clock-to-output less hold   at least -35.4    at least -40.4    138.1          105.8
========  ==========================================  ================  ================  =============  ============

The sign-off view meets every row on both layouts. In closure19 its least
margin is 17.1 ps, on the input hold at the fast corner, and 174.0 ps are
left on the macro-to-macro setup row. Release 1.2 left 12.0 and 12.2 ps on
these rows (closure15). The what-if view scales the typical arcs by the
corner ratio of the kit's flop (Timberline-CSA Floorplan, Power and
Clocking, section 8.3), which is 1.520 at the slow corner and 0.699 at the
fast corner on both layouts. In closure19 it meets every row at both
corners. At the slow corner it leaves 61.8 ps on the read data
clock-to-output, 46.9 ps on the macro-to-macro figure and 28.1 ps on the
input setup. On release 1.2 (closure15) it missed these rows by 57.4,
114.9 and 8.9 ps.

No macro path of closure19 is below zero on the what-if views, in either
mode or corner, so the slice loops meet a register file whose arcs scale
like the kit's flops. The worst loop path runs from the read data of bank
1's history-mark macro (``rdata_out[45]``) to its own ``wdata_in[31]``, at
+46.9 ps with the what-if view and +176.2 ps with the sign-off view. The
tightest macro path is an input setup, from bank 0's ``close_valid``
register to ``wdata_in[57]`` of bank 3's record-high macro, at +28.1 ps
with the what-if view and +54.1 ps with the sign-off view. The block's
worst setup slack at the slow corner (+14.5 ps) lies on the write-back
queue's drain select and on no macro path. On release 1.2 (closure15) the
what-if views put paths of 13 of the 16 macros below zero, down to
-115.0 ps on the slice loop from bank 0's record-low read data to its
record-high ``wdata_in[57]`` (run whatif_eco1).

A memory view must therefore meet the allowed figure of each row in the
closure19 column. ``make macro-whatif`` repeats the analysis on the final
layout and writes these figures, with the worst 20 paths of each kind, to
``build/whatif/macro_whatif.rst``.

12 Spare cells and metal-only changes
=====================================

The base layers carry 22 islands of spare cells, 330 cells and 36.6 um2 in
all, placed at fixed sites before global placement on a grid of at most
30 um in the west region, the middle band and the east region
(Timberline-CSA Floorplan, Power and Clocking, section 11). Each island
holds two NAND2, two NOR2, two inverters, an AOI21, an OAI21, an XNOR2, an
AO22, a BUFx4f, two scan flops and its own TIEHI and TIELO cells, all LVT.
The logic inputs are tied low through the island's TIELO, and their outputs
drive no net. The spare flops are part of the scan chains: each hangs
ungated on a ``clk_core`` leaf of the tree with SE on ``scan_en`` and only
D tied, so the chains shift through them and the tree balances them with
the other registers.

A functional fix after tape-out is made as a metal-only ECO on the routed
database. It rewires free spares of the nearest islands and adds, removes,
moves or resizes no cell. Only the nets whose connections change are routed
again, with every other wire held as it is. The route keeps new wires on M2
to M4, so such a fix changes the masks of M1 to M4 and V1 to V3 alone, and
the clock tree, M5 to M9 and V4 to V8 stay those of the base. A net whose
held wire covers the only access to a spare's pin is routed again with the
changed nets, and is named in the ECO's record. What a fix can reach is
bounded as follows:

* the 11 logic cells of each island that lies within a short wire of the
  logic to be changed, of which a change of about ten gates takes two or
  three islands;
* no new register beyond the two spare flops of each island, each on
  ``clk_core`` (no spare flop sits on ``clk_fabric``, and a fix in the
  register block's ``clk_fabric`` domain can use only logic);
* no new port, and no change of a clock gate or the tree;
* timing repair by rewiring alone, through a spare buffer where a net is
  long, since a resize or a threshold swap changes the base layers.

ECO 2 of release 1.4 is such a change (Timberline-CSA Interface, section 5,
``TRIM_FACTOR``). It uses ten spares of three islands (runs/eco2.rst).
