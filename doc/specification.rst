.. ============================================================================
.. specification.rst
.. Timberline-CSA functional and physical specification
.. ============================================================================

==============================
Timberline-CSA Specification
==============================

1 Design
========

Timberline-CSA is the congestion signal aggregator of an 800G scale-out NIC.
It takes one acknowledgment event per core cycle from the transport engine,
keeps a 128-bit record and a 128-bit path history for each of 512 contexts,
and at each window close sends a rate update to the pacer and a weight vector
to the path selector. It is one flat ASAP7 block named ``csa``, with 16
``fakeregfile_128x64`` macros and about 50,000 cells, clocked at 900 MHz.

The ports and registers are specified in the interface document
(Timberline-CSA Interface, sections 1 to 6). This document fixes the data
formats, the processing rules, the timing of the pipeline, the resets, the
floorplan and the clocking.

2 Clocks and modes
==================

The two clocks are listed below. Both come from one PLL with rising edges
aligned, so every path between them is timed synchronously at one core
period. No synchronizer is used.

========================  ===========  ============  ==================================
Clock                     func period  shift period  Serves
========================  ===========  ============  ==================================
``clk_core``              1.111 ns     10 ns         event pipeline, macros, engines
``clk_fabric``            2.222 ns     10 ns         AHB-Lite slave, configuration
========================  ===========  ============  ==================================

The modes are ``func`` (``scan_en`` held at 0) and ``shift`` (``scan_en``
held at 1, both resets held inactive, both clocks at 10 ns).

A signal that crosses between the clocks is a level held until it is
answered, never a single-cycle pulse, because the core samples a fabric
pulse twice and a fabric register misses a core pulse half the time.

3 Event format
==============

Each accepted event is one 64-bit word on ``ev_data``.

=========  ======  ==============================================
Bits       Field   Meaning
=========  ======  ==============================================
[8:0]      ctx     context (bank = ctx[1:0], row = ctx[8:2])
[11:9]     path    path class, 0 to 7
[27:12]    seq     packet sequence number, modulo 2^16
[40:28]    acked   acknowledged bytes
[53:41]    marked  ECN-marked bytes
[62:54]    rtt     RTT sample
[63]       trim    the packet was trimmed in the fabric
=========  ======  ==============================================

4 Context state
===============

4.1 Record
----------

The record of a context is two 64-bit words at row ctx[8:2] of its bank's
record macros. The low word is written by every counted event. The rate
field of the high word is written only by the rate write-back, the
initialization sweep and indirect writes. Events and replay operations
(section 7.5) write the other bits of the high word with the rate field
masked off. An indirect write of the high word leaves bits [62:56] as they
are (section 8.4).

============  =============  =====================================================
Word, bits    Field          Meaning
============  =============  =====================================================
low [15:0]    cum_ack        next expected sequence number
low [31:16]   bitmap         bit i set: sequence cum_ack + 1 + i was counted
low [55:32]   win_acked      acked bytes counted in the open window (saturating)
low [63:56]   win_pkts       packets counted in the open window (saturating)
high [23:0]   rate           current rate
high [47:24]  win_marked     marked bytes counted in the open window (saturating)
high [55:48]  window_len     window length in counted packets
high [56]     valid          the context has received an event since the sweep
high [57]     trim_done      a trim close was taken in the current window
high [58]     trim_pending   the deferred close is a trim close (section 7.3)
high [59]     close_pending  a close was deferred and has not been taken yet
high [62:60]  last_path      path class of the last counted event
high [63]     reserved       written as 0 by events and replay operations
============  =============  =====================================================

4.2 Path history
----------------

The history of a context is two 64-bit words at row ctx[8:2] of its bank's
history macros: the mark word holds ``mark_avg[p]`` and the RTT word holds
``rtt_avg[p]`` in bits [8p+7:8p], for path class p from 0 to 7.

4.3 Initialization
------------------

