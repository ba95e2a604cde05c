.. ============================================================================
.. cts5.rst
.. Clock tree trials for insertion delay and the macro trunk
.. ============================================================================

=====================================================
Runs cts5 and cts5b: insertion delay and macro trunk
=====================================================

1 Setup
=======

cts5 and cts5b are clock tree trials on the placement of cts4 (clean2's,
with the old outline), each started with the ORFS targets ``do-4_1_cts
do-4_cts`` at 4 threads. They aimed at the insertion delay of 379.9 ps
that cts4b read at the slow corner (limit 350 ps). Figures are the tree
script's own, at the slow corner with clock wires estimated on M5, which
read 13 ps below the extracted figure on cts4. A last trial, dev5, ran the
tree of commit 721fe91 on the placement of the closure netlist (new outline,
behind compare in four levels).

2 Trials
========

The first trial put the clock gates and tree buffers in SLVT (cts5). The
register tree came 60 ps earlier::

    cts4   [INFO FLW-0973] Removed 35 builder delay buffers, core tree 661 leaves, 216.6 to 358.2 ps.
    cts5   [INFO FLW-0973] Removed 29 builder delay buffers, core tree 661 leaves, 190.7 to 299.2 ps.

The macro clock pins must stand D (140 ps) ahead of the register mean. With
the faster tree no tap on the register tree was early enough, and the taps
that the script chose left the macros late::

    cts5   [INFO FLW-0976] Macro clock pins within 74.3 ps of 127.8 ps, register mean 267.8 ps
    cts5b  [INFO FLW-0976] Macro clock pins 160.5 to 231.9 ps against 127.8 ps (taps at 1.2 ps/um)

A tap on the port net itself, with the source buffers at the clock pin,
loaded the port's BUFx2 driver and moved the whole tree 77 ps later. A trunk
of its own behind the root buffer gave 219.6 to 228.6 ps, because the root
already costs 83 ps. A trunk buffer per bank column at the clock pin again
slowed the port net, by 40 ps for the whole tree. The trunk that was kept
starts with one BUFx24 on the port net beside the root buffer, then one
buffer per bank column and one at each macro::

    cts5b  [INFO FLW-0984] Macro trunk gives 190.2 to 201.3 ps before its delays, against 134.6 ps.
    cts5b  [INFO FLW-0976] Macro clock pins 190.2 to 201.3 ps against 134.6 ps, register mean 274.6 ps,
           core tree 672 leaves, 270.2 to 310.0 ps.

The macros then stand 75 to 85 ps ahead of the register mean rather than D.
With the leaf window narrowed from 60 to 40 ps, the earliest register is
late enough that the skew with D (macro pin plus D against every register)
reads 71 ps on this estimate.

On the closure placement (dev5) the tree gave::

    dev5   [INFO FLW-0975] Leaf pass 1 took 14 buffers, core tree 655 leaves, 285.9 to 325.8 ps.
    dev5   [INFO FLW-0976] Macro clock pins 195.7 to 206.5 ps against 158.0 ps, register mean 298.0 ps,
           core tree 655 leaves, 296.6 to 336.5 ps.

The latest register, ``g_bank[2].u_slice.forward_low[60]``, sits behind a
clock gate clone at 243 ps and three levels of the gated tree. Its path
started with 55.8 ps and a 117 ps edge at the clock port, the delay of the
BUFx2 that the constraints assumed as the driver of every input. The chip's
tree ends in a clock buffer at each clock pin, so the constraints now drive
the clock pins with BUFx12_ASAP7_75t_SL (commit 86ec6d5).

3 Result
========

The table below gives the tree figures of each trial (ps, slow corner,
placement estimate).

=======  ======================  ==============  ===============  ============
Trial    Change                  Registers       Macro pins       Skew with D
=======  ======================  ==============  ===============  ============
cts4     LVT tree, taps          307.7 to 366.5  within 41.7      not read
cts5     SLVT tree, taps         240.9 to 299.2  within 74.3      over 80
cts5b    SLVT, trunk             270.2 to 310.0  190.2 to 201.3   71
dev5     closure placement       296.6 to 336.5  195.7 to 206.5   50
=======  ======================  ==============  ===============  ============

Not checked: these trials were not routed or extracted, and their hold was
not read. The figures of the closure layout are in closure1.rst.
