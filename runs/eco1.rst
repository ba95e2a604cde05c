.. ============================================================================
.. eco1.rst
.. Functional ECO 1 on release 1.1: indirect write keeps bits [62:56]
.. ============================================================================

=====================================================================
Run eco1: functional ECO 1 on release 1.1's routed database
=====================================================================

1 Change
========

An indirect write of IND_DATA3 wrote ``trim_done`` (record bit 57) and
``valid`` (bit 56) from the written data in release 1.1, so a stale
read-modify-write could allow a second trim close in one window or count a
packet again (design review, C2.2). The fix keeps record bits [62:56] on
such a write (Timberline-CSA Interface, section 6.3). It is one line of
``rtl/csa_bank_slice.sv`` in ``eco/eco1_rtl.patch``, with the model's
``indirect_write`` in ``eco/eco1_model.patch`` and a directed case of the
bench run ``indirect`` in ``eco/eco1_tb.patch``. ``make eco1-src`` applies
the patches to a copy under ``build/eco1/src``. Release 1.1's files under
``rtl/``, ``tb/``, ``model/``, ``constraints/`` and ``flow/`` are unchanged,
and ``make`` still builds release 1.1's database from them.

The directed case reads IND_DATA3 of a context while ``trim_done`` is 0,
lets a trimmed event take the window's trim close, and writes the stale
word back, with ``valid`` stale as well in a second variant. The write lands
at every slot from 7 before to 11 after the trim close, so forwarding in
both directions is used. Each case requires TRIM_CLOSES to rise by exactly
one and DUPLICATES by the number of repeated packets. On release 1.1's RTL
(``make eco1-bench-base``) the run fails::

    BENCH ERROR at core edge 2550: IND_DATA3 of ctx 60 written back with stale trim_done at slot offset 1 from the trim close: TRIM_CLOSES rose by 2 and DUPLICATES by 0, expected 1 and 0
    BENCH ERROR at core edge 2688: IND_DATA3 of ctx 61 written back with stale valid and trim_done at slot offset 1 from the trim close: TRIM_CLOSES rose by 2 and DUPLICATES by 4, expected 1 and 5
    BENCH FAIL after 8 errors

On the patched copy every one of the 15 bench runs passes (``make
eco1-bench``), and ``signoff run signoff/csa_eco1.toml --only
lock,design,bench`` passes, as CI runs it.

2 Changed logic
===============

Synthesis maps the flat design in one run, and the patched netlist's
structure differed from the release's far from the change: 5,541 of the
16,112 endpoints had a different cone by structure. ``eco/netlist_diff.py``
therefore compares the two synthesized netlists by function as well. Each
net gets a structural signature and a simulation signature under 4,096
random patterns at the registers, macros and ports, from the cells'
Liberty functions. An endpoint whose simulation signature differs is
changed::

    endpoints compared 16112
    same structure     10571
    same simulation    5525
    endpoints changed  16

The 16 are ``wdata_in[57:56]`` of the four record-high macros and
``forward_high[57:56]`` of the four slices, which is what the RTL change
implies. Their patched cones were walked back to nets whose structural
(13) or simulation (78) signature the release's netlist has, and those nets
were found in the routed database by their drivers' names. The walk gave 78
cells to copy. Once the endpoints were rewired, 45 cells of the old cones
drove nothing and were removed, among them three buffers of the release's
repair. ``signoff``'s ``equiv`` then proved the ECO netlist equal to the
patched synthesized netlist at every register, output and macro input,
which covers the simulation matches.

3 Placement and repair
======================

The ECO stage (``eco/eco1_route.tcl``) reads release 1.1's routed database
with the functional mode's constraints and removes the 58,554 filler cells.
It starts the incremental global route, applies the edits and sweeps the
dead cells. Each new cell starts at the mean of the pins that it connects
to, and the detailed placement moves only the new cells, every other cell
locked. On eco1-r6 the new cones' final gates sat at the macros' centres
rather than their pins, and bank 3's ``wdata_in[57]`` read -62.2 ps at SS
after routing, so placement now uses pin positions.