After core reset, the initialization sweep writes every row of all 16
macros in 128 cycles. The record low word and both history words are
written as zero. The record high word gets ``rate`` = INIT_RATE,
``window_len`` = INIT_WINDOW and zero elsewhere. ``ev_ready`` stays low
until the sweep is complete. ``ev_ready`` and STATUS bit 0 rise together,
and an event is first accepted at the 129th ``clk_core`` edge after the first
edge that samples ``rst_core_n`` high.

5 Ingress filter
================

Each event is compared against its context's ``cum_ack`` and ``bitmap``.
With d = (seq - cum_ack) mod 2^16, the outcome is decided in this order:

=================  ==========  ==============================================
Condition          Outcome     Filter state afterwards
=================  ==========  ==============================================
valid = 0          counted     cum_ack = seq + 1, bitmap = 0, valid = 1
d = 0              counted     t = trailing ones of bitmap;
                               cum_ack = cum_ack + 1 + t, bitmap >>= 1 + t
1 <= d <= 16,      counted     bitmap[d-1] = 1
bitmap[d-1] = 0
1 <= d <= 16,      duplicate   unchanged
bitmap[d-1] = 1
17 <= d <= 32767   counted     cum_ack = seq + 1, bitmap = 0
d >= 32768         duplicate   unchanged
=================  ==========  ==============================================

A sequence beyond the bitmap (17 <= d <= 32767) moves the window forward
past it. Every sequence left below the new ``cum_ack`` is then treated as
already counted, so a late packet in that gap is reported as a duplicate.
The base therefore always advances and no packet is counted twice. All
arithmetic on sequence numbers is modulo 2^16.

A duplicate changes no state and causes no close. Only the duplicate
counter (DUPLICATES) records it. It still writes its record high word
unchanged but for the reserved bit 63, which it writes as 0, so a queued
rate of its context can merge into that write.

The filter is exact only while every acknowledgment of a context arrives
before 2^15 later sequences of that context have been sent, and while the
transport engine never sends a sequence more than 2^15 - 1 beyond the
context's ``cum_ack``. Outside that range an old acknowledgment can be
counted as a window move, or a new one dropped as a duplicate.

6 Accumulation and path history
===============================

A counted event adds to its context's open window:

* ``win_pkts`` = min(255, win_pkts + 1)
* ``win_acked`` = min(2^24 - 1, win_acked + acked)
* ``win_marked`` = min(2^24 - 1, win_marked + marked)

It also updates path class p = path of its own history, with the sample
m = 255 if marked is not zero, else 0, and r = rtt[8:1]:

* ``mark_avg[p]`` = mark_avg[p] - (mark_avg[p] >> 3) + (m >> 3)
* ``rtt_avg[p]`` = rtt_avg[p] - (rtt_avg[p] >> 3) + (r >> 3)

Both averages stay within 0 to 255 by construction. The other seven path
classes are not changed. The event's path class is also written into
``last_path``.

7 Window close
==============

7.1 Close rule
--------------

A counted event requests a close when one of the following holds, in this
order of priority:

1. ``trim`` is set and ``trim_done`` is 0, or ``trim_pending`` is 1: a trim
   close.
2. The updated ``win_pkts`` is at least ``window_len``: a normal close. A
   ``window_len`` of 0 or 1 closes at every counted event.
3. ``close_pending`` is 1: a normal close.

The close carries the window sums including the closing event itself
(``win_acked``, ``win_marked`` and ``win_pkts`` after the update), the
event's path class, the trim flag, the context's newest rate (section 7.4)
and its updated path history. A duplicate requests no close.

A replay operation (section 7.5) requests a close when ``close_pending`` is
1. The close is a trim close when ``trim_pending`` is 1 and a normal close
otherwise. It carries the window sums as they stand in the record,
``last_path`` as its path class, the trim flag, the newest rate and the
path history as stored.

7.2 State after a close
-----------------------

When a close is taken, ``win_acked``, ``win_marked``, ``win_pkts`` and
``close_pending`` are cleared. A trim close sets ``trim_done`` and clears
``trim_pending``. A normal close clears ``trim_done``. So at most one trim
close is taken in a window.

7.3 Deferred closes
-------------------

