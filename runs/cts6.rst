.. ============================================================================
.. cts6.rst
.. Clock tree faults of closure2 and their fixes
.. ============================================================================

=========================================================
Runs closure2 and cts6: registers on upper tree nets
=========================================================

1 Setup
=======

closure2 was ``make signoff NUM_CORES=8`` from a clean clone of commit
4dd6a6f, the first build of the C2 RTL (2ba54ad) with the fixed outline.
It was stopped during its global route, once its tree log showed the core
tree 170 ps wide. The trials cts6, cts6b and cts6c reran the tree stage
(ORFS targets ``do-4_1_cts do-4_cts``) on closure2's placement with the
tree script of later working copies, at 8 threads (cts6, cts6b) and 6
threads (cts6c). Figures are the tree script's own, at the slow corner with
clock wires estimated on M5.

2 closure2
==========

Synthesis gave 6,669 scan flops (6,490 on closure1) and a starting
utilization of 54.0%. Setup at placement read -42.5 ps with ideal clocks,
on long wires from the rate engine's divide stages. The tree went wrong in
its leaf passes::

    closure2  [INFO FLW-0974] Gated branches took 195 buffers, core tree 700 leaves, 187.3 to 353.9 ps.
    closure2  [INFO FLW-0975] Leaf pass 0 took 145 buffers, core tree 700 leaves, 301.1 to 462.4 ps.
    closure2  [INFO FLW-0975] Leaf pass 1 took 10 buffers, core tree 700 leaves, 313.9 to 482.9 ps.
    closure2  [INFO FLW-0976] Macro clock pins 210.0 to 221.7 ps against 188.1 ps, register mean 328.1 ps,
              core tree 700 leaves, 324.7 to 493.7 ps.

The builder had hung one register (``u_queue.queue_count[1]``) on
``clknet_1_1_0_clk_core_regs``, a net of the tree's second level that also
feeds nine leaf buffers. The leaf passes took that net for a leaf with an
early register and put seven balance buffers in series at its driver,
which delayed all nine leaf buffers below it by 140 ps.

Two more causes kept the tree late. The clock port net, driven by the
BUFx2 that the specification's port limits give, runs 75 um from the
north-edge pin to the root and trunk buffers and reached them at 70 to 74
ps with a 160 to 166 ps edge. The builder also left ``clkbuf_1_1_0`` at
the east edge (203, 42) feeding six leaf buffers near x = 90 um, whose
inputs saw a 330 to 340 ps edge.

3 Trials
========

cts6 gave every register on a net that also drives tree cells a leaf
buffer of its own, ahead of the balance::

    cts6   [INFO FLW-0985] 1 upper tree nets gave their registers a leaf buffer, core tree 700 leaves, 216.1 to 353.9 ps.
    cts6   [INFO FLW-0975] Leaf pass 1 took 11 buffers, core tree 700 leaves, 313.9 to 353.9 ps.
    cts6   [INFO FLW-0976] Macro clock pins 210.0 to 221.7 ps against 186.2 ps, register mean 326.2 ps,
           core tree 700 leaves, 324.7 to 364.7 ps.

cts6b added two steps: each branch buffer moved to the centre of its loads,
and a tree buffer at the clock pin after the trunk. The pin buffer took
42 ps off the whole tree. The branch step took 5 ps off the latest leaf,
but its walk up the tree also followed data buffers behind registers and
moved 2,178 of them, so it is not kept::

    cts6b  [INFO FLW-0986] 2178 branch buffers moved to their loads' centre, core tree 700 leaves, 227.8 to 349.0 ps.
    cts6b  [INFO FLW-0976] Macro clock pins 214.4 to 230.0 ps against 184.2 ps, register mean 324.2 ps,
           core tree 700 leaves, 323.1 to 362.9 ps.
    cts6b  [INFO FLW-0987] Clock pin buffer: macro clock pins 171.8 to 187.4 ps, core tree 700 leaves, 280.9 to 320.7 ps.

The leaf buffer for such registers and the clock pin buffer were committed
in 0634070. cts6c is that commit's tree on the same placement.

::

    cts6c  [INFO FLW-0987] Clock pin buffer: macro clock pins 171.0 to 182.7 ps, core tree 700 leaves, 286.1 to 326.1 ps.
    cts6c  [INFO FLW-0972] Fabric tree 191.3 to 298.2 ps by 6 buffers, core 300.7 ps over 365 registers.
    cts6c  [INFO FLW-0960] 4_1_cts at the slow corner: wns max -1.5 tns max -1.5

The macro clock pins then stand about 5 to 17 ps behind their target, the
middle of the core range less D (about 166 ps). The tree stage of
closure3, a clean build of 0634070 at 8 threads, gave the same lines.