The new cells and the nets that they drive are then repaired with every
other cell and net marked dont_touch. A new cell whose output slew is over
320 ps with a 60% margin takes the next stronger size, since the placement
estimate read ``eco1_net_57`` at 207.9 ps against 328.6 ps routed
(eco1-r7). ``repair_timing`` then sizes and buffers the new cones at a
30 ps setup margin. Hold is left to the swaps after the route, because the
repair's hold pass stopped with RSZ-3009 on a new net whose only loads were
dont_touch.

On closure15 the slew step sized one cell and the repair sized six and
buffered none::

    [INFO FLW-0911] eco1_cell_57: NAND2x1_ASAP7_75t_R to NAND2x2_ASAP7_75t_R, output slew 206.2 ps, then 116.3 ps.
    worst slack max -50.23
    [INFO RSZ-0051] Resized 6 instances: 3 up, 0 up match, 0 down, 3 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max 0.73
    [INFO FLW-0910] 78 cells added in all, 0 of them by the repair.

The repair's warning concerns paths whose cells are all dont_touch: the
placement estimate reads some of the release's paths below the 30 ps
margin, and nothing outside the new cones may change.

4 Route
=======

The route trials are recorded in runs/eco1_route.rst. The incremental
global route reroutes the new nets and the nets that gained a load. The
detailed route runs over the whole block from the guides, because
incremental routes among the existing wires did not converge.

On closure15 the route reached zero violations at its tenth iteration
(28,032, 6,788, 5,968, 688, 94, 61, 14, 11, 11, 0). The final DEF files of
release 1.1 and of the ECO were compared by ``make eco1-compare``
(``eco/def_compare.py``)::

    nets compared      58858
    nets rerouted      33759
    nets added         78
    nets removed       45
    clock nets changed 938
    layers touched     M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

Every signal layer changed, so ``[frozen]`` keeps no layer. 938 of the
1,386 clock nets were routed again, among them ``clk_fabric``, the
register tree's root net ``clk_core_regs``, the net of the buffer at the
``clk_core`` pin, the macro trunk and one of its four column nets. The
``clk_core`` port net kept its wires. The full list is in the stage's report
(``build/flow/reports/asap7/csa/eco1/eco_route_compare.rpt``). The
sign-off's ``frozen`` check counted 33,759 rerouted nets as well and
passed ``clock_tree``: the tree's cells, places and sinks are those of
release 1.1.

5 Timing
========

After the route, ``eco/eco1_swap.tcl`` plans threshold swaps with
extraction in the functional mode's constraints at a 12 ps setup margin,
and makes them with odb alone, which keeps every wire. At a changed
endpoint whose hold at FF is under 10 ps, the register that starts its
worst hold path takes the next slower threshold where setup stays at the
margin.

On closure15 the route left setup at -7.5 ps, on a path that the full route
slowed, and 15 swaps took it back::

    [INFO FLW-0982] ECO route: setup -7.5 ps, hold 7.2 ps.
    [INFO FLW-0980] Planned 14 swaps, left out 0 size changes: setup 13.8 ps, hold 7.2 ps.
    [INFO FLW-0976] Hold 7.2 ps at g_bank\[0\].u_slice.u_record_high.u_macro/wdata_in[57]: u_ingress.sweep_write$_SDFF_PN0_ to SDFHx1_ASAP7_75t_R, hold 20.0 ps, setup 13.8 ps.
    [INFO FLW-0975] Planned 15 swaps in all: setup 13.8 ps, hold 8.7 ps.
    [INFO FLW-0983] Swapped 15 cells.

The hold swap slows the sweep register that starts the shortest path into
bank 0's new cone (``sweep_write`` to ``eco1_cell_8`` to ``wdata_in[57]``,
7.2 ps at FF before it).