Every close needs an entry of the rate write-back queue (section 8) for its
result. The claim is the number of queue entries in use plus the number of
closes from the slice close register (cycle 4) to the output register
(cycle 19), both counted in the cycle in which a close is decided, which is
cycle 3 of its operation. A close is taken when the claim is at most 23, or
when a claim ends at the edge that ends that cycle. A claim ends when an
entry leaves the queue by a merge or a drain, or when the result in the
output register replaces the queued rate of its context. Only one close is
decided in a cycle, so no two closes compete for an entry. The claim never
exceeds the queue depth of 24, and every result finds an entry.

Otherwise the close is deferred. The window stays open and its sums keep
growing, ``close_pending`` is set, and a deferred trim close also sets
``trim_pending``. Every later counted event of the context requests the
close again (section 7.1), and a replay operation takes it even if no
further event arrives (section 7.5). Section 12 gives the bounds.

DEFERRED counts every request that is not taken, including a repeated
request of a close that is already pending. Every request of an event or a
replay operation is counted once, by CLOSES when it is taken and by DEFERRED
when it is not.

With 8 weight lanes, a close of bank b is deferred only when the claim is 24
and no claim ends at that edge. At most 16 closes are in cycles 4 to 19, so
at least 8 entries are then in use. The deferring event writes the high word
of bank b, and every other bank, whose high word is free in that cycle,
drains an entry unless its only entry lies in the row that it reads at that
edge. At an edge only the bank of the operation in cycle 2 reads a row, so
at least 7 of the entries belong to bank b and stay because the events of
bank b use its write port in every cycle. This is the contention case of the
design (section 8.3). Contention in one bank never defers a close of another
bank.

7.4 Newest rate
---------------

The rate engine always starts from the context's newest rate. At the
closing operation's read-modify-write cycle the candidate is, by priority: the
result of that context leaving the rate engine in that cycle; else the
context's write-back queue entry; else the rate from the forwarding
register or the macro. Every later stage, up to the engine's last stage,
replaces the candidate with a result of the same context that leaves the
engine. A result leaves the engine in the cycle in which it is in the
output register (cycle 19). The last stage takes its own result of the previous cycle when the
context matches, so closes of one context in consecutive cycles chain
correctly.

7.5 Replay
----------

A replay operation takes a deferred close without an event of its context.
The contexts whose close waits are held in the deferred list, which keeps
up to 8 context numbers in the order in which they were added, and an
overflow flag. Each bank also counts its records that have
``close_pending`` set, from 0 to 128.

A deferral that sets ``close_pending`` adds its context at the tail of the
list, unless the list already holds that context or the flag is set. If the
list already holds 8 contexts, the flag is set instead. Both choices use the
list as it stands in the deciding cycle. A deferral that sets
``close_pending`` and a taken close that clears it change the count of the
bank. The flag is cleared at the edge at which the sum of the four counts
becomes 0. The list, the flag and the counts change at the edge that ends
the deciding cycle, also when the event leaves its high-word write to the
next operation (section 8.3). A context stays in the list until a unit takes
it, even if an event takes its close first.

A unit starts in cycle u when, after edge u-1, the list holds a context or
the flag is set, and no unit has started in cycles u-31 to u-1. While the
list holds a context or the flag is set, units therefore start every 32
cycles. ``ev_ready`` is low in cycles u+1 and u+2. Edge u+1 leaves the
ingress register empty, which is the unit's empty slot, and edge u+2 loads
the replay operation into the ingress register. Edge u+2 is edge 0 of the
replay operation in the timing of section 12. No indirect access takes the
slot of edge u+1 or u+2. An access that is due then takes a later slot,
which the interface document fixes (Timberline-CSA Interface, section 6.2).

The unit takes the context at the head of the list, which leaves the list at
edge u. When the list is empty and the flag is set, the unit takes the
context chosen by the walk pointer, which holds a context number. That is the
first context at or after the pointer, in increasing context number and
wrapping from 511 to 0, whose bank has a nonzero count after edge u-1. At
edge u the pointer moves to the context number after it. The pointer moves
only in this way.

