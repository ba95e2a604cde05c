.. ============================================================================
.. eco2_trial0.rst
.. Held routes of pin swaps on release 1.3
.. ============================================================================

=======================================================================
Trials eco2-t0 and eco2-t1: metal-only route with every other wire held
=======================================================================

1 Setup
=======

The trial ran on the routed database of closure19, the release build of
release 1.3 (59,758 nets, 1,452 of them clock nets). One edit changed
connections without adding, moving or resizing a cell: the inputs A and B
of ``_42621_`` (NAND2x1_ASAP7_75t_R at 10.53, 76.68 um, in the rate
engine's step logic) were swapped with ``eco/pin_swap.tcl``. The gate's
function changes, which does not matter for a routing trial. Two nets
changed their connections, ``u_rate_engine.step\[13\]`` (4 pins) and
``_02558_`` (5 pins).

The patched database and the list of the two nets went through the route
stage of ``mk/held_route.mk`` at 4 threads. The scratch session
(``eco/route_held.tcl``) reads the platform LEFs and the patched DEF,
removes the changed nets' wires and turns every other wired net into a
special net whose boxes are the old segments and vias. The global and
detailed router then see only the changed nets, and treat everything else
as an obstruction. ``eco/def_splice.py`` puts the routed statements into
the patched DEF, and ``eco/wire_copy.tcl`` copies those wires into the
patched database, which keeps everything else as it was. The commands
were::

    ECO_START_ODB=build/eco2_route/base/6_final.odb ECO_INSTANCES=_42621_ ECO_PINS="A B" \
      ECO_NETS=build/eco2_route/trial0/changed_nets.txt ECO_PATCHED_ODB=build/eco2_route/trial0/patched.odb \
      openroad -no_init -no_splash -exit eco/pin_swap.tcl
    make held-route HELD_ODB=build/eco2_route/trial0/patched.odb \
      HELD_NETS=build/eco2_route/trial0/changed_nets.txt \
      HELD_START=build/eco2_route/base/6_final.odb HELD_DIR=build/eco2_route/trial0/held \
      HELD_THREADS=4 HELD_KEEP_LAYERS="M5 M6 M7 M8 M9 V4 V5 V6 V7 V8"

2 Results
=========

The stage's lines::

    [INFO FLW-0804] Removed the wires of 2 changed nets.
    [INFO FLW-0805] Held 59750 nets as 1254809 special boxes in 9 s.
    [INFO GRT-0014] Routed nets: 2
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0810] 2 changed nets routed with every pin connected and no violation.
    route_held elapsed 28.59 s, peak 3309968 kB
    [INFO FLW-0837] Copied the wires of 2 changed nets from the spliced DEF.
    PASS  def_compare: 2 nets changed, 0 clock nets, layers M1 V1 M2 V2 M3 V3 M4

The sign-off command judged the ECO database with a temporary
configuration that holds only ``[frozen]``, with the release database as
its start, the keeps ``base_layers``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline``, and M5 to M9 and V4 to V8 as held layers::

    PASS  frozen       16 of 16 items passed, 63 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The comparison's own test (``make held-route-test``) passed its six cases
on this trial in 9 s: the good DEF passes, a moved clock wire, a wire on
M6, a stray net, a truncated DEF and a missing file fail.

The figures of the trial are given in the following table. Wire lengths
are centre-line lengths from the DEF, summed over the two nets.

==================================  ===================  ==================
Figure                              Release (closure19)  eco2-t0
==================================  ===================  ==================
Nets with changed connections       n/a                  2
Nets rerouted (def_compare)         n/a                  2
Nets rerouted (frozen check)        n/a                  2
Clock nets changed                  n/a                  0
Special nets, cells, ports changed  n/a                  0
Layers changed                      n/a                  M1 to M4, V1 to V3
Wire length of the two nets         20.3 um              19.0 um
Router violations                   0                    0 (1 after pass 0)
Open pins of the two nets           0                    0
DRT-1231 (pin without access)       n/a                  none
Scratch session (read to write)     n/a                  29 s, 3.3 GB
Whole stage with its check          n/a                  45 s
==================================  ===================  ==================