``make eco1-timing`` times both modes at the slow and the fast corner, one
session each, with each database's own extraction, on release 1.1's
database and on the ECO's. Its base figures equal the sign-off's of
closure14 to 0.1 ps.

The worst slack of both databases in both modes at both corners is given
in the following table, in ps.

==============  ==========  ==========  ==========  ==========
Figure          func SS     func FF     shift SS    shift FF
==============  ==========  ==========  ==========  ==========
Setup, 1.1      +11.0       +243.1      +4,184.5    +4,519.9
Setup, ECO      +13.8       +240.2      +4,183.4    +4,520.8
Hold, 1.1       +28.6       +7.5        +28.6       +7.5
Hold, ECO       +30.8       +8.3        +30.8       +8.3
==============  ==========  ==========  ==========  ==========

The slack at the 16 changed endpoints in the functional mode is given in
the following table, worst of each group, in ps. The changed cones take
the record-high macros' ``wdata_in[57]`` from +52.4 to +13.8 ps of setup at
SS, which is now the worst path of the block; it sets the ECO's setup
figure.

=======================  =========  =========  =========  =========
Endpoints                Setup SS,  Setup SS,  Hold FF,   Hold FF,
                         1.1        ECO        1.1        ECO
=======================  =========  =========  =========  =========
``wdata_in[57]``, 4      +52.4      +13.8      +24.7      +20.0
``wdata_in[56]``, 4      +197.7     +377.4     +25.9      +31.6
``forward_high[57]``, 4  +64.6      +50.2      +70.1      +52.6
``forward_high[56]``, 4  +310.0     +508.6     +43.2      +54.2
=======================  =========  =========  =========  =========

6 Sign-off
==========

``signoff run signoff/csa_eco1.toml`` on closure15 ended in ``SIGNOFF PASS
csa_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``.
Its ``[frozen]`` table starts at release 1.1's routed database and keeps
ports, pins, pin order, outline, clock tree and placement; the 45 dead
cells are listed under ``except``. It keeps no layer, since the route
changed every signal layer. ``netlist`` and ``logic`` cannot be kept,
because the change adds and removes logic cells and changes the function
at 16 endpoints, and ``base_layers`` cannot, because 78 cells were placed
in sites that fillers held and every layer was routed again. ``frozen`` reported::

    figures: cells_added=78 cells_removed=45 cells_resized=10 cells_moved=0 nets_rerouted=32086

The ten resized cells are threshold swaps of existing cells, two of them
registers (``u_ingress.sweep_write`` for hold and bank 1's
``stage_forward`` for setup). The other five swaps, the slew step's
upsizing and the repair's six resizes were of new cells. ``equiv`` proved the ECO
netlist equal to the patched synthesis at 6,670 registers, 167 outputs and
2,336 macro inputs (scan compared with ``scan_en`` at 0). The goals hold:
78 cells added against at most 86 and 45 removed against at most 50 (the
change needs 78 and 45, with 10% of margin), setup +13.8 ps against at
least +9.8 ps, hold +8.3 ps at FF against +6.3 ps and +30.8 ps at SS against
+25.0 ps. The record check passed 21 of 21 figures against the record that
``--record`` wrote on eco1-r7's database. ``signoff run
signoff/csa_eco1.toml --record -j 12`` on closure15's ECO database then
wrote the record anew (SIGNOFF PASS, 29 passed; record not compared), so
runs/signoff.csv now holds the release build's figures: setup +13.8 ps
(was +13.2 ps from eco1-r7), hold +8.3 ps (+6.1 ps), power 41.30 mW and
wire length 513,482 um (513,668 um). The figures before and after are
given in the following table.

==============================  ===========  ===========  ===========
Figure                          Limit        Release 1.1  ECO
==============================  ===========  ===========  ===========
Setup, func SS                  0            +11.0 ps     +13.8 ps
Setup, func TT and FF           0            +167.7,      +164.7,
                                             +243.1 ps    +240.2 ps
