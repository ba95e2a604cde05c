.. ============================================================================
.. closure9.rst
.. Clean build of 918576f, the clock-path slew limit
.. ============================================================================

==========================================================
Run closure9: clean build of 918576f with a clock slew limit
==========================================================

1 Setup
=======

closure9 is ``make signoff NUM_CORES=12`` from a clean clone of commit
918576f, which adds ``set_max_transition -clock_path 75`` on both clocks
to the func, shift and flow constraints (Timberline-CSA Floorplan, Power
and Clocking, section 8.1) and changes nothing else of release 1.0. It ran
on a new machine of the same kind, with no stage resumed, in 1 h 54 min.

2 Flow and sign-off
===================

Every flow line equals closure7's, from the tree (``FLW-0987 ... core
tree 692 leaves, 274.8 to 314.8 ps``) through the global route
(``FLW-0986 ... setup 19.5 ps, hold 20.0 ps``) to the routed database::

    [INFO FLW-0990] Routed database: setup 12.2 ps, hold 9.1 ps.
    [INFO FLW-0993] Planned 0 swaps: setup 12.2 ps, hold 9.1 ps with the size changes.

The new limit thus changed nothing in the flow's repair. The sign-off
ended in ``SIGNOFF PASS csa: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, and every figure of its report equals
closure7's (setup +12.791 ps at SS, hold +9.128 ps at FF, clock pin slew
41.354 ps at TT, port skew 32.3 ps, IR drop 2.22%, 58,206 cells placed).
Its electrical check lists the data pin ``_77846_/A3`` at 291.2 ps as the
worst slew at SS and no pin over a limit.

3 Clock-tree slew
=================

The own ``clock_slew`` check read the new limit and failed::

    FAIL  clock_slew: clock-tree slew (ps) = 164.1 (limit ... 'clk_core': 75.0, 'clk_fabric': 75.0 ...)

Measured at every tree pin with the final SPEF (the check as rewritten
after this run), 20 pins are over the limit in both modes and at every
corner. All are inputs of the register tree's leaf buffers on its two
upper nets, each driven by one BUFx12 over up to 120 um of wire.

=====================================  ==========  ==========================
Net                                    Leaf cells  Worst input slew (SS)
=====================================  ==========  ==========================
``clknet_1_0_0_clk_core_regs``         14          164.1 ps (``clkbuf_leaf_23``)
``clknet_1_1_0_clk_core_regs``         11          116.8 ps (``clkbuf_leaf_5``)
=====================================  ==========  ==========================

The slew hardly changes with the corner (164.1 ps slow, 161.1 ps typical,
163.6 ps fast), since the wire sets it. The register clock pins below
these buffers read 47.3 ps at most at SS. The sign-off's electrical check
does not hold these pins to the constraint's clock-path limit: a timing
session of our own with the same constraints listed none of them under
``report_check_types -max_slew -violators``, with propagated or ideal
clocks. The own check is therefore what holds the tree pins to it.

4 Fix
=====

A tree step (Timberline-CSA Floorplan, Power and Clocking, section 8.1,
step 5) buffers the far tree cells of an upper net that reads over the
limit on the placement estimate. It was tried on closure9's placement
with the tree stage alone (4 threads). The estimate of 4_cts.odb came from
the own clock slew check with no SPEF.

=========  =======================================  ===============  ==============
Trial      Step                                     Latest register  Worst tree pin
                                                    after the step   (estimate, SS)
=========  =======================================  ===============  ==============
closure9   none                                     341.7 ps         147.5 ps
ctsup1     every tree net over 55 ps by 50 um tile  374.3 ps         not read
ctsup2     as ctsup1 without the port net           353.4 ps         not read
ctsup3     as ctsup2, nearest group kept            353.4 ps         not read
ctsup5     as ctsup3, nets over 75 ps only          341.7 ps         101.0 ps
ctsup6     as ctsup5, far buffers 40 um out,        341.7 ps         74.6 ps
           25 um tiles
=========  =======================================  ===============  ==============

ctsup1 and ctsup2 also split the nets above the clock gates (64.4 and
74.4 ps on the estimate), and the gated leaves of bank 0 moved from 341.7
to 353.4 ps. Those nets routed at 65.8 ps at most on closure9, so the
step leaves them alone. In ctsup5 the far groups' buffers at their own
centres left the driver's net as long as before, and their inputs read up
to 101.0 ps. ctsup6 places each far buffer 40 um from the driver when its
group lies further. Its worst tree pin is ``clkbuf_leaf_12_clk_core/A`` on
a net above the clock gates, which the step does not touch, and the
register tree's pins read 59 ps at most. The tree stage ended as on
closure9 (``core tree 692 leaves, 274.8 to 314.8 ps``). This step is in
commit 2bb8f5c, built as closure10.
