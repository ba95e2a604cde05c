.. ============================================================================
.. design_review.rst
.. Timberline-CSA review findings and their coverage
.. ============================================================================

===============================
Timberline-CSA Design Review
===============================

1 Findings
==========

The plan was reviewed before any design work, and the specification was
reviewed again once it was written. Each finding below was shown with a
failing case and has led to the fix given. R1 to R12 come from the review of
the plan and S1 to S6 from the review of the specification. A finding whose
covering test or run does not exist yet is marked open. Section numbers
refer to the Timberline-CSA Specification and the Timberline-CSA Interface.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Several contexts of bank 0 close while bank 0 has an event write in
       every cycle. The write-back queue fills, and the results already
       inside the rate engine, which cannot stall, find no free entry. Their
       rates reach the pacer but not the record.
     - High
     - A close is taken only when it can reserve a queue entry, counting
       the closes inside the engine (specification 7.3). The queue does not
       stall events.
     - test=one_bank, make model (pipeline model)
   * - R2
     - A queued rate drains into a row at the same edge at which an event of
       that context reads the row. The event gets the old record and writes
       the old rate back.
     - High
     - Events never write the rate field (mask clear over it), and the rate
       engine takes the newest rate from the queue and the result bus
       (specification 4.1 and 7.4).
     - test=queue, make model (pipeline model)
   * - R3
     - A context that closes every eight events waits for its previous rate
       to leave the queue, so the update of its second close leaves near
       cycle 40. If its traffic stops, the deferred window stays open. No
       queue is full, so this is not contention.
     - High
     - No deferral for a rate in flight. Engine stages snoop the result bus
       and the last stage forwards its own result, so closes of one context
       may follow in consecutive cycles (specification 7.4).
     - test=hot_context, test=workload (22-cycle bound)
   * - R4
     - All events go to bank 0 and each closes a different context, so bank 0
       needs an event write and a rate write in every cycle on one write
       port.
     - Medium
     - None within the fixed memory organization. Closes are deferred
       while the port is saturated, which the specification states as
       contention (7.3), and replay units then take 2 event slots in 32
       (0.939 events per cycle in test=one_bank).
     - test=one_bank (deferrals and replay units measured)
   * - R5
     - The kit's Verilog of the macro is single-port and ORs each write
       into the array, so a sweep of zeros leaves every row unknown and an
       increment of 0xFF stores 0x1FF. Its pins differ from the Liberty.
     - Medium
     - A 1R1W model written by the project with the Liberty's pins, masked
       overwriting writes and unknown read data on a same-row read and
       write.
     - all bench runs, test=queue
   * - R6
     - The ingress valid bit sits behind a clock gate opened by ``ev_valid``
       and ``ev_ready``. The sender holds ``ev_valid`` low in reset, so the
       gate stays closed and the bit keeps its old or unknown value.
     - Medium
     - Each gate enable includes its domain's reset, and the minimum reset
       length covers the gate's latch (specification 13).
     - test=resets
   * - R7
     - With the macro pins balanced to the flops, the skew with the internal
       delay D included is D plus the tree skew, which meets 80 ps only for
       D below about 55 ps.
     - Medium
     - D is fixed before the first tree. The macro pins hang on their own
       buffers D ahead of the register mean, and the skew script adds D at
       each macro pin.
     - clean2 (skew still missed: 154.5 ps at the slow corner, extracted)
   * - R8
     - 105 um less two 33.6 um macros and two 2 um halos leaves 33.8 um for
       the band, not 36 um. Channel rows of 10 um get no stock tap, so a
       buffer beside a write enable is about 33 um from a tap.
     - Medium
     - The band is stated as about 34 um, and the floorplan script taps
       each channel row.
     - run3 (check-floorplan and the early run's tap rule)
   * - R9
     - An ``ev_ready`` for each bank would depend on ``ev_data`` in the same
       cycle. With 445 ps in and 445 ps out, 186 ps remain for a path of
       about 193 ps with derates.
     - Medium
     - ``ev_ready`` comes from a flop, and the queue no longer stalls
       events.
     - clean2 (sign-off setup met in every mode and corner, worst +1.3 ps)
   * - R10
     - A single-cycle fabric pulse is sampled by two core edges, and a
       single-cycle core pulse falls between fabric edges half the time.
     - Medium
     - Only levels held until answered cross between the clocks
       (specification 2).
     - test=ahb, test=resets
   * - R11
     - An ERROR response without a wait state breaks AHB-Lite, which needs
       two cycles with ``ahb_hreadyout`` low in the first.
     - Low
     - The two-cycle ERROR response (interface 4).
     - test=ahb
   * - R12
     - Clock wires on "M5 and above" would take M8 and M9, which carry only
       power.
     - Low
     - Clock wires use M5 to M7.
     - clean2 (no wire on M8 or M9 at sign-off; clock layers set to M5 to
       M7 for global routing)
   * - S1
     - A close reads the record in cycle 3 and looked up the queue in cycle
       5. If the context's queued entry merged into an event write or
       drained in between, the lookup found nothing and the close started
       from the rate before the previous update, which was lost.
     - High
     - The candidate is taken in the read-data cycle (result bus, then queue
       entry, then forwarded or macro rate) and later stages snoop the
       result bus. A merged rate also enters the forwarding register
       (specification 7.4 and 8.2).
     - make model (pipeline model), test=queue
   * - S2
     - Sign-off timing reads the kit Liberty, which has no internal clock
       delay. With the macro pins clocked D early, setup on macro-to-flop
       paths and hold on flop-to-macro paths read optimistic by D.
     - High
     - A timing run with D in the macro's clock arcs, on the final
       parasitics, at both corners.
     - own check macro_delay_timing on clean2 failed (-87.2 ps setup and
       -35.2 ps hold at the slow corner); replaced by the macro views of
       C1, with which sign-off passed in closure7
   * - S3
     - One hot context streaming in one bank writes its record high word in
       every cycle, so no entry of another context in that bank can drain.
       The queue fills and the hot context's closes are deferred without
       bound.
     - Medium
     - Write elision: a high-word write is left out when the slice's next
       operation is of the same row, which frees a drain cycle. Two contexts
       alternating in one bank still saturate the port. That case is
       contention (specification 7.3) and stays listed.
     - test=starve
   * - S4
     - With toggle signalling, a reset of one domain alone returns only its
       toggle to the reset value. The core then replays the previous
       indirect access, or the two sides fall out of step and the next
       access waits forever.
     - High
     - A four-phase handshake on levels. After either reset the core acts
       only on a request that it has seen low, and the fabric raises a
       request only while the acknowledgment is low (interface 6).
     - test=resets, test=reset_handshake, test=ahb
   * - S5
     - The filter had no rule for a sequence more than 16 beyond
       ``cum_ack``, nor for the first event of a context after the sweep,
       whose ``cum_ack`` of 0 bears no relation to the sender's sequence.
     - Medium
     - The valid bit and the outcome table of the filter (specification 5).
     - test=filter, make model (acknowledgment model)
   * - S6
     - The queue drains into a row in the cycle in which an event reads that
       row, so the macro returns unknown data to the event.
     - High
     - An entry is not drained into the row that its bank reads in that
       cycle (specification 8.3).
     - test=queue, make model (pipeline model)

2 Findings on the first layout
==============================

The first full layout (cts4b, runs/cts4.rst) was reviewed against the
requirements. Each finding below was shown with a failing case on that
layout or its documents. The covering runs are named in runs/runs.rst.

The findings C1 to C8 and H1 came from that review, and F1 to F8 from the
closure runs that followed. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The flow's repair and the sign-off read the kit's macro view, in
       which the macro acts at its clock pin, while the tree clocks the pin
       D early. cts4b signed off setup at +0.3 ps while the same layout read
       -90.8 ps from macro to flop (slow) and -47.6 ps from flop to macro
       (fast) with D in the arcs.
     - High
     - A macro view per corner with D in its arcs, built by
       scripts/macro_lib.py and read by the flow, the sign-off and the
       hand-off Liberty. Before the tree the macro clock pins carry -140 ps.
       The longest macro-to-flop path was a ripple compare, now a prefix
       tree in the RTL.
     - sign-off slack in func and shift at every corner: closure4
       (setup -28.9 ps at SS on a replay-to-queue path), closure7 (setup
       +12.8 ps at SS, hold +9.1 ps at FF, SIGNOFF PASS)
   * - C2
     - 24 idle contexts of bank 0 each hold a queue entry, then two bank-0
       contexts alternate in every cycle. No entry can drain, so every
       close in banks 1 to 3 is deferred for as long as the pattern lasts.
     - High
     - The claim rule with same-edge credit, so a deferral needs at least
       7 entries of the close's own bank, and replay units that answer a
       deferred close without a new event within the bounds of
       specification 12 (specification 7.3 to 7.5, 8).
     - test=contention, test=overflow, test=walk, make model (pipeline
       model); laid out in closure4
   * - C3
     - The die was 207.684 x 106.110 um (1.957:1), and the floorplan
       recomputed the outline from every new netlist.
     - Medium
     - DIE_AREA and CORE_AREA fixed at the freeze, 210.06 x 105.03 um
       (2.000:1, 22,062.6 um2), derived in the floorplan document. The CI
       floorplan check holds the database to them.
     - make check-floorplan (outline), sign-off goals die_area_um2 and
       die_aspect, closure4
   * - C4
     - Insertion delay on clk_core was 379.9 ps at the slow corner against
       350 ps, and no tree attempt had aimed at it.
     - Medium
     - SLVT clock gates and tree buffers, the macros on a trunk of their
       own from the clock pin rather than taps on the register tree.
     - own clock_insertion (341.2 ps slow) and clock_skew (53.4 ps
       slow, 61.2 ps fast), closure4; closure7 (341.8 ps slow, skew
       50.5 ps slow and 48.6 ps fast)
   * - C5
     - cts4 and cts4b were assembled from clean2's placement with the stage
       commands of later commits, so no single commit rebuilds them.
     - Medium
     - One make signoff of one commit from a clean clone, named in runs/
       and the README.
     - closure4, one make signoff of 743ec77 from a clean clone with no
       stage resumed; closure7 of 0a1636c (release 1.0) likewise
   * - C6
     - scan_en was held by case analysis in both sign-off modes, so its
       5,000 ps input delay had no effect and its fall at the end of a shift
       was timed nowhere.
     - Medium
     - The shift mode leaves scan_en free; the budget is in the interface
       document, section 7.
     - sign-off slack in shift, closure4 (setup +4,217 ps, hold +7.4 ps)
   * - C7
     - The IR figure fed every rail along its whole M9 straps. Fed at the
       eight bump points that the floorplan document states, the cts4b grid
       dropped 7.8% on VDD and 12.6% on VSS.
     - Medium
     - power.sources at the bump points, M8 and M9 straps of 2.0 um every
       7.2 um, and the macro power at the required 1.5 mW.
     - sign-off ir, closure4 (1.95% VDD, 2.24% VSS)
   * - C8
     - The fabric tree was balanced to the core registers inside the box of
       the fabric registers, while crossing paths reach rate engine and
       counter registers elsewhere.
     - Low
     - The core registers at the other end of the crossing paths are found
       in the timing graph, and the fabric mean is matched to theirs.
     - FLW-0972 in closure4's tree log (365 core registers)
   * - H1
     - The hand-off SDCs sourced a file of the sign-off installation and
       referred port delays to an internal register pin. The hand-off
       Liberty was built from the flow's SDC, which describes neither mode.
     - High
     - Each mode's SDC is written per corner from the final timing session
       with every value resolved, and read back against the final netlist
       and SPEF. The Liberty is built from the func constraints.
     - make handoff read-back against the sign-off slack, closure4
       (within 0.013 ps)
   * - F1
     - The tree builder hung a register on a second-level tree net that
       also fed nine leaf buffers. The balance took that net for an early
       leaf and put seven buffers at its driver, so closure2's core tree
       spread from 324.7 to 493.7 ps.
     - High
     - Registers on a net that also drives tree cells get a leaf buffer of
       their own ahead of the balance (FLW-0985), and a BUFx12 at the
       clock pin takes the port net off the assumed BUFx2 driver.
     - cts6 trials and closure4's tree log (286.1 to 326.1 ps)
   * - F2
     - The route stage's setup repair removed buffers and its hold repair
       added some after its slew repair, so closure1 ended the stage with
       26 pins over the slew limit and signed off with 14.
     - Medium
     - A slew pass at the stage's margin after the timing repair
       (FLW-0988).
     - slew1 on closure1's database (26 pins to 0), closure4's global
       route (8 to 0); 5 scan-enable pins remain 1.3 ps over at FF after
       routing
   * - F3
     - closure3 ended its global route 10.8 ps short of hold on four scan
       inputs of the queue at the fast corner, after the stage's hold repair
       had spent 5,000 iterations on one macro pin.
     - Medium
     - A hold pass at the stage's margin after the slew pass.
     - closure4 (global route +16.3 ps, sign-off +7.0 ps at FF)
   * - F4
     - The route stage's repair ended setup at 0.0 ps, but its hold repair
       and the slew and hold passes after it left closure4's global route
       at -33.6 ps, with no setup repair to follow; extraction read 20.7 ps
       worse, and sign-off missed setup by 28.9 ps at SS.
     - High
     - A setup pass at a 40 ps margin after the leaf split, ahead of the
       hold pass (route5 trials: -33.6 to +35.7 ps on closure4's stage
       database).
     - closure5 (sign-off setup +10.6 ps at SS)
   * - F5
     - Scan-enable nets of up to 89 pins: on the kit's resistive lower
       metals a BUFx10 with a 78 ps edge gave 61 pins 321.3 ps at FF
       behind 100.9 ps of wire delay, while the global route read 252 ps.
     - Medium
     - A fanout limit of 32 in the flow constraints, so that the repair
       splits such nets before any route.
     - closure5 (no scan-enable pin over the limit; one data pin
       stays 9.1 ps over at SS, with no slew repair after the setup and
       hold passes)
   * - F6
     - One clock leaf of seven registers within 16 x 11 um was routed with
       119 um of wire; its placement estimate read 19.2 ps, its global
       route 89.3 ps, and sign-off failed three of its pins at 66.8 ps
       against 60 ps at TT.
     - Medium
     - Leaves are read on the global route, and a leaf over 55 ps is split
       under twins of its buffer (route5: 89.3 ps to 16.7 and 15.3 ps).
     - closure5 (clock pins at most 49.1 ps at TT); its split in halves
       left a far register on a half at 84.3 ps on the global route, so
       the split goes by tile first, and closure6 read 38.8 ps at TT
   * - F7
     - The global route read the slew of long wires up to 32% low against
       extraction, so the route stage's 20% margin let a 124 um wire
       through at 241.3 ps that routed at 334.0 ps at SS (closure6,
       ``u_rate_engine.g_stage[17].rate[10]``, limit 320 ps).
     - Medium
     - A slew pass at a 30% margin between the setup and hold passes
       (route6: the pin at 83.3 ps on the global route, setup +21.7 ps,
       hold +20.0 ps after the passes that follow).
     - closure7 (no pin over the limit at SS; worst 291.2 ps at
       ``_77846_/A3``)
   * - F8
     - The tile split gave a far register its own twin on the leaf's input
       net, 40 um away, so its clock came 15.6 ps after the leaf's other
       registers, and clk_core's insertion delay missed at 362.0 ps at the
       slow corner (closure6, bank 2's ``stage_valid``, own check).
     - Medium
     - A far tile joins the nearest register leaf of the same tree within
       25 um, and the leaf check runs twice, since a join can make its
       leaf slow (route6: latest pin 371.8 to 351.4 ps on the global
       route).
     - closure7 (clk_core 341.8 ps at the slow corner, own check; the
       joined leaf split in four, 20.3 ps at most on the global route)

The change for C2 was reviewed twice before its RTL, each time by a
reviewer with no part in the text. The first review of a draft with a
share of four entries per bank showed seven faults (a share of four
protects nothing at one close in four cycles, a hot context lost a third
of its closes, no bound for a particular close), and the design was
redone. The second review of the redesign found four faults, which were
fixed (a list of deferred contexts ahead of the walk, the bound of a
repeated deferral, indirect writes masked on bits [62:58], the four-lane
case stated as an exception). A third reading of the fixed text left the
items below. C2.2, C2.4 and C2.5 are closed by functional ECO 1 (release
1.2, section 5), and C2.1 and C2.3 stay open.

The items of that reading are listed in the following table.

=====  ====================================================================
Item   Open point
=====  ====================================================================
C2.1   After the list overflows, units run at 30 in 32 cycles until the walk
       has passed every context of a bank with a pending close, up to
       16,640 cycles after contention ends (3,842 cycles in the reviewer's
       model). A bit per context in place of the walk would end it.
C2.2   An indirect write of record high word bits [63:32] still writes
       ``trim_done`` (bit 57) and ``valid`` (bit 56). A stale
       read-modify-write can allow a second trim close in one window or
       count a packet again. Closed in release 1.2: the write keeps bits
       [62:56] (Timberline-CSA Interface, section 6.3). The directed case
       of bench run ``indirect`` writes the stale word back at each slot
       from 7 before to 11 after a trim close and fails on release 1.1's
       RTL (``make eco1-bench-base``).
C2.3   With four weight lanes a close that finds the lanes busy is
       deferred, so the 22-cycle bound and one event per cycle hold only
       with eight lanes. The four-lane build is linted, not simulated.
C2.4   The interface does not yet state that IND_DATA3 bits [30:26] are
       kept on a write, that DEFERRED counts every request not taken, and
       what an indirect write does to the reserved bit 63 (the RTL stores
       it). Closed in release 1.2 by the interface, sections 5 and 6.3
       (bits [30:24] kept, bit 63 stored until the next event or replay
       writes it as 0). The bench checks CLOSES plus DEFERRED against the
       requests in every run. Bit 63 is checked since B6 was closed.
C2.5   The order of an indirect access against a replay operation is not
       stated in the interface, nor that the access then takes edge u+3.
       Closed in release 1.2 by the interface, section 6.2. The bench's
       overflow and contention runs check every access that a replay unit
       delays against the model. The case of an access that would have
       taken slot u+2 was not seen in any run and rests on the RTL.
=====  ====================================================================


3 Bench weaknesses
==================

The mutation check of the sign-off draws 30 mutants of all logic and 20 of
control logic. On the bench of da362a6 and the RTL of 2ba54ad it catches 29
of 30 and 19 of 20 (sign-off runs of ``--only design,bench,mutants`` at
4 cores). The two survivors and the weaknesses found while reading the
bench are listed in the following table.

=====  ====================================================================
Item   Weakness
=====  ====================================================================
B1     ``~reset_n`` inverted in the clock gate of bank 2's slice registers
       survives. Those registers have no reset and every reader qualifies
       them with ``slice_valid``, which rises only after an edge at which
       both gates are open, and all output ports matched in every cycle of
       all 15 runs. The mutant is taken as equivalent by that reasoning and
       comparison, not by a proof.
B2     DEFERRED bit 29 stuck at 0 survives. The counters are read-only and
       wrap, so the bit needs 2^29 deferrals, far beyond the bench's 40 s.
B3     The one_bank run catches a fault in list entry 2 of the replay unit
       only when a listed odd context still has its close pending when its
       unit arrives (9 such closes with seed 3). No check requires it, so
       another seed may not exercise it.
B4     ``weight_hold_checks`` requires ``wt_ctx`` and ``wt_data`` to hold
       while ``wt_valid`` is low, which the interface does not ask for. A
       design that meets the interface could fail it.
B5     Since release 1.2 the older lines of the ``indirect`` run that set
       ``trim_done`` or ``valid`` through IND_DATA3 (the trim-flag writes
       to context 21, ``set_window``, case 2 of the random read-modify-write)
       still pass, but no longer set up the states that they were written
       for, because the write keeps those bits.
B6     The model never cleared reserved bit 63 on an event or a replay,
       and the bench never wrote IND_DATA3 bit 31 as 1, so the behaviour of
       bit 63 given in the interface, section 6.3, was not checked. Closed
       after release 1.2 by the model patch of ECO 1 (every event, a
       duplicate too, and every replay operation write the bit as 0) and
       three cases of bench run ``indirect``: a counted event and a
       duplicate of the context, a replay close, and a replay that finds
       no close pending. Each clears the bit, and an event of another
       context of the bank keeps it. A replay picked by the walk, and a
       write of bit 31 within a few slots of an event of the context, are
       not exercised.
B7     The directed case of C2.2 had no replay unit or deferral between the
       read and the write-back. Closed after release 1.2 by a case of bench
       run ``indirect`` that saturates bank 0 so that a trim close of
       context 504 is deferred, writes back a word read before the deferral
       (161 slots after the read, 27 before the write-back) and a word read
       before the replay close (127 and 42 slots), and requires one rate
       update of the context and one trim close. Each distance is a single
       one, and ``trim_pending`` and ``close_pending`` are stale together,
       so a write-back next to the replay operation (slot u+3) and a
       normal close with only ``close_pending`` stale rest on the random
       read-modify-write of the contention run.
=====  ====================================================================

4 Findings on release 1.0
=========================

Release 1.0 (closure7) was read again as a chip team would before taking
the block into the chip. Each finding below was shown with a failing case
on that release or its documents. The fixes were run on closure9, a clean
build of release 1.0's layout with the clock-path limit, on closure10 and
on closure11. Release 1.1 (0f488c7, closure14) carries all of them. They are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - ``write_timing_model`` leaves the derates out of its setup and hold
       arcs, so the slow hand-off Liberty read 43.9 ps more input setup
       slack at ``ahb_haddr[3]`` than the flat netlist. A chip path that
       misses flat by 40 ps would pass against the model.
     - High
     - ``write_timing_model`` writes a raw view without the ``scan_en``
       case, which is timed in a top in both modes; each pin's largest
       positive gap against the flat netlist is added to its tables, in a
       late view for setup and an early view for hold. The view check
       fails on any port more than 1 ps optimistic in either mode.
     - make handoff on closure9 and closure10 (0.002 ps at most), make
       handoff-tests (the raw view fails the check at every corner)
   * - V2
     - No constraint set a clock-path slew limit, so at SS and FF a clock
       pin was held only to the 320 ps data limit. A leaf such as
       ``clknet_leaf_17_clk_core_regs``, which read 78.5 ps on the global
       route, would have passed every check had it slowed after the
       detailed route. The own ``clock_slew`` printed PASS with no figure.
     - Medium
     - ``set_max_transition -clock_path 75`` on both clocks in both modes
       and in the flow constraints, derived in the floorplan document,
       section 8.1. ``clock_slew`` reads every clock-tree pin at each
       corner and mode and fails on a pin over the limit, an unread pin
       or a mode without a limit. The register tree is built again above
       its leaves with short nets, a net above the clock gates near the
       limit takes a twin of its buffer, and the macro trunk stands
       midway between the bank columns (floorplan document, section 8.1).
     - own clock_slew on closure14, release 1.1: 70.1 ps at most in both
       modes at every corner, with insertion 338.9 ps (runs/closure14.rst);
       it failed on closure9 (164.1 ps), closure10 (103.3 ps) and
       closure11 (81.0 ps); own fault tests
   * - V3
     - With the macro views missing, the hand-off fell back to the kit's
       view without D, and its constraints, Liberty and read-back all
       agreed without D. Without a sign-off report the read-back was
       compared with nothing and passed.
     - Medium
     - ``make handoff`` depends on ``make macro-libs`` and checks D in each
       view, with no fallback. A read-back without a sign-off report fails.
     - make handoff-tests (kit views, no views, no report)
   * - V4
     - The slow and fast macro views are the kit's typical arcs plus D
       with a 10% derate, while D itself scales with the corner. Scaled
       alike, the macro's read data would arrive tens of ps later at SS
       against a worst setup slack of +12.8 ps, and earlier at FF against
       a worst hold slack of +9.1 ps. The README gave the macro paths'
       figures without saying that they rest on a typical-only view.
     - Medium
     - A what-if timing (``make macro-whatif``) with the macro's arcs
       scaled to each corner by the kit's own ratio (floorplan document,
       section 8.3) and 5% OCV on them. The exposure is stated in the
       integration notes and the README marks the figures that rest on
       the typical-only view as estimates.
     - make macro-whatif on closure9 (runs/whatif_closure9.rst), integration
       notes, section 11
   * - V5
     - The own clock scripts wrote a clock sink of neither kind as
       ``other``, and the skew and insertion figures skipped it.
     - Low
     - Such a sink stops every clock check with its name.
     - own fault tests (``make own-checks-tests``)
   * - V6
     - The clock arrival table listed the eight flops nearest each macro
       by placement, not those that exchange data with it.
     - Low
     - For each macro clock pin the table gives the flops that launch
       into it and capture from it, found in the timing graph, with their
       offset against the pin's arrival with D.
     - clock arrival table of closure9 and closure10
   * - V7
     - The floorplan document still said that sign-off reads the macro
       view without D. The README gave no skew for ``clk_fabric``, did not
       explain the macros' 26.1 mW against 16 x 1.5 mW, and did not say
       that the utilization of 54.0% at the floorplan is above the 53%
       start because of the outline fixed at the first freeze.
     - Low
     - Floorplan document, section 9.1, and the README corrected.
     - README, floorplan document
   * - V8
     - A repeat of the release run from a clean clone on another machine
       gave the same verdict but setup +14.0 ps and hold +10.3 ps against
       +12.8 and +9.1 ps, and the README did not say that the routed
       figures do not repeat exactly.
     - Low
     - The stages of one commit were built twice at 12 threads and their
       databases compared. The spread is stated in the README beside the
       targets, and the margins are judged against it.
     - closure9 against its repeats (runs/repeat9.rst)

The route-stage balance trim of the insertion delay was not brought into
release 1.1. Its branch never landed, and its one clean build was stopped
in the detailed route, so release 1.1 would have been its first complete
build. The margin that it was meant to widen is judged against the
spread between builds in runs/repeat9.rst.

5 Findings on release 1.1
=========================

Release 1.1 (0f488c7, closure14) was read again ahead of functional ECO 1,
which fixes C2.2 on its routed database as release 1.2. Each finding below
was shown with a failing case on that release or its documents, and each
fix was run in the ECO stage (runs/eco1.rst). They are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The clock-tree slew had 4.9 ps of margin on closure14 (70.1 ps at
       ``macro_column_3/A``), upper tree nets route at up to 1.5 times
       their estimate, and an incremental detailed route also moves wires
       of nets that it was not asked to route, clock trunks included. The
       ECO's route could detour a clock net beside a changed slice, and the
       ECO database miss the clock-path limit or the insertion delay while
       the release passes.
     - Medium
     - ``clock_tree`` is kept in the ECO's ``[frozen]`` table. The
       clock wires were not held. An incremental route among the existing
       wires ended with 906 violations, and with 1,918 when the clock nets
       were held as special wires (runs/eco1_route.rst), so the ECO's
       detailed route runs over the whole block from the guides and routes
       the clock nets again from their own. The rerouted nets are counted
       from the two final DEF files with the clock nets among them, and
       ``clock_slew``, insertion and skew are read on the ECO database.
     - eco1 on closure15 (runs/eco1.rst, sections 4, 6 and 7): 938
       clock nets rerouted and named, frozen ``clock_tree`` passed, own
       ``clock_slew`` 69.4 ps, insertion 342.6 ps and skew 53.4 ps on the
       ECO database; route trials eco1-r1 to eco1-r6
       (runs/eco1_route.rst)
   * - W2
     - The flow constraints time ``scan_en`` at the core period, which
       neither sign-off mode does. On closure10 threshold swaps made under
       them took shift hold at FF to -1.4 ps. An ECO repair judged by them
       could leave a shift hold miss.
     - Medium
     - The ECO stage times the change with ``constraints/func.sdc`` and
       ``constraints/shift.sdc``, each at the slow and at the fast corner
       in a session of its own, with the extracted parasitics of the
       database that it reads. Its repair is judged there.
     - eco1 on closure15 (runs/eco1.rst, section 5): both modes at
       both corners before and after; sign-off hold +8.3 ps at FF in both
       modes
   * - W3
     - The change sits on the record-high macros' write data, in the slice
       loop that sets the worst macro path (+29.6 ps at SS on the sign-off
       views, -99.5 ps on the what-if views). A patch that adds a logic
       level ahead of ``wdata_in[57:56]`` eats that margin.
     - Medium
     - The slack at every changed endpoint is read before and after the
       ECO in both modes at both corners, and ``make macro-whatif`` runs on
       the ECO database.
     - eco1 on closure15 (runs/eco1.rst, sections 5 and 7): the changed
       ``wdata_in[57]`` pins from +52.4 to +13.8 ps, now the block's worst
       path; what-if -115.0 ps against closure14's -99.5 ps
       (runs/whatif_eco1.rst)
   * - W4
     - The integration notes' raw-view gap table (section 9) still gave
       closure9's figures while the views were closure14's, and the
       what-if record printed the clone's absolute path.
     - Low
     - The hand-off of release 1.2 comes from the ECO database, every
       figure in the integration notes names its run, and the what-if
       report gives paths relative to the checkout.
     - make handoff on the ECO database of closure15 (read-back within
       0.049 ps, no port beyond 1 ps), integration notes

6 Findings on release 1.2
=========================

Release 1.2 (a5c6acc, closure16) was read again ahead of release 1.3, which
folds ECO 1 into the source and restructures the slice for timing. Each
finding was shown with a failing case on that release or its documents. They
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The slice loops need a register file faster than the kit's own logic
       at the slow corner. With the macro's arcs scaled like the kit's
       flops (1.520), 13 macros miss setup, worst -115.0 ps from bank 0's
       record-low ``rdata_out[0]`` to its record-high ``wdata_in[57]``. The
       integration notes ask for a macro-to-macro clock-to-output plus
       setup of at most 316.0 ps against 430.9 ps, a read-data
       clock-to-output of at most 437.5 ps against 494.9 ps, and an input
       setup of at most -72.9 ps against -64.0 ps.
     - High
     - Release 1.3 maps each bank slice in an ABC run of its own, so that
       the loop's compare and sums keep their prefix structure, and the
       flow repairs at SS against the macro view scaled like the kit's
       flops (runs/loop1.rst, changes A and C). Function and cycle
       behaviour are unchanged, and the bench is locked.
     - whatif_closure19 on release 1.3's final layout: no macro path
       below zero on the what-if views, every row of the integration
       notes' section 11 met (worst setup +28.1 ps at SS, hold +32.1 ps
       at FF)
   * - X2
     - ECO 1's route replaced 33,759 of 58,858 nets, 938 clock nets among
       them, and ``[frozen]`` kept no layer. The incremental route stopped
       at 906 violations, and no trial placed the new cells with more room
       or opened the route around them. The next ECO after a tape-out must
       keep the metal that it does not need.
     - Medium
     - None in release 1.3, which has no ECO. It stays an open item for
       the next functional ECO.
     - Open
   * - X3
     - About 80 lines of release history stood between the README's
       picture and its targets table.
     - Medium
     - The README opens with the design, the picture and the targets
       table, then a short status, the release table and the open items.
       The release histories are in the release notes.
     - README, release notes
   * - X4
     - The layer RC is the platform's, not fitted to this block. The
       placement estimate read an ECO net at 207.9 ps of slew against
       328.6 ps routed, and upper clock-tree nets route at up to 1.5 times
       their estimate, so a change judged good at placement can lose its
       gain after the route.
     - Medium
     - The estimates' layer RC was fitted to closure16's extraction as
       effective values (runs/rcfit1.rst, runs/rcfit2.rst). The flow
       with the fitted values left the queue's drain select at -44.7 ps
       routed (closure18) where the platform's values gave +0.5 ps
       (candC), so the release flow keeps the platform's values.
     - Open: the fit is recorded but not used by the release flow. On
       release 1.3's own layout closure16's fit reads signal wire delay at
       0.960 (placement) and 0.978 (global route) of the extraction,
       against 0.515 and 0.842 with the platform's values
       (runs/rcfit2.rst, section 7)