Setup, shift SS                 0            +4,184.5 ps  +4,183.4 ps
Hold, func and shift, SS        0            +28.6 ps     +30.8 ps
Hold, func and shift, TT        0            +19.7 ps     +20.4 ps
Hold, func and shift, FF        0            +7.5 ps      +8.3 ps
Worst data slew, SS             320 ps       280.1 ps     299.5 ps
Clock pin slew at TT            60 ps        49.2 ps      49.4 ps
Port register skew, func SS     55.6 ps      19.8 ps      20.1 ps
Port register skew, shift SS    500 ps       26.2 ps      28.2 ps
Static IR drop, VDD and VSS     3%           1.94, 2.22%  1.94, 2.22%
Cells at synthesis              not limited  48,154       48,770
Cells placed                    not limited  58,161       58,194
Cell area                       not limited  7,738 um2    7,742 um2
Wire length                     not limited  512,416 um   513,482 um
Power, workload at TT           not limited  41.3 mW      41.3 mW
Router violations, DRC, LVS     0, pass      0, 0, pass   0, 0, pass
==============================  ===========  ===========  ===========

The worst data slew is the input of the new cell ``eco1_cell_76``.

7 Own checks, hand-off and what-if
==================================

Every own check passed on the ECO database. The clock figures are given in
the following table, release 1.1's from closure14.

=================================  ==========  ===========  ===========
Own check                          Limit       Release 1.1  ECO
=================================  ==========  ===========  ===========
Insertion, clk_core slow / fast    350 ps      338.9 /      342.6 /
                                               225.7 ps     229.6 ps
Insertion, clk_fabric slow         350 ps      286.0 ps     285.7 ps
Skew with D, clk_core slow / fast  80 ps       50.7 /       53.4 /
                                               38.1 ps      41.4 ps
Skew, clk_fabric slow / fast       80 ps       12.5 /       12.8 /
                                               8.2 ps       8.6 ps
Clock-tree slew, slow              75 ps       70.1 ps      69.4 ps
Clock-tree slew, typical / fast    75 ps       66.1 /       65.3 /
                                               65.6 ps      64.9 ps
Hold buffer share                  10%         6.77%        6.77%
SLVT share                         32%         13.66%       13.71%
Utilization at the floorplan       53 +/- 2%   54.2%        54.2%
=================================  ==========  ===========  ===========

With the clock nets routed again from their own guides, the insertion
delay rose by 3.7 ps to 342.6 ps at bank 2's ``close_marked[12]`` and keeps
7.4 ps of margin, and the skew rose by 2.7 ps. The worst tree pin is still the east column
buffer of the macro trunk, ``macro_column_3/A``. The four-state reset of the
patched RTL and of the ECO netlist, the scan shift and the clock arrival
table passed.

The hand-off was built from the ECO database. Its view check passed at
every corner in both modes with no port beyond 1 ps, and its constraints
read back within 0.049 ps of the ECO's sign-off. The macro what-if
(runs/whatif_eco1.rst) reads the macro paths at +13.8 ps on the sign-off
views (closure14: +29.6 ps) and -115.0 ps on the what-if views (closure14:
-99.5 ps), both on the changed cone into bank 0's ``wdata_in[57]``.

8 Release run
=============

