.. ============================================================================
.. models.rst
.. Murphi models of the filter and rate pipeline
.. ============================================================================

==============================
Timberline-CSA Protocol Models
==============================

1 Design
========

Two Murphi models check the ordering and replay rules of ``csa``. The
acknowledgment filter model (``murphi/ack_filter.m``) checks the ingress
filter of the Timberline-CSA Specification, section 5, against acknowledgments
that arrive out of order, duplicated and late. The rate pipeline model
(``murphi/rate_pipeline.m``) follows the bank slice, the rate write-back queue,
the rate engine and the replay of deferred closes cycle by cycle, as fixed in
sections 7.3 to 7.5, 8 and 12 of the specification.

``make model`` generates each verifier with rumur on 4 threads, compiles it
with ``cc -O2 -mcx16`` and runs it under a limit of 300 s. A model fails on an
error trace, a non-zero exit, a missing summary line or the time limit. The
logs and traces are written to ``build/model/``. The target is not part of CI.

Both models use ghost state that the design does not have. Data values are
replaced by ages, and each check compares the design's choice with a
sequential reference of the same context. Fields of an empty register or
queue entry are undefined, so that idle contents do not multiply the states.

2 Acknowledgment filter model
=============================

2.1 Operation
-------------

One context is modelled, because the filter keeps no state across contexts.
A sender issues sequence numbers in order. The network can deliver the
acknowledgment of any packet in its window at any time, any number of times
and in any order, or never. The filter applies the rule table of the
specification, section 5, row by row. An acknowledgment that matches no row
is an error of the model.

The ghost marks each packet open, or resolved once it has been counted or
has fallen below ``cum_ack`` without being counted (given up).

2.2 Size
--------

The sequence space and the bitmap are scaled down as listed below. The
half-space rule is scaled with them.

=============================  ===================  ==========
Parameter                      Design               Model
=============================  ===================  ==========
sequence number                16 bits              6 bits
bitmap                         16 bits              4 bits
window move, d                 17 to 32767          5 to 31
duplicate, d                   32768 and above      32 and above
oldest acknowledgment, age     2^15 sequences       32 sequences
sent beyond cum_ack            2^15 - 1 sequences   31 sequences
=============================  ===================  ==========

The age of an acknowledgment is the number of sequences sent from its own up
to the newest one, so an age of 32 allows 31 later sequences.

2.3 Properties
--------------

The checks of the model are listed below.

====================================  =============================================
Property                              Check
====================================  =============================================
counted at most once                  a counted packet is open (assertion)
never dropped while open              a duplicate outcome is for a resolved packet
base never moves back                 the lag of ``cum_ack`` behind the sender never grows on a delivery
base never passes the sender          ``cum_ack`` stays within the sent sequences
bitmap is exact                       a bit is set exactly for a counted packet above the base (invariant)
no deadlock                           rumur stuttering deadlock check
base always advances                  from every state ``cum_ack`` can reach the next sequence to send (liveness)
====================================  =============================================

2.4 Not covered
---------------

The model leaves out the close rules of section 7 (window sums, trim flags,
deferral), the counters, the indirect window and the pipeline, which the
second model covers.

3 Rate pipeline model
=====================

3.1 Operation
-------------

Contexts A and B lie in rows 0 and 1 of bank 0, and context C in row 0 of
bank 1. In each cycle one operation of any context, or none, enters the slice,
and the event in cycle 3 may request a close. The model has the slice register
(cycle 2, read address), the read data and write of cycle 3, one forwarding
register for each bank, the macros with unknown read data on a same-row
read and write at one edge, the write-back queue with merge, drain and write
elision, the rate engine with its result snoop, and the claim rule that takes
or defers a close, with the claims that end at the deciding edge.

