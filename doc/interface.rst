.. ============================================================================
.. interface.rst
.. Timberline-CSA ports, protocols and registers
.. ============================================================================

=============================
Timberline-CSA Interface
=============================

1 Ports
=======

The ports are grouped by interface in the table below. Each port belongs to
the clock named for its interface, and all are sampled or driven at that
clock's rising edge.

================  =====  ============  ===  =====================  ==================================
Interface         Edge   Clock         Dir  Port                   Function
================  =====  ============  ===  =====================  ==================================
Event link        west   clk_core      in   ev_valid               event offered
Event link        west   clk_core      in   ev_data[63:0]          event word
Event link        west   clk_core      out  ev_ready               event accepted when high with valid
Rate update       east   clk_core      out  rate_valid             one update this cycle
Rate update       east   clk_core      out  rate_ctx[8:0]          context of the update
Rate update       east   clk_core      out  rate_data[47:0]        update word
Weight vector     east   clk_core      out  wt_valid               one vector this cycle
Weight vector     east   clk_core      out  wt_ctx[8:0]            context of the vector
Weight vector     east   clk_core      out  wt_data[63:0]          eight 8-bit weights
AHB-Lite slave    north  clk_fabric    in   ahb_hsel               slave select
AHB-Lite slave    north  clk_fabric    in   ahb_haddr[11:0]        byte address
AHB-Lite slave    north  clk_fabric    in   ahb_htrans[1:0]        transfer type
AHB-Lite slave    north  clk_fabric    in   ahb_hwrite             write
AHB-Lite slave    north  clk_fabric    in   ahb_hsize[2:0]         transfer size
AHB-Lite slave    north  clk_fabric    in   ahb_hwdata[31:0]       write data
AHB-Lite slave    north  clk_fabric    in   ahb_hready             previous transfer complete
AHB-Lite slave    north  clk_fabric    out  ahb_hrdata[31:0]       read data
AHB-Lite slave    north  clk_fabric    out  ahb_hreadyout          transfer done
AHB-Lite slave    north  clk_fabric    out  ahb_hresp              ERROR response
Clocks, resets    north  n/a           in   clk_core, clk_fabric   clocks
Clocks, resets    north  n/a           in   rst_core_n             core reset, synchronous, low
Clocks, resets    north  n/a           in   rst_fabric_n           fabric reset, synchronous, low
Scan              south  clk_core      in   scan_en                shift enable
Scan              south  clk_core      in   scan_in[15:0]          chain inputs
Scan              south  clk_core      out  scan_out[15:0]         chain outputs
================  =====  ============  ===  =====================  ==================================

2 Event link
============

An event is transferred at a rising edge of ``clk_core`` where ``ev_valid``
and ``ev_ready`` are both high. ``ev_ready`` comes from a flop and never
depends on ``ev_valid`` or ``ev_data`` in the same cycle. It is low during
core reset and during the initialization sweep. It is also low for one cycle
before each indirect memory access, which takes the pipeline slot of that
cycle, and for two consecutive cycles at each replay unit (Timberline-CSA
Specification, section 7.5). Units run only after a close has been deferred,
while the deferred list holds a context or its overflow flag is set, and
start at most once in 32 cycles. Section 12 of the specification bounds how
long they run. Outside those cycles an event is accepted in every cycle.

3 Rate and weight outputs
=========================

``rate_valid`` and ``wt_valid`` are high for one cycle per update and have
no backpressure. ``rate_ctx``, ``rate_data``, ``wt_ctx`` and ``wt_data``
are valid only while their valid bit is high. Rate updates of a context
leave in the order of its closes, and so do its weight vectors.

4 AHB-Lite slave
================

The slave follows AHB-Lite. A transfer is registered when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. Only word transfers
(``ahb_hsize`` = 2) are supported; any other size gets the ERROR response.
The ERROR response takes two cycles: ``ahb_hreadyout`` low with
``ahb_hresp`` high, then ``ahb_hreadyout`` and ``ahb_hresp`` high.

Configuration registers and the identification and status registers answer
without wait states. Counters answer without wait states while the core is
ready. An access to the indirect window inserts wait states until the core
domain has completed it. A write to ID, STATUS or a counter is ignored and
gets the OKAY response. While the core is in reset or initializing, an
access to a counter or to the indirect window gets the ERROR response and
has no effect. The indirect window is IND_DATA0 to IND_DATA7. IND_CTX
answers as a configuration register does. Addresses not listed read as zero
and ignore writes.

5 Registers
===========