``signoff run signoff/csa_eco1.toml --release -j 8 --out
build/signoff_release_eco1`` in closure15, at fff2089 (whose sign-off
inputs equal 51d8020's), ran in 9 min 9 s beside the own checks and the
macro what-if and ended in ``SIGNOFF PASS csa_eco1: 30 passed; not
applicable: antenna, rebuilt, levels, faults``, with ``release`` true in
its report and the same figures as section 6 (setup 0.013761 ns, hold
0.008255 ns).

closure15's ``make signoff`` had been started seven times, so the release
build is closure16 (runs/closure16.rst): one ``make signoff
NUM_CORES=12`` from a clean clone of a5c6acc, 1 h 57 min, exit status 0.
Its ECO database is byte for byte closure15's, and ``--release`` on it
ended in ``SIGNOFF PASS csa_eco1: 30 passed`` in 6 min 44 s with
``release`` true. ECO 1 at commit a5c6acc, build closure16, is release
1.2.

9 Not checked
=============

At release 1.2 the directed case had no replay unit or deferral between
the read and the write-back, and the model did not check reserved bit 63
(design review, B6 and B7). Cases for both were added to the bench patch
after release 1.2 (section 10). The route did not hold the clock wires
(runs/eco1_route.rst), so W1 rests on the clock figures measured on the
ECO database. The stage's
own timing reads the flow's extraction at both corners, as the sign-off
reads one set of RC rules at both. The DRC deck ran on the sign-off's
sample of the die's windows, as for release 1.1.

10 Bench cases after release 1.2
================================

The model patch now writes reserved bit 63 as 0 on every event, a
duplicate too, and on every replay operation, as the interface, section
6.3, states. Four cases were added at the end of bench run ``indirect``,
after the existing ones, so that the earlier random streams are unchanged.
They are listed in the following table.

=============================  =============================================
Case                           Check
=============================  =============================================
``reserved_bit_event``         bit 31 written, kept across an event of
(contexts 200 and 201)         another context of the bank, cleared by a
                               counted event (200) or a duplicate (201)
``stale_pending_write_back``   a word read before a deferred trim close is
(context 504)                  written back after the deferral with bit 31
                               set, and a word read while the close was
                               pending is written back after the replay
                               close; one rate update and one trim close,
                               and the replay close clears bit 31
``reserved_bit_replay``        a replay of a stale list entry that finds no
(context 508)                  close pending clears bit 31
=============================  =============================================

The stale-pending case saturates bank 0 as the contention run does, with
24 idle contexts holding the write-back queue and 5 decoys ahead of the
context in the list. The run printed:

.. code-block:: text

   stale pending flags of IND_DATA3: deferral 161 slots after the read and 27 before the write-back, replay close 127 and 42
   reserved bit 63: replay with no close pending 53 slots after the read of bit 31

``make eco1-bench-indirect`` passed with 29,945 cycles (28,137 before),
all 15 runs of ``make eco1-bench`` passed, and ``make eco1-bench-base``
still fails on release 1.1's RTL, where the run reaches its error limit in
the earlier stale ``trim_done`` case. Each new check was seen to fail on a
bad copy of the patched sources, as the following table shows.

=====================================  =====================================
Bad input                              First failing line
=====================================  =====================================
RTL keeps bit 63 on events and         ``IND_DATA3 of ctx 200 read as
replays                                b1020000 after a counted event``
RTL keeps bit 63 on replays only       ``IND_DATA3 of ctx 504 read as
                                       b3400000 after the replay close``
RTL keeps bit 63 on duplicates only    ``IND_DATA3 of ctx 201 read as
                                       a1020000 after a duplicate``
Model of release 1.2 (bit 63 never     ``indirect read of ctx 200 word 3:
cleared), patched RTL                  expected b1020000, got 31020000``
RTL writes ``close_pending`` from the  ``IND_DATA3 of ctx 504 read as
write (close lost)                     b5400000 after a write-back``
RTL lets a write set                   ``2 rate updates of the context,
``close_pending`` (close repeated)     TRIM_CLOSES rose by 1``
RTL lets a write clear                 ``IND_DATA3 of ctx 504 read as
``trim_pending``                       b9400000 after a write-back``
=====================================  =====================================

An RTL that writes ``trim_pending`` from the write is caught first by the
existing case of context 21, so the run stops before the new case. Each
distance of the stale-pending case is a single one, and both pending flags
are stale together. A write-back next to the replay operation and a
normal close with only ``close_pending`` stale rest on the contention
run's random read-modify-write. The bench and model patches are not
inputs of the layout. The ECO stage's content stamp and the patched
synthesis now read only the RTL patch and the release's RTL, so a later
bench or model change does not start the ECO's synthesis and route again.