A deferral sets the context's pending flag, which the bank's pending count
follows, and adds the context to the deferred list or sets the overflow
flag. While the list holds a context or the flag is set, the model runs
replay units of three cycles: an empty slot, a slot that carries the replay
operation, and one free slot. A unit replays the head of the list, or with
an empty list the context chosen by the walk pointer, which moves through A,
C and B in the order of their context numbers and skips a bank whose count
is zero. The environment chooses no operation while a unit fills the slots.
A replay operation writes its high word even when an operation of its
context follows. The flag is kept per context and not in the record words,
because the age checks already prove that every operation in cycle 3 sees
its context's newest record.

The start states hold every set of pending flags with every list content and
overflow flag that covers it and every walk pointer, as earlier traffic can
leave them. Only from such a state does a unit meet several pending closes,
a full list or a stale list entry, because in the reduced model a unit
starts right after a deferral and no second deferral is reachable before it.

Each close carries its own position in the sequence of closes of its context.
The rate it starts from must be the result of the close before it in that
sequence, which is the sequential ghost rate. The record words carry the
number of writes of their context since they were written, and an operation
must read the newest record. A ghost counter times one pending close at a
time, from its deferral, or from a start state in which it is pending, to the
close that a replay or an event takes, against a bound fixed at that moment
by the context's place in the list, or by the walk when it is not listed.
Which deferral it times is a choice of
the environment.

3.2 Size
--------

The model is reduced as listed below. The engine keeps the close register,
the close merge, one divider stage and the last stage.

==============================  ===========  ===========
Parameter                       Design       Model
==============================  ===========  ===========
contexts                        512          3
banks                           4            2
queue depth                     24           6
closes in cycles 4 to 19        16           5
engine stages                   15           4
replay unit period, cycles      32           3
deferred list, contexts         8            1
pending count of a bank         0 to 128     0 to 2
events per cycle                1            1
==============================  ===========  ===========

The queue is one entry deeper than the closes in flight, so a full claim
always includes a queued entry, which the replay rule of section 7.5 of the
specification needs. The design has eight such entries. With three contexts
the queue itself cannot overflow, so the claim rule is checked by counting
claims against the depth. The ingress register is left out because it only
delays an operation by one cycle, and a unit's empty slot therefore enters
cycle 2 in the cycle in which the unit starts. The low word and the history
words share one macro in the model, because they are read and written in the
same cycles. A record age of zero is the only one that is checked, so record
ages saturate at 1.

3.3 Properties
--------------

The checks of the model are listed below.

=========================================  =============================================
Property                                   Check
=========================================  =============================================
close starts from the newest rate          last-stage input equals the sequential ghost rate (assertion)
no rate result is lost                     the newest result is in the output register, the queue or the macro (invariant)
no older result overwrites a newer one     queue replacement, merge and drain (assertions)
no collision data is used                  read data of a same-edge write is never selected (assertion)
event reads the newest record              forwarded or read record age is zero (assertion)
every result has an entry                  queued entries plus closes from cycle 4 to the output register never exceed the depth (invariant)
close deferred only by its own bank        at a deferral every entry of the other bank lies in the row read at that edge (assertion)
replay close always taken                  a replay of a pending context finds room (assertion)
pending counts follow the records          each bank's count equals its contexts with the flag set (invariant)
deferred close taken in time               a timed pending close is taken within 5 cycles plus 3 for each context ahead of it in the list, or 14 when it is not listed (invariant)
overflow flag only with a pending close     the flag is set only while a count is nonzero (invariant)
no pending close forgotten                  without the flag every pending context is listed or its replay is under way (invariant)
idle pipeline holds the newest rate        when nothing is in flight the macro holds the newest result (invariant)
no deadlock                                rumur stuttering deadlock check, and the queue, the engine and the pending closes can always drain (liveness)
=========================================  =============================================

3.4 Not covered
---------------

The model leaves out indirect accesses, so the reserved pipeline slot, the
indirect read and write of the rate field, an indirect access that follows
an elided write of its context, the indirect write that leaves record
high word bits [62:56] unchanged (Timberline-CSA Interface, section 6.3)
and the rule that keeps
indirect accesses out of a replay unit's slots are not checked. It also leaves out the weight lanes and their deferral, the window
sums and trim flags (any event may request a close, which also covers the
repeated request after a deferral), the rate law itself, the configuration
registers, the resets and the initialization sweep.