Offsets are byte addresses on ``ahb_haddr``. Fields not listed read as zero.

=======  ============  ====  ============  ==================================================
Offset   Name          Type  Reset         Fields and function
=======  ============  ====  ============  ==================================================
0x000    ID            RO    0x43534101    identification
0x004    STATUS        RO    0             [0] core ready (out of reset and sweep complete)
0x010    MD_GAIN       RW    0x80          [7:0] multiplicative decrease gain, units 1/256
0x014    AI_STEP       RW    0x000400      [23:0] additive increase step
0x018    TRIM_FACTOR   RW    0x080         [8:0] trim decrease factor, units 1/256, 0 is off
0x01C    RATE_MIN      RW    0x000100      [23:0] lower rate clamp
0x020    RATE_MAX      RW    0xFFFFFF      [23:0] upper rate clamp
0x024    INIT_RATE     RW    0x100000      [23:0] rate written by the sweep
0x028    INIT_WINDOW   RW    0x08          [7:0] window length written by the sweep
0x040    EVENTS        RO    0             accepted events, modulo 2^32
0x044    DUPLICATES    RO    0             events found to be duplicates
0x048    CLOSES        RO    0             closes taken
0x04C    DEFERRED      RO    0             close requests not taken
0x050    TRIM_CLOSES   RO    0             trim closes taken
0x080    IND_CTX       RW    0             [8:0] context of the indirect window
0x100    IND_DATA0     RW    n/a           record low word [31:0]
0x104    IND_DATA1     RW    n/a           record low word [63:32]
0x108    IND_DATA2     RW    n/a           record high word [31:0]
0x10C    IND_DATA3     RW    n/a           record high word [63:32]
0x110    IND_DATA4     RW    n/a           history mark word [31:0]
0x114    IND_DATA5     RW    n/a           history mark word [63:32]
0x118    IND_DATA6     RW    n/a           history RTT word [31:0]
0x11C    IND_DATA7     RW    n/a           history RTT word [63:32]
=======  ============  ====  ============  ==================================================

Counters are cleared by core reset and wrap. The five counters live in the
core domain. Every close request of a counted event or a replay operation
(Timberline-CSA Specification, section 7.1) is counted once, by CLOSES when
the close is taken and by DEFERRED when it is not. A context whose close is
pending requests it again at each counted event, and each of these requests
that is not taken adds to DEFERRED again. DEFERRED therefore counts requests,
not deferred windows. Duplicates and indirect accesses request no close.
TRIM_CLOSES counts the trim closes among those in CLOSES.

A counter read returns the count as it stands after the ``clk_core`` edge
before the edge that registers its address phase. An event is counted at
edge 1 of its operation, and a duplicate, a close or a deferral at edge 4
(Timberline-CSA Specification, section 12). An access registered at the
first edge that samples ``rst_core_n`` low, or at the next edge, is answered
normally with the count from before the reset.

Configuration registers live in the fabric domain and are read by the core
synchronously. A configuration write takes effect for closes that reach the
factor stage from the fourth core cycle after the write's data phase; which
close first sees it within that window is free. Which rows of a running
sweep take a new INIT_RATE or INIT_WINDOW is free.

TRIM_FACTOR is the factor of the forced decrease that a trim close applies
to the rate (Timberline-CSA Specification, section 9). A value of 0 turns
the forced decrease off (ECO 2 of release 1.4), and a trim close then takes
its rate from the mark fraction as a normal close does. It remains a trim
close, counted by TRIM_CLOSES and flagged in its rate update. Release 1.3
applied a value of 0 as a factor of 0, which set the rate to RATE_MIN.

6 Indirect access
=================

6.1 Pipeline slot
-----------------

An access to IND_DATA0 to IND_DATA7 reads or writes 32 bits of the record
or history of context IND_CTX. The fabric passes the request to the core as
a level, together with context, word, direction and data, all held until
the core answers. The core reserves one pipeline slot by dropping
``ev_ready`` for one cycle. When the core takes the request in cycle k,
``ev_ready`` is low in cycle k+1, no event is accepted at edge k+1, and the
access is loaded into the ingress register at that edge in place of an
event. Edge k+1 is the edge s of the access's slot. The access then passes
through the bank slice in order with the events around it, as an event
accepted at edge s would: it sees every event accepted before it and none
accepted after it. It reads or writes the record and history at edge s+3,
in cycle 3 of its operation (Timberline-CSA Specification, section 12).