The sign-off ``routing`` check of the ECO database, run with the same
temporary configuration, passed in 145 s::

    PASS  routing      5 of 5 items passed, 145 s
            pass opens: 0 of 59756 signal nets open
            pass rules: 0 violations
            pass shorts: 0 shorts

The ``antenna`` check is not applicable, since the kit has no antenna
rules.

3 Round trip
============

The ECO database must compare clean against its start everywhere except on
the changed nets. Two ways of building it from the spliced DEF were tried
on the release layout with no edit. Reading the whole DEF into a new
database (``read_lef``, ``read_def``, ``write_db``) gave 0 nets rerouted in
the frozen check, but the database lost the 14 block properties (the
``bus_msb_first`` marks that ``write_verilog`` reads for the port buses),
the route guides and the router's markers, and the DEF reader marked the
supply pin of ``place9986`` special. Copying the wires opcode by opcode
into the patched database keeps all of that. Its copy of 2,915 unchanged
signal nets (every twentieth routed one) from the release DEF gave a DEF
byte-identical to the release's, and the frozen check with every layer
from M1 to M9 held passed (23 of 23 items, 0 nets rerouted). In the trial,
the DEF written from the ECO database equals the spliced DEF from its NETS
section on.

4 Forty-net trial
=================

A second trial (eco2-t1) swapped A and B of 20 two-input gates of the rate
engine at once, which changed 40 nets. It shows how the time grows and how
the layer check behaves. Net ``net8236`` ran on M5 and M6 in the release,
so its old wires leave those layers whatever the new route does, and M5 and
M6 can be held only for nets that never used them. With the full layer
range the router also took ``u_rate_engine.g_divide\[10\].g_step.u_step.divisor\[4\]``
up to M5, and the check with M5 and up held failed as it should::

    FAIL  def_compare: held layers changed: V4 M5 V5 M6 (40 nets changed, 0 clock nets, layers M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6)

``HELD_ROUTE_LAYERS=M2-M4`` kept every new wire on M2 to M4, and M7 to M9
were held. The two runs are compared in the following table, whose columns
name the layers open to the new wires.

======================================  ==============  ==============
Figure                                  M2 to M7        M2 to M4
======================================  ==============  ==============
Nets rerouted (def_compare)             40              40
Nets rerouted (frozen check)            not run         40
Clock nets changed                      0               0
Layers changed                          M1 to M6        M1 to M6
Violations per pass                     19, 0           59, 2, 0
Pin access                              80 s            74 s
Scratch session                         141 s           131 s
Whole stage with its check              159 s           148 s
======================================  ==============  ==============

The pin access grew from under a second to 80 s, and is most of the time.
The frozen check of the second run, with M7 to M9 and V6 to V8 held,
passed (12 of 12 items, ``nets_rerouted=40``).

5 Notes
=======

The Tcl binding of ``dbWireDecoder::getRect`` cannot return its values, so
``eco/wire_copy.tcl`` reads the patch rectangles of the changed nets from
the spliced DEF, in the order that the DEF reader encoded them. A first
attempt took them from ``dbWire::getShape``, which returns an empty box for
a patch, and the comparison caught the moved patches. ``detailed_route``
no longer takes ``-bottom_routing_layer`` (DRT-0509), so the layers come
from ``set_routing_layers`` alone.

The special boxes end at each old segment, so end-of-line rules can fire
between a new wire and a held one where the original wire ran on. With two
nets the router needed one extra pass. An ECO of many nets in a dense area
may need more, and the stage fails on any violation left
(FLW-0806, report ``route_held_drc.rpt``).

6 Unchecked
===========

Timing of the changed nets was not read, and no GDS was streamed. The
largest trial changed 40 short nets in one area, so the time of an ECO
spread over the block is not known. A changed net with a wiring rule of its own stops the wire copy
(FLW-0834), and a clock net in the list stops the scratch session
(FLW-0802); neither case was run.