A bank of the model holds two contexts, and at three contexts no replay is
reached that depends on the room rules of a unit. The model also passes when
the unit's empty slot follows the replay operation, when the replay's write
may be left out, and with a queue no deeper than the closes in flight. These
three rules rest on the count in section 7.5 of the specification. A version
with a deferred list of 2 contexts explored 3.6 million states without an
error in 152 s, but its liveness check did not end within 10 minutes, so it
is not part of ``make model``.

The full-size bounds of section 12 of the specification are not checked,
because they follow from the unit period of 32, the list of 8 and the 512
context numbers. The model checks its own bounds, which the list and the walk
reach in the same way. They are not tight for the reduced model, which also
passes its safety checks with 4 for a listed context at the head and 13 for
the walk.

4 Results
=========

The figures below come from one ``make model`` run with rumur 2025.02.02 on 4
threads.

===================  ===========  ===========  ==========  ==============
Model                States       Rules fired  Time        Result
===================  ===========  ===========  ==========  ==============
``ack_filter``       35,855       1,122,768    11 s        no error found
``rate_pipeline``    961,537      7,544,598    169 s       no error found
===================  ===========  ===========  ==========  ==============

5 Findings
==========

Each case below was found by a version of a model that followed the
specification text where that text leaves a choice open, or that widened an
environment bound by one. The models now carry the rule that each case forces,
and each case is a directed test for the testbench. Cycles are counted as in
the specification, section 12, from the edge that accepts the first event.

5.1 Acknowledgment older than half the sequence space
-----------------------------------------------------

With an age limit of 33 in the model, sequences 0 to 32 are sent, the
acknowledgment of 32 arrives first and sets ``cum_ack`` to 33, and then the
acknowledgment of 0 arrives with d = 31. It is counted as a window move,
although sequence 0 was given up, and ``cum_ack`` moves back to 1. At full
size the same happens to sequence 0 after sequence 32768. The directed test
sends sequence 32768 and then sequence 1, which must be a duplicate, and
sequence 32768 and then sequence 0, which is counted by the rule table.

5.2 Sender more than half the sequence space ahead
--------------------------------------------------

When the sender may run 32 sequences ahead in the model, ``cum_ack`` is 4
and sequences up to 36 are sent. The first acknowledgment of 36 arrives with
d = 32 and is taken for a duplicate, so a packet that was never counted is
dropped. At full size this is sequence ``cum_ack`` + 32768. The directed test
sends that sequence and expects a duplicate, and sequence ``cum_ack`` + 32767,
which is counted.

5.3 Forwarding register used after a gap
----------------------------------------

When the forwarding register is selected by its context tag alone, it can
return a rate that a drain has since replaced.

1. Edge 0 accepts event E1 of context 0 (bank 0), which closes.
2. At edge 3 E1 writes its record, and the bank 0 forwarding register holds
   context 0 with the old rate R0.
3. In cycle 19 the result R1 of E1 leaves the engine. It enters the queue in
   cycle 20 and drains into row 0 at edge 20, because bank 0 is idle.
4. Edge 30 accepts event E2 of context 0, which closes. No bank 0 event was
   accepted in between.
5. In cycle 33 the tag still matches, E2 starts from R0 instead of R1, and
   the rate update of E2 is computed from the wrong rate.

The rule is that the forwarding register is selected only when the operation
in cycle 3 of the same bank slice in the previous cycle was of the same
context.

5.4 Result entering the queue while its context's entry leaves
--------------------------------------------------------------

When a result of a context that is already queued only replaces the rate of
that entry, and the entry leaves the queue at the same edge, the new result
is lost.

1. Edges 0 and 1 accept events E1 and E2 of context 1 (bank 1), and both
   close. No other bank 1 event follows.
