.. ============================================================================
.. closure3.rst
.. Clean build of 0634070, stopped in detailed routing
.. ============================================================================

=================================================
Run closure3: hold left short at global route
=================================================

1 Setup
=======

closure3 was ``make signoff NUM_CORES=8`` from a clean clone of commit
0634070 (C2 RTL, fixed outline, route-stage slew pass, the tree fixes of
runs/cts6.rst). Its tree stage repeated cts6c exactly. It was stopped in
detailed routing, once the global route showed hold missed at the fast
corner.

2 Global route
==============

The stage's repair_timing took 2,143 s. Its hold repair reached the
margin on all but one endpoint by iteration 80, then spent about 5,000
iterations on ``g_bank[0].u_slice.u_record_low.u_macro/wdata_in[13]`` and
ended with RSZ-0064. The slew pass then found 8 pins over the limit and
buffered 27 nets at its margin. The stage ended as below::

    closure3  [INFO FLW-0979] Slew pass after timing repair: 8 pins over the slew limit before, 0 after.
    closure3  [INFO FLW-0980] 5_1_grt: tns max -631.9 tns min -39.8  slew 0, capacitance 0, fanout 0 violations

Four scan inputs were short of hold at the fast corner, each fed straight
from a flop of another unit::

    u_queue.g_entry[1].rate[12]$_DFF_P_/SI      239.3  228.5  -10.8 (VIOLATED)
    u_queue.g_entry[1].rate[17]$_DFF_P_/SI      239.4  229.3  -10.2 (VIOLATED)
    u_queue.g_entry[1].rate[9]$_DFF_P_/SI       239.0  229.1   -9.9 (VIOLATED)
    u_queue.g_drain[0].select[6]$_SDFF_PN0_/SI  251.4  242.5   -8.9 (VIOLATED)

One more ``repair_timing -hold`` at the stage's 20 ps margin on the
stage's database (run at 4 threads through the flow's ``run`` target) left
hold at +19.7 ps in 58 s, with setup unchanged at -33.6 ps. That pass was
added to the stage's closing hook in 743ec77.

The worst setup path at global route runs from the read data of
``g_bank[2].u_slice.u_record_high`` through the slice's write data back
into the same macro (-33.6 ps at SS).

==================  ==========  ==========
Global route        closure1    closure3
==================  ==========  ==========
Setup WNS (ps)      -104.0      -33.6
Setup TNS (ps)      -2,151      -632
Hold WNS (ps)       +15.5       -10.8
Slew violations     26          0
Hold buffers        not read    7,409
==================  ==========  ==========