The fabric raises the request at the first ``clk_fabric`` edge after the
edge that registers the address phase, and the core takes it in the core
cycle that follows. Without a replay unit, an access therefore takes the
slot of the fourth core edge after the edge that registers its address
phase.

6.2 Order against replay units
------------------------------

A replay unit has priority over an indirect access. A unit that starts in
cycle u holds ``ev_ready`` low in cycles u+1 and u+2 and owns the slots of
edges u+1 (its empty slot) and u+2 (its replay operation), as section 7.5 of
the specification gives. The core takes no request in cycles u and u+1, and
a request that is waiting then is taken in cycle u+2. An access that would
otherwise take the slot of edge u+1 or u+2 therefore takes the slot of edge
u+3, directly behind the replay operation, and is performed at edge u+6.
The replay operation is performed at edge u+5, so the access sees its
result, for example ``close_pending`` cleared by a replay close of the
access's context. An access that takes the slot of edge u or an earlier one
is performed ahead of the replay operation. A unit never waits for an
access.

6.3 Writes
----------

An indirect write changes no bit outside the 32 addressed. Of IND_DATA3 it
changes only bits [23:0] and bit 31, and keeps bits [30:24], which hold
record high word bits [62:56]. The fields of IND_DATA3 are listed in the
table below with the effect of a write on each.

===========  ==========  ==================  ==========================
IND_DATA3    Record      Field               Indirect write
===========  ==========  ==================  ==========================
[15:0]       [47:32]     win_marked [23:8]   written
[23:16]      [55:48]     window_len          written
[24]         [56]        valid               kept
[25]         [57]        trim_done           kept
[26]         [58]        trim_pending        kept
[27]         [59]        close_pending       kept
[30:28]      [62:60]     last_path           kept
[31]         [63]        reserved            written, must be 0
===========  ==========  ==================  ==========================

The kept fields are changed by the pipeline itself. A read-modify-write of
IND_DATA3 spans several fabric cycles, and an event, a deferral or a replay
operation of the context can be performed between its read and its write.
Written back from a stale read, ``valid`` could let the filter count a
packet again, ``trim_done`` could allow a second trim close in one window,
``trim_pending`` or ``close_pending`` could lose a pending close or repeat
it, and ``last_path`` could give a replay close the path class of an older
event. A kept field takes no value from the write. It holds the value
that it has when the write is performed at edge s+3, which includes the
effect of every operation ahead of the write. These fields can be read
through the window but not set or cleared by software.

Bit 31 of IND_DATA3 is stored into the reserved bit 63 and reads back as
written until the next event or replay operation of the context, which
writes the bit as 0. The bit has no function. Software must write it as 0.

6.4 Rate field
--------------

An indirect read of the rate field returns the newest rate that has left
the rate engine (section 7.4 of the specification's rules applies to it).
An indirect write of the rate field removes any queued rate of the context,
and a result of the context that leaves the engine in the cycle in which the
write is performed, or later, overwrites the written value.

6.5 Handshake
-------------

The request and acknowledgment form a four-phase handshake. The fabric
raises the request, the core performs the access and raises the
acknowledgment, the fabric completes the AHB-Lite transfer and drops the
request, and the core drops the acknowledgment. After either reset, the
core acts only on a request that it has seen low since the reset, and the
fabric raises a new request only while the acknowledgment is low. If the
core enters reset while a request waits, the fabric drops the request and
ends the access with the ERROR response.

7 Scan
======

The block has 16 scan chains, shifted at 100 MHz on both clocks while
``scan_en`` is high and both resets are held inactive. A chain's data enters
on ``scan_in[n]`` and leaves on ``scan_out[n]``. Whether a chain inverts the
shifted data depends on its flops, since the kit's scan flop has only an
inverting output, and the integration notes list it for each chain. ``scan_en`` also opens every
clock gate through its test enable.

Every scan port and ``scan_en`` itself are timed in the shift mode at the
10 ns period, against ``clk_core``. ``scan_en`` is timed both when it rises
and when it falls, at the scan-enable pin of every scan flop and at the test
enable of every clock gate, so the cycle after the last shift edge captures
functional data. The budgets below count from the mean clock arrival at the
block's registers.

==================  =========  ==========  ==========
Port                Direction  Max (ps)    Min (ps)
==================  =========  ==========  ==========
``scan_en``         in         5,000       0
``scan_in[15:0]``   in         5,000       0
``scan_out[15:0]``  out        5,000       0
==================  =========  ==========  ==========

In the functional mode ``scan_en`` must be held low.

