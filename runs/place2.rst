.. ============================================================================
.. place2.rst
.. Placement after the queue select fix
.. ============================================================================

=========================================
Run place2: lookup behind the write data
=========================================

1 Result
========

With the queue select fixed, the slow-corner figures were worse, because
other long paths came forward::

    [INFO FLW-0960] 3_4_place_resized at the slow corner: wns max -231.8 tns max -142124.6

The endpoints fell into these groups (worst slack, endpoint count of the
400 worst paths):

=================================================  =========  =====
Endpoint group                                     Slack (ps) Count
=================================================  =========  =====
record high word write data                        -231.8     156
record high word write mask                        -193.3     40
record low word write data                         -169.1     98
record high word write address                     -168.7     26
rate engine clamp rows (cycle 17)                  -155.5     5
rate engine fraction times gain                    -142.0     2
write-back queue entry valid                       -140.8     21
weight lanes score sum                             -128.3     2
=================================================  =========  =====

The record high word's write data waited for the queue lookup in cycle 3:
a 9-bit compare against 24 entries and a 24-way AND-OR of rates, mapped as
an eight-deep chain. The write address and mask waited for the drain
choice.

2 Fix
=====

The queue lookup, the drain choice and the reservation were moved to cycle
2 and registered, so cycle 3 only selects between the event's data and a
registered result. In the rate engine the fraction-times-gain product is
built while the divider runs and the clamp rows are split over cycles 16 and
17. The weight lanes register the score penalties before the sum. Latency
and the bench results were unchanged.