The replay operation passes the pipeline as an operation of its context, in
order with the operations around it. The filter leaves its state unchanged,
EVENTS and DUPLICATES do not count it, and the history words are not
written. It writes its record high word in its own cycle 3 even when the
next operation is of the same context, so write elision never applies to it
and a queued rate of its context always merges into the write. If
``close_pending`` is 1, it requests a close, which CLOSES and TRIM_CLOSES
count as any other. The close clears the window sums in both record words as
section 7.2 gives and leaves the filter fields unchanged. If
``close_pending`` is 0, the replay writes the high word with its fields
unchanged and the reserved bit 63 as 0, leaves the low word unwritten, and the unit has cost two event
slots.

A replay close is always taken. In cycle 3 of the empty slot no close is
decided and no high word is written, so every bank drains an entry unless
its only entry lies in the row read at that edge. The only row read is the
replay context's, because the replay operation is then in cycle 2. If the
claim is 24 in that cycle, entries are in use, since at most 16 closes are
in cycles 4 to 19. Either one of them drains at that edge, or the only entry
is the replay context's own, which merges into the replay's write at the
next edge. Either way a claim ends by the edge at which the replay close is
decided. With 4 weight lanes the lanes are free then too, because no close
was decided in the empty slot.

8 Rate write-back
=================

8.1 Queue
---------

Every rate result enters the write-back queue (24 entries) in the cycle
after it leaves the engine. The queue holds at most one entry for each
context: a newer result of a context that is already queued replaces that
entry's rate. A result whose context's entry leaves the queue at the same
edge, by a merge or a drain, loads that entry again. Any other result that
needs an entry takes the lowest numbered entry that is free after the
merges and drains of that edge, so an entry that leaves at an edge can be
taken at the same edge.

8.2 Merge
---------

