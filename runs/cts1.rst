.. ============================================================================
.. cts1.rst
.. First clock tree and global route
.. ============================================================================

==========================================
Run cts1: first clock tree and global route
==========================================

1 Setup
=======

run3's placed database was taken through the clock tree and global route.
The tree builder read the macro clock delay D (140 ps slow, 81 ps fast) as
the clock-tree path of the macro clock pins, from a run-time copy of the
macro Liberty, so that it balances the macro branch D early. The fabric
tree was delayed at its root to the core tree's arrival at the register
block. Setup and hold were then repaired against the flow constraints.

2 Result
========

The flow reported these lines::

    [INFO FLW-0972] Fabric tree 217.0 to 431.7 ps by 12 buffers, core 434.6 ps over 244 registers.
    [INFO RSZ-0046] Found 3052 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4145 hold buffers.
    [INFO FLW-0960] 4_1_cts at the slow corner: wns max -1.8 tns max -8.3
    [WARNING RSZ-0062] Unable to repair all setup violations.

The figures after each stage are given in the following table.

======================================  ============  ============
Figure                                  Clock tree    Global route
======================================  ============  ============
Setup WNS, slow (ps)                    -1.8          -22.0
Setup WNS, fast (ps)                    +261.4        +224.2
Hold WNS, fast (ps)                     +6.6          -0.5
Hold WNS, slow (ps)                     +11.9         +6.4
Hold buffers                            4,145         4,163
Global route overflow                   n/a           0
======================================  ============  ============

The project's scripts read these clock figures on the clock-tree database,
with D added at each macro pin:

==========  ==========  ==========  ===============  ===============
Clock       Skew slow   Skew fast   Insertion slow   Insertion fast
==========  ==========  ==========  ===============  ===============
clk_core    114.8 ps    122.6 ps    509.4 ps         347.2 ps
clk_fabric  23.9 ps     14.6 ps     439.7 ps         247.6 ps
==========  ==========  ==========  ===============  ===============

Hold buffers are 4.25% of the cell area and SLVT cells 12.4% of the cells.
The timing script with D in the macro arcs reads -52.5 ps of macro-to-flop
setup at the slow corner and -45.3 ps of flop-to-macro hold at the fast
corner, where the kit Liberty reads +17.0 ps and +35.7 ps.

3 Diagnosis
===========

Skew and insertion miss their limits (80 ps and 350 ps). The tree builder
added 40 delay buffers at the core root to balance the macro branch against
the register branch, which lengthens every path. The setup misses after
global route are the macro write-data inputs, which lose D because the
macros are clocked early. The figures use the platform's clock wire
estimate rather than extracted parasitics.

4 Open
======

Detailed routing was started on this database and had not finished when
this record was written. The next tree should hang the macro clock pins on
the register tree rather than on a balanced macro branch, and repair
should time the macros with D in their arcs.