The plan of release 1.3 was read once before work began. Its items are
listed in the following table.

=====  ====================================================================
Item   Point and what was done
=====  ====================================================================
Q1     Copying the locked bench alone would fail CI, because the locked
       bench fails on release 1.1's RTL and the ECO step would apply its
       patches again. One change took the lock, applied the RTL patch and
       took out ECO 1's configuration and steps (cd19407).
Q2     Two restructurings first named in the plan were void. The filter
       already compares for equality, and the forwarded word exists only
       at the end of the previous cycle 3. Only terms that depend on the
       event alone may move to cycle 2.
Q3     The what-if stops without extracted parasitics, so at placement a
       restructuring is judged on the sign-off views, with the what-if's
       change per path (128.7 to 130.9 ps on the loop paths of
       whatif_eco1) as the bar.
Q4     The read-data row and the input-setup row miss as well, and the
       input row is no loop. All three kinds of macro path are judged.
Q5     About 80 um2 of cell area is left below the 55.0% at which the
       floorplan check fails. The folded netlist reads 54.5% (run fold1),
       so each candidate carries an area budget.
=====  ====================================================================

The restructuring of release 1.3 (runs/loop1.rst) got one review reading by
a reader who had no part in it, of the synthesis script of change A and the
forward-select copies of change B. Its findings are listed in the following
table.

