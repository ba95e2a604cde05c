.. ============================================================================
.. place1.rst
.. First placement of the full RTL
.. ============================================================================

=============================
Run place1: first placement
=============================

1 Setup
=======

The first synthesis of the full RTL (LVT and RVT, flat, no adder map) gave
47,553 cells and 10,443 um2, of which 4,400 um2 are the 16 macros. The core
was sized at 53% and placed with timing-driven global placement.

2 Result
========

The flow reported these lines::

    [INFO GPL-0042] Number of overflowed tiles: 946 (1.40%)
    [INFO FLW-0960] 3_4_place_resized at the slow corner: wns max -174.6 tns max -92885.9
    g_bank[0].u_slice.u_record_high.u_macro/wdata_in[1] (fakeregfile_128x64) 1026.0 1200.6 -174.6 (VIOLATED)

The worst path runs from the slice's cycle-3 register through an XOR
compare and a chain of 16 OR gates to the record high word's write data.
The chain is the write-back queue's lowest-entry select, written as
``eligible & (~eligible + 1)``, which synthesis mapped to a ripple
increment.

3 Fix
=====

The drain and allocation selects were rewritten as one OR tree per entry.
The bench's queue runs passed unchanged. The next run (place2) moved the
worst path elsewhere.
