.. ============================================================================
.. closure12.rst
.. Clean build of f318924: scan_en at the shift mode's budget in the flow
.. ============================================================================

=====================================================================
Run closure12: clean build of f318924, scan_en budget in the flow
=====================================================================

1 Setup
=======

closure12 is ``make signoff NUM_CORES=12`` from a clean clone of commit
f318924: closure11's commit with the flow constraints' external delay of
``scan_en`` at -3,889 ps, which gives its paths the shift mode's 4,965 ps
at the core period. It ran beside closure11's detailed route. No stage
was resumed.

2 Flow
======

The constraints change reaches synthesis, so every stage differed from
closure11's: placement ended at -58.8 ps (closure11: -50.7 ps), and 147
clock gates were swapped to SLVT in place of 145. The stages gave these
lines::

    [INFO FLW-0959] Register tree below clkbuf_regs_0_clk_core: 24 leaf buffers, 3 buffers and 1 dummy loads out, 21 buffers in; worst input edge 27.1 ps at clktop_0/A; core tree 693 leaves, 232.0 to 337.7 ps.
    [INFO FLW-0953] 3 tree nets over 55 ps took a twin; their loads now read 33.5 ps at most; core tree 693 leaves, 232.0 to 341.6 ps.
    [INFO FLW-0968] 1 registers of clock leaf clknet_leaf_32_clk_core joined leaf clknet_leaf_21_clk_core_regs, whose driver is 23.5 um from them; it reads 24.5 ps.
    [INFO FLW-0965] Clock leaf clknet_leaf_32_clk_core split in 1: 72.0 ps before, 37.2 ps after.
    [INFO FLW-0989] Setup pass: setup 4.2 ps, hold -56.1 ps, 1 slew pins.
    [INFO FLW-0986] Slew pass after setup and hold: setup -5.0 ps, hold -12.8 ps, 5 slew pins before, 0 after.
    [INFO FLW-0990] Routed database: setup 12.7 ps, hold -6.1 ps.
    [INFO FLW-0993] Planned 0 swaps: setup 12.7 ps, hold -6.1 ps with the size changes.

The "register" that FLW-0968 moved was the clock gate of the weight lanes
(``u_weight_lanes.g_one_pass.u_weight_gate.u_icg``): the route stage's
leaf check reads every CLK pin, and ``clknet_leaf_32_clk_core`` was a leaf
of clock gates. The gate joined a register leaf of the same root, far
deeper in the tree, behind two balance buffers. The leaf's driver then
moved to the centre of its remaining gate, away from its input net.

3 Sign-off and own checks
=========================

``SIGNOFF FAIL csa (not signed off): 27 passed; failed: slack, clocks``::

    fail hold/func/FF: -0.006065 ns (at least 0), u_weight_lanes.g_lane[4].score[7]$_DFF_P_/QN to u_weight_lanes.wt_data[34]$_DFF_P_/SI; 1 of 15022 endpoints miss, by 0.006065 ns in all
    fail port_skew/func/SS/clk_core: 0.078661 ns (at most 0.05555), u_weight_lanes.wt_data[4]$_DFF_P_/CLK at 0.3656, mean 0.2869; 57 of 230 port registers over

The own checks failed insertion (390.2 ps at ``u_weight_lanes.wt_data[4]``,
below the moved gate), skew with D (107.4 ps) and clock-tree slew
(151.5 ps at ``clkbuf_leaf_32_clk_core/A``, the moved driver's input, and
84.1 ps at the dummy load ``clkload2/A``). Hold buffers (6.71%), SLVT share
(13.62%) and utilization (54.2%) passed.

4 Decision
==========

The clock misses come from the route stage's move of a clock gate, a fault
of the route stage that closure12's placement exposed. The change's effect on hold (-56.1 ps after the setup pass, where
closure11 kept +6.9 ps) was not explained, so the constraints went back
to closure11's (ee259bd). The route stage now moves no tile that holds a
clock gate onto another leaf. The move of a split leaf's driver to the
centre of its kept part, which lengthened its input wire here, is listed
in the README's open items.