=====  ========  ====================================================================
Item   Severity  Finding and what was done
=====  ========  ====================================================================
Y1     High      B's sixteen ``stage_forward`` copies do not reach the netlist.
                 Synthesis folds the equal bits of the register into one, and
                 ``keep`` on the wire leaves 60 buffers without loads. B was
                 taken out (425ed51), and its figures are recorded as those of
                 another ABC course.
Y2     Medium    ``make proof-faults`` failed on B's source, because its bad
                 copies are made by editing lines that B had rewritten. With B
                 taken out the edits apply again.
Y3     Low       ``make proof`` at its defaults failed on B, since EQY cannot
                 match an added register. The miter alone (``PROOF_EQY=0``)
                 passed in 137 s.
Y4     Low       The loop record was cited before it was committed.
=====  ========  ====================================================================

The reading found no fault in change A. Its script keeps every step that
the flow's own script takes for these settings except the memory size
report, and the flops, clock gates and macros keep their names and types.

7 Findings on release 1.3 and on the work order of release 1.4
==============================================================

Release 1.3 (e9f87f4, closure19) was read from what landed, ahead of
release 1.4, which adds spare cells to the base layers and makes ECO 2 as a
metal-only change. The work order of release 1.4 was read once before it
was started. The findings of both readings, with the run that covers each,
are listed in the following table. X2 of section 6 is listed again, since
release 1.4 is its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - The layout has no spare cells, so a fix after a tape-out of it, such
       as C2.2 was, needs new base layers.
     - High
     - 22 islands of 15 spare cells are placed at fixed sites before global
       placement (floorplan document, section 11), and ECO 2 is made on
       them as a metal-only change.
     - base1 and closure20: the floorplan check counts the islands;
       csa_eco2's frozen check passes with ``base_layers`` kept
   * - Z2
     - The write-back queue's drain select closes only through the
       threshold swaps after the route (+0.5 ps before them on candC), so a
       new placement can reopen it.
     - Medium
     - None beyond closure. Each base record gives the drain select before
       and after the swaps.
     - base1 (+8.0 ps before, +20.5 ps after) and closure20
   * - Z3
     - The insertion margin (5.9 ps) and the clock-tree slew margin
       (2.9 ps) are below six times the 1.2 ps spread between machines,
       and spare flops add sinks.
     - Medium
     - base1 missed both (82.2 ps of slew, 361.2 ps of insertion) on one
       core-tree net that read 58.0 ps on the estimate. The twin step now
       splits such nets from 54 ps, from the estimate's measured ratio
       (floorplan document, section 8.1, step 6).
     - base1 and closure20, own checks: the slew is mended (74.5 ps on
       closure20), the insertion was not (365.4 ps). A twin placed by the
       estimate (twin1, closure22) gave 353.2 ps and 54.6 ps, but 86.2 ps
       of skew and a hold miss at a scan input, and was taken out. On
       closure24 the route stage splits the leaf of bank 0's hold gate
       (floorplan document, section 8.1): 349.8 ps of insertion, 73.7 ps of
       slew and 54.9 ps of skew. Both margins (0.2 and 1.3 ps) stay below
       the spread, so the item stays open
   * - Z4
     - The README opened with "about 48,000 cells" where synthesis read
       49,205.
     - Low
     - The README's figures come from the release run.
     - closure20
   * - X2
     - ECO 1's route replaced 33,759 of 58,858 nets, 938 clock nets among
       them.
     - Medium
     - ECO 2 routes only its changed nets, with every other wire held, and
       the own comparison fails on any clock net.
     - closure20: 52 nets rerouted, no clock net, M1 to M4 only; open,
       since 7 routing violations remain at held wires. The held geometry
       lacks the router's patches (runs/eco2.rst, section 5.2)
   * - S1
     - The incremental route on the database moves neighbours and clock
       trunks whatever their wire type (eco1-r3: 302 nets, 6 of them clock
       nets, for 155 touched).
     - High
     - The held route from the DEF (``mk/held_route.mk``), first tried with
       one rewired spare input, and the own clock-net check
       (``eco/def_compare.py``) with its fault cases.
     - base1 trial (2 nets, 2 rerouted); runs/eco2.rst
   * - S2
     - The change rules take their endpoints from random simulation, which
       misses most of ECO 2's 34 endpoints.
     - Medium
     - ``eco/eco2.tcl`` names the 34 endpoints by query and writes them for
       the timing sessions.
     - closure20, ECO 2's timing in both modes at both corners
   * - S3
     - Spare flops with a tied SE, or behind a gate with a tied enable,
       fail the placed-design check and leave shift hops unconstrained.
     - Medium
     - Spare flops hang ungated on ``clk_core`` with SE on ``scan_en``, and
       the stitch step chains them.
     - CI's placed-design check and the scan shift simulation
   * - S4
     - ``make change-bench-base`` ran ECO 1's ``indirect`` run unless told
       otherwise.
     - Low
     - ``CHANGE_BASE_RUN_eco2`` names ``hot_context``, which holds ECO 2's
       case.
     - CI step ``eco2-base``