When an event, a replay operation or an indirect write of context c writes
its record high word and the queue holds an entry for c, the entry's rate
is written with it (the rate field's mask bits are set) and the entry leaves
the queue. The forwarding register takes the merged rate too.

8.3 Drain
---------

In a cycle in which bank b's record high word is not written by an event, a
replay operation or an indirect write, one queued entry of bank b is written
into its row with only the rate field's mask bits set, and leaves the queue.
An entry is not drained into the row that bank b reads in that same cycle.
It waits for the next opportunity or merges into that operation's write.
Of the other entries of the bank, the lowest numbered drains. An entry may
stay queued for as long as its bank's write port is saturated. Its rate is
the newest rate of its context (section 7.4), and an indirect read returns
it.

An event or an indirect write of the record high word leaves its high-word
write out when the next operation in its bank slice is of the same context
and writes the high word (an event, a replay operation, or an indirect write
of IND_DATA2 or IND_DATA3). A replay operation never does. That
operation writes the high word one cycle later from the forwarding register,
and the free write cycle is used for a drain. So a single context that
streams into one bank never
keeps the queue from draining. Two or more contexts that alternate in one
bank can still use every write cycle, which is the contention case of
section 7.3.

8.4 Indirect writes
-------------------

An indirect write to record high word bits [23:0] removes any queued entry
of its context. A result of the context that leaves the engine in the
cycle in which the write is performed, or later, overwrites the written
value.

An indirect write to record high word bits [63:32] leaves ``valid``,
``trim_done``, ``trim_pending``, ``close_pending`` and ``last_path`` (bits
[62:56]) unchanged, and writes only the other bits. These five fields can be
read through the indirect window but not written. A read-modify-write of the
word that races with an event, a deferral or a replay operation therefore
neither counts a packet again, nor loses a pending close, nor takes a second
trim close in one window. The reserved bit 63 takes the written value
(Timberline-CSA Interface, section 6.3).

9 Rate law
==========

The rate engine computes the mark fraction F, 10 bits, by a radix-2 divide:

* F = 0 if ``win_acked`` is 0
* F = 1023 if ``win_marked`` >= ``win_acked`` > 0
* otherwise F = floor(win_marked * 1024 / win_acked)

The factor (9 bits, units of 1/256) and step follow from F, the trim flag
and the configuration registers. The first case of the table below that
applies is taken.

================================  =====================================  =========
Case                              factor                                 step
================================  =====================================  =========
trim close, TRIM_FACTOR not 0     TRIM_FACTOR                            0
F > 0                             256 - ((F * MD_GAIN) >> 10)            0
F = 0                             256                                    AI_STEP
================================  =====================================  =========

The new rate is x = ((rate * factor) >> 8) + step, clamped as
min(max(x, RATE_MIN), RATE_MAX). The update is flagged as clamped when x is
below RATE_MIN or above RATE_MAX, and as a decrease in the first two cases
of the table.

A TRIM_FACTOR of 0 turns the forced decrease of a trim close off (ECO 2 of
release 1.4). The trim close then takes the second or third case of the
table as a normal close does, with the same clamps and decrease flag. It
still closes the window and sets ``trim_done`` (section 7.2), TRIM_CLOSES
counts it, and bit [35] of its rate update is set (section 11). TRIM_FACTOR
is compared with 0 at the factor stage, so a write takes effect for the
comparison as for the factor itself (Timberline-CSA Interface, section 5).

10 Weights
==========

At every close, the weight lanes turn the context's updated history into
eight 8-bit weights:

* s_p = 512 - mark_avg[p] - rtt_avg[p], from 2 to 512
* S = s_0 + ... + s_7
* R = floor(2^20 / S)
* w_p = min(255, (s_p * R) >> 12)

``wt_data`` bits [8p+7:8p] carry w_p. With ``WEIGHT_LANES`` = 8 the lanes
take one vector per cycle. With fewer than 8 lanes they take one vector
every two cycles, and a close decided in the cycle after a taken close finds
them busy and is deferred as in section 7.3 and replayed as in section 7.5. Section 12 gives the event rate that results.

11 Rate update format
=====================

=========  =================================================
Bits       Field
=========  =================================================
[23:0]     new rate
[33:24]    mark fraction F
[34]       decrease
[35]       trim close
[36]       clamped
[44:37]    packets counted in the closed window
[47:45]    path class of the closing event, ``last_path`` for a replay close
=========  =================================================

12 Pipeline and latency
=======================

Cycle k lies between the rising edges k-1 and k of ``clk_core``, counting
the edge that accepts the event as edge 0.

=========  ========================================================
Cycle      Stage
=========  ========================================================
1          ingress register, dispatch to bank
2          slice register, macro read address
3          read data, forward select, filter, add, write back, close
           decision, rate candidate
4          close register in the slice
5          close merge
6 to 15    divider, one quotient bit a cycle
16 to 17   factor and step
18         rate times factor plus step, clamp
19         output register, ``rate_valid``
=========  ========================================================

So ``rate_valid`` for a close is sampled high at edge 19 after the edge that
accepted the closing event, and ``wt_valid`` for a close is sampled high at
edge 16 after that edge (edge 17 with 4 weight lanes). The bound, to which the pacer's loop gain is
tuned, is 22 cycles without contention.

Events of one context may follow each other in every cycle. The forwarding
register of each bank slice holds the record and history written at the end
of cycle 3. The operation of the same context that is in cycle 3 in the very
next cycle uses it in place of the macro's read data, which the macro model
returns as unknown. A later operation reads the macro.

A replay operation passes the same stages as an event, so ``rate_valid`` for
a replay close is sampled at edge 19 after the edge that loaded it.

The bounds on a close are listed below. Edge a accepts the event whose
deferral sets ``close_pending``. The context is listed when the deferred
list holds it after edge a+3, and j is then the number of contexts ahead of
it. A repeated request of a close that is already pending is taken with that
close, so the bound of the first deferral covers it.

====================================================  ===========================
Case                                                  ``rate_valid`` sampled by
====================================================  ===========================
close taken when requested                            edge a+19
deferred, list empty and flag clear after edge a+2    edge a+55
deferred, listed behind j contexts                    edge a+56+32j, a+280 at most
deferred, not listed, no other bank pending           edge a+4,376
deferred, not listed, any traffic                     edge a+16,664
====================================================  ===========================

The deferred bounds follow edge by edge. The deferral is decided in cycle
a+3, so after edge a+3 the list holds a context or the flag is set. The
previous unit started in cycle a+3 or earlier, so the next one starts in a
cycle from a+4 to a+35, and units then follow every 32 cycles until the
context is taken. A unit that starts in cycle u loads its replay operation at
edge u+2 and decides its close in cycle u+5, and the close is taken
(section 7.5), so ``rate_valid`` is sampled at edge u+21. A context in the
list is taken by the (j+1)th of these units, which starts by cycle a+35+32j.
When the list was empty and the flag clear after edge a+2, no unit started
in cycle a+3, so the first unit starts by cycle a+34. While the flag is set
no context is added to the list, so at most 8 units take listed contexts
before the walk begins. The walk moves past each context that it replays and
skips only contexts of banks whose count is zero, so it reaches the waiting
context within 512 units, or within 128 when no other bank holds a pending
close meanwhile. That gives a+35+519x32+21 and a+35+135x32+21. A later event
of the context that finds room takes the close earlier.

Each unit holds ``ev_ready`` low for 2 of its 32 cycles, so while units run
the pipeline takes 30 events in 32 cycles (0.9375 per cycle). Units run only
after a deferral. When no close is deferred after edge d and the flag is
clear, the list holds at most 8 contexts, so the last unit starts by cycle
d+256. When the flag is set, units run until the walk has taken every
pending close, which takes at most 520 units, or 136 when one bank holds all
pending closes. Without a deferral no unit starts, and the pipeline takes one
event and one close in every cycle.

With 4 weight lanes, a close that finds the lanes busy is deferred and
replayed like any other (section 10). Traffic that requests more than one
close in two cycles then runs units without contention in the queue, so
events fall to 0.9375 per cycle and closes to at most 0.5 per cycle. The
bounds of the table hold for these deferrals too.

13 Resets
=========

Both resets are synchronous and active low. Each must be held low for at
least 4 rising edges of its own clock, which covers the clock gate's enable
latch, the flops behind it and, for the core, the reset pipeline flop.
``rst_core_n`` passes one pipeline flop before it fans out to the core
logic, because it reaches several thousand flops. ``rst_fabric_n`` is used
directly, so an AHB-Lite transfer in the first fabric cycle after the reset
ends is registered normally.

================  ===========================================================
Reset             Effect
================  ===========================================================
``rst_core_n``    clears the event pipeline, the queue, the rate engine, the
                  weight lanes, the counters, the pending counts, the
                  deferred list and its flag, sets the walk pointer to 0,
                  ends any replay unit so that the next unit may start
                  without spacing, drops ``ev_ready``, answers a waiting
                  indirect access with ERROR, and starts the sweep, which
                  clears ``close_pending`` in every record
``rst_fabric_n``  returns the configuration registers to their defaults,
                  ends the AHB-Lite slave's transfer state and drops the
                  indirect request; the core completes or drops its half of
                  the handshake and carries on with events
================  ===========================================================

Every clock gate's enable includes its domain's reset, so a synchronous
reset also reaches flops behind a closed gate. No port accepts a transfer
while the logic behind it is in reset: ``ev_ready`` is low during core reset
and the sweep, and an AHB-Lite access that needs the core domain gets the
ERROR response while the core is in reset or initializing. An event taken
at the first edge at which ``rst_core_n`` is sampled low is discarded with
the pipeline, because ``ev_ready`` comes from a flop and can only fall one
cycle later.

14 Macro clock delay
====================

The macro Liberty has no internal clock delay. This specification fixes the
delay from a macro's clock pin to its internal clock at D = 140 ps at the
slow corner, 103 ps at the typical corner and 81 ps at the fast corner. The
values are estimates, derived in the clocking section of the floorplan and
clocking document from two clock buffer stages and the word-line clock load
of a 128 x 64 register file. The clock tree clocks every macro clock pin D
earlier than the flops, and the project's skew figure adds D at each macro
pin at each corner.