2. In cycle 19 the result R1 of E1 leaves the engine and enters the queue at
   edge 19.
3. In cycle 20 the result R2 of E2 leaves the engine, chained onto R1 by the
   last stage. Bank 1 has no write and no read in cycle 20, so the entry
   holding R1 drains at edge 20.
4. At edge 20 R2 is written into the entry that is leaving, so the record
   keeps R1 and R2 reaches only the pacer.

A merge at the same edge has the same effect. It occurs when the last of a
stream of context 1 events is in cycle 3 in cycle 20. The directed test
checks the record rate by indirect read after the pipeline drains, and checks
that a later close of context 1 starts from R2. Rule 4 of section 6 closes
the case.

5.5 Result in the output register not reserved
----------------------------------------------

When only the stages from cycle 4 to cycle 18 count as closes inside the
engine, the reservation can promise one entry too many. In the model, with a
depth of 2, context A closes and then context C closes. In the cycle in which
the result of A is in the output register, the queue is empty and the close
of C is the only close counted, so a new close of A is taken. One cycle later
the queue holds the result of A, the output register holds the result of C,
and the new close of A is in the engine, so three results are owed two
entries. At full size the queue can overflow when the claims belong to
distinct contexts. The directed test drives bank 0 contention until DEFERRED
counts, and checks that every rate update reaches its record. The rule is
that a result in the output register counts as a close inside the engine
until it has entered the queue.

5.6 Rules confirmed without a counterexample
--------------------------------------------

Removing any of the following rules from the model gives an error trace, so
each of them is needed:

* the output register and the queue entry as rate candidates, ahead of the
  forwarding register and the macro (section 7.4)
* the result snoop in every engine stage, including the last stage
* the ban on a drain into the row that its bank reads at the same edge
* the use of the forwarding register for consecutive events of one context
* the reservation of a queue entry for every close
* the claims that end at the deciding edge, without which a close is
  deferred while the other bank could drain (section 7.3)
* the rule that a result taking a new entry ends no claim, without which the
  queue overflows
* the deferred list ahead of the walk and the overflow flag, without which
  a pending close of an idle context is found only by the walk

A replay operation writes its high word even when an operation of its own
context follows, so the forwarding register can hold a merged rate when the
next operation uses it. The sentence on the merged rate in section 8.2 is
needed for that case. Events are still left out of their write when one of
their own context follows, and then never merge.

6 Resulting rules
=================

The models pass with the following rules in force:

1. An acknowledgment of a context must arrive before 2^15 later sequences of
   that context have been sent, and the transport engine must never send a
   sequence more than 2^15 - 1 beyond the context's ``cum_ack``. Within these
   bounds every packet is counted exactly once or given up, and ``cum_ack``
   never moves back.
2. The forwarding register is selected only for an operation whose context was
   in cycle 3 of the same bank slice in the previous cycle.
3. A result leaves the engine in the cycle in which it is in the output
   register. It is snooped there by every stage from cycle 4 to the last
   stage, and enters the queue at the end of that cycle.
4. A result whose context's entry leaves the queue at the same edge, by a
   merge or a drain, loads that entry again.
5. A close is taken when the queued entries plus the closes from the close
   register to the output register are fewer than the queue depth, or when
   an entry leaves the queue or the output register's result replaces a
   queued rate at the edge that ends the deciding cycle.
6. The choice among queued entries of a bank for a drain is free in the
   models, so the lowest numbered choice of the design is covered.
7. A deferral sets ``close_pending``, and each bank's pending count follows
   every change of it.
8. A deferral that sets ``close_pending`` adds its context to the deferred
   list unless the list holds it or the overflow flag is set, and sets the
   flag when the list is full. The flag is cleared when no close is pending.
9. A replay unit leaves one slot empty before its replay operation, and the
   replay operation writes its high word even when an operation of its
   context follows.
10. A unit replays the head of the list, and only with an empty list the
    context of the walk pointer, which moves only past the context that a
    unit replays.
