.. ============================================================================
.. proof1.rst
.. First equivalence proof of the bank slice
.. ============================================================================

====================================================
Run proof1: bank slice against the released slice
====================================================

1 Setup
=======

``csa_bank_slice`` is the read-modify-write pipeline of one bank. Its cycle
3 may be restructured for timing, with registers added and logic reordered,
while every port keeps its function and cycle timing. ``make proof`` proves
a changed slice equal to the slice of release cd19407, which is kept as
``proof/reference/csa_bank_slice.sv`` with the module renamed to
``csa_bank_slice_reference``. The copy is written by ``make
proof-reference``, and ``make proof`` first checks that it still equals
``git show cd19407:rtl/csa_bank_slice.sv`` with that one rename.

Two proofs run on each of BANK 0 to 3. BANK sets only the bank match of
``slice_load``, the bank bits of ``close_ctx`` and the context of the result
match, so one value would very likely do, but each proof takes about a
minute and all four are run.

The EQY proof reads each slice on its own and matches nets and registers by
name. Its 654 partitions per bank are proved by the ``sat`` strategy
(Yosys SAT, induction to depth 5). It needs no reset sequence, because
each partition lies between matched registers, and it closes only while
both versions have the same registers.

The SBY proof is a miter (``proof/csa_slice_miter.sv``) that holds both
slices side by side on the same inputs and asserts, every cycle once the
reset is done, that the outputs and pins below are equal. The table lists
what is compared.

=================================  ======  ==========================================
Group                              Checks  Signals
=================================  ======  ==========================================
Slice outputs                      20      every output port
Macro pins, per macro (4 macros)   7       clock, read enable and row, write enable,
                                           row, data and mask
Total                              48      each a labelled assertion ``same_<name>``
=================================  ======  ==========================================

The slices are read with ``csa_mem`` as a blackbox, and ``expose -evert``
turns its four instances into slice ports. The read data of each macro is
one free input of the miter that feeds both copies, so the memory contents
are not state. This stands for the real macros because two macros that
start with the same contents and receive the same requests every cycle
return the same read data, and the requests are among the compared pins.

The clock gates are the real ``csa_clock_gate`` wrapper on the kit's
behavioural ICG model. ``formalff -declockgate`` turns each gate into an
enable on the flops behind it (``enable | ~reset_n | test_enable``, the
value the latch holds at the rising edge), so the proof runs on one clock.
The model's latch holds through an x branch of a multiplexer, which
formalff would take into the enable. That branch is folded first with
``opt_expr -mux_undef`` on the model's cells only, and the script stops if
a latch is left.

The miter assumes ``rst_n`` low for the first 4 rising edges, the minimum
of the Timberline-CSA Specification, section 13, and compares nothing
before then, because flops without reset start free in each copy and are
equal only once the open clock gates have loaded them. Afterwards
``rst_n``, ``scan_en`` and every other input are free, so later resets and
scan enable are covered. As an AIG the miter of one bank has 1,080
latches and 26,581 AND gates.

2 Runs
======

Every run used at most 4 cores: the four SBY tasks side by side, one
process each, and EQY with 4 make jobs on one bank at a time. The tools
were Yosys 0.69 with ``read_slang``, SBY 0.68, EQY 3bee46b, ``abc pdr``
(with ``aigsmt z3``, Z3 4.13.3, for counterexamples) and the ``sat``
strategy of EQY. Yices was not used.

``make proof`` was run twice on the current slice, which equals the
reference, with the results below. The proof times of one bank vary by
almost a factor of two between runs with the load of the machine.

=======  ==========  ==========  =================  ==========  ==========
Commit   Result      EQY         EQY partitions     SBY         Total
                     (4 banks)   per bank           (4 banks)
=======  ==========  ==========  =================  ==========  ==========
36331d3  PROOF PASS  32 s        654 of 654         71 s        1 min 45 s
83c4a14  PROOF PASS  34 s        654 of 654         94 s        2 min 9 s
=======  ==========  ==========  =================  ==========  ==========

The SBY tasks of banks 0 to 3 took 48, 47, 69 and 71 s in the first run
and 76, 94, 76 and 53 s in the second. The proof ends in one line, as in
the second run::

  PROOF PASS  rtl/csa_bank_slice.sv equals the release slice for BANK 0 to 3 (EQY 34 s, SBY 94 s)

The whole proof has a budget of 30 minutes (``PROOF_TIMEOUT``), shared by
EQY and SBY. A missing tool, a time-out, an error or a status other than
PASS in any bank ends in ``PROOF FAIL`` and a nonzero exit.

k-induction was tried once on bank 2 with ``smtbmc z3`` at depth 8. Its
induction step failed after 7 s: from a state that no reset reaches, with
the copies' flops unequal, the ports can agree for 8 cycles and then
differ. The base case passed to depth 8, and the task ended UNKNOWN after
86 s. PDR finds the invariant that ties the copies' flops, so it was kept.

3 Fault test
============

``make proof-faults`` runs ``make proof`` on copies of the slice made by
sed under ``build/proof_faults``. At 83c4a14 it took 3 min 12 s, and
every case ended as it must. The table lists the cases.

==================  ======================================  ============  ==============================
Case                Change                                  Expected      Result
==================  ======================================  ============  ==============================
``mask_bit``        rate mask bit 0 of a record high        FAIL          EQY fails ``high_mask`` in all
                    write held high                                       banks, SBY fails
                                                                          ``same_record_high_write_mask``
                                                                          at step 6 in all banks
``forward_select``  forward select of ``low_word``          FAIL          EQY fails ``low_word``, SBY
                    inverted                                              fails ``same_record_low_write_data``,
                                                                          ``same_close_pkts`` and others
                                                                          at step 4 in all banks
``forward_copy``    a copy of ``stage_forward`` selects     PASS with     SBY proves all banks in 79 s
                    the history words                       PROOF_EQY=0
``reference_edit``  one constant changed in the reference   FAIL          reference differs from cd19407
``short_budget``    current slice, 20 s budget              FAIL          SBY timed out, no process left
==================  ======================================  ============  ==============================

``forward_copy`` is the kind of change that cycle 3 is expected to take.
EQY fails it, in the ``mark_word`` and ``rtt_word`` partitions, because it
takes the unmatched copy as a free value. Such a candidate is therefore
proved with ``PROOF_EQY=0``, by the miter alone, once the failing
partitions are seen to be the ones that read the new registers.

4 Not covered
=============

The proof leaves out the following.

* The memory contents. Read data is a free word per cycle, shared by both
  copies, which allows more than the macros can return and so can only
  cause false failures. A change that alters a macro pin while its enable
  is low fails the proof even though the macro ignores it.
* The macro's unknown read data when one edge reads and writes the same
  row, and X behaviour in general. Both copies see the same value, and
  undriven values are free.
* The clock gate as a cell. The ICG is taken as an ideal enable, and its
  latch timing and glitches are not proved.
* Resets shorter than 4 edges and any state before the first reset.
* The top level. Only the slice is proved, and a change of its ports or
  of the macro instance names (``u_record_low``, ``u_record_high``,
  ``u_history_mark``, ``u_history_rtt``) stops the miter from elaborating,
  which fails the proof.
* An undecided result was not met by ``make proof`` itself (the
  k-induction trial above ended UNKNOWN outside it). Such a status is
  handled as a failure like any status other than PASS.
