.. ============================================================================
.. whatif_closure9.rst
.. Macro what-if timing on the layout of closure9
.. ============================================================================

=====================================================
Run whatif_closure9: macro what-if timing of closure9
=====================================================

1 Setup
=======

whatif_closure9 is one ``make macro-whatif`` on the final layout of the
closure9 build of commit 918576f (``6_final.odb`` and the flow's extracted
``6_final.spef``, copied unchanged), with the scripts of branch
``macro-whatif``. It ran eight timing sessions, three at a time on one
thread each: the what-if views and the sign-off views of ``make
macro-libs`` in the functional and shift modes at the slow and fast
corners. The whole target took 3 min 13 s. Each session took 60 to 81 s
with a peak of 1.27 GB. The fault tests (``make macro-whatif-faults``)
then ran in 32 s, and all fourteen bad inputs failed as they must. A
repeat of both targets after the report's last wording change (commit
2d60e1d) took 3 min 29 s and 29 s and listed the same paths with the
same slack.

The ratio step read the kit's flops as below, so the what-if views scale
the typical arcs by 1.520 at the slow corner and 0.699 at the fast corner
before D is added (Timberline-CSA Floorplan, Power and Clocking, section
8.3)::

    # DFFHQNx1_ASAP7_75t_R         102.0        69.8     50.1       1.460       0.717
    # DFFHQNx1_ASAP7_75t_SRAM      138.9        91.4     63.9       1.520       0.699
    build/whatif/fakeregfile_128x64_slow.lib: x 1.520 on 1 cell_fall, 1 cell_rise, 12 fall_constraint, ...
    whatif func_slow 469 drivers without parasitics, none of them loaded
    whatif func_slow 16 macros, 32 clock pins, 2304 data inputs

Every macro figure on every path was checked against its view. The
what-if session timed the read data at 494.93 ps late at the slow corner
(1.05 x 471.36) and 221.71 ps early at the fast corner, and the sign-off
session at 393.80 and 269.10 ps.

2 Worst slack
=============

The table gives the worst slack of each set in ps. A launched path starts
at a macro's read data, a captured path ends at a macro's input. The
sign-off column times the what-if's worst path again with the sign-off
views and the 10% derate.

======  ======  ========  =====  =======  ========  ===================
Mode    Corner  Paths     Check  What-if  Sign-off  Paths, macros < 0
======  ======  ========  =====  =======  ========  ===================
func    slow    launched  setup  -97.8    +31.7     20, 14
func    slow    launched  hold   +310.4   +209.3    0, 0
func    slow    captured  setup  -97.8    +31.7     20, 15
func    slow    captured  hold   +54.0    +80.0     0, 0
func    fast    launched  setup  +434.0   +334.8    0, 0
func    fast    launched  hold   +127.0   +175.4    0, 0
func    fast    captured  setup  +434.0   +334.8    0, 0
func    fast    captured  hold   +24.2    +9.1      0, 0
shift   slow    both      setup  +8791.2  +8920.7   0, 0
shift   slow    both      hold   as func  as func   0, 0
shift   fast    both      setup  +9323.0  +9223.8   0, 0
shift   fast    both      hold   as func  as func   0, 0
======  ======  ========  =====  =======  ========  ===================

The shift mode lists the same 20 paths in every set as the functional
mode. Its hold slack is the same, and its setup slack is 8,889 ps larger,
the difference of the two periods. The what-if reads less slack than
sign-off in the setup sets at the slow corner, in the captured hold at the
slow corner and in the launched hold at the fast corner, and more in the
others. The captured hold at the fast corner, sign-off's worst macro path
at +9.1 ps, gains 15.1 ps because the what-if hold of the macro inputs is
15 ps shorter there.

3 Paths below zero
==================

Only the setup of the functional mode at the slow corner goes below zero.
All 20 listed paths of both sets are below zero, and 15 of the 16 macros
have a negative worst path. The worst is the slice loop of bank 1's
``u_record_low`` macro, from its read data back to its own write data::

    g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1] to
    g_bank[1].u_slice.u_record_low.u_macro/wdata_in[16]: what-if -97.8 ps, sign-off +31.7 ps

Between the sign-off and the what-if views each listed path loses 129.0 to
130.2 ps: 101.1 ps of later read data, 26 ps of longer write setup and
about 2.5 ps from the slower output transition. Fourteen macros go below
zero on their own slice loop. Five more paths below zero run from the
``u_record_low`` macro of banks 1 to 3 to the write inputs of
``u_record_high`` (banks 1 to 3) and ``u_history_mark`` (banks 2 and 3)
of the same slice, down to -89.9 ps. The move of a macro's clock that the
report looks for exists for none of the 15 macros. A loop from a macro to
itself keeps its slack whatever its clock does, and bank 3's
``u_history_mark`` would need its clock 43.0 ps later, which its own loop,
at +14.6 ps, cannot give.

What would recover them is a memory whose slow view stays within the
figures that the block allows, or a shorter loop. The figures come from
the report's table of allowed values (ps):

===================================  =============  ========  ========
Figure at the slow corner            Block allows   Sign-off  What-if
===================================  =============  ========  ========
Read data clock-to-output, as timed  at most 425.8  393.8     494.9
Input setup                          at most -52.3  -90.0     -64.0
Macro to macro, clock-to-output      at most 333.1  303.8     430.9
plus setup
===================================  =============  ========  ========

A slow view whose clock-to-output, D included, stays within 405.5 ps
(425.8 / 1.05) for the paths to flops and whose clock-to-output times 1.05
plus setup stays within 333.1 ps for the paths between macros would
recover every path. The kit flop's ratio gives 471.4 ps and 430.9 ps. The
other way is to take 97.8 ps out of the slice loop. The fast corner has
at least 24.2 ps of hold and 434.0 ps of setup on every macro path.

4 Worst paths of the functional mode
====================================

The 20 worst paths of each set, with their slack in ps under the what-if
views and under the sign-off views, as ``build/whatif/macro_whatif.rst``
lists them. The shift mode's lists are the same paths (section 2).

func, slow, launched, setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =======  ========  ======  =====================================================  ====================================================
Rank  What-if  Sign-off  Change  Startpoint                                             Endpoint
====  =======  ========  ======  =====================================================  ====================================================
1     -97.8    31.7      -129.5  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_low.u_macro/wdata_in[16]
2     -94.5    34.5      -129.0  g_bank[2].u_slice.u_record_low.u_macro/rdata_out[16]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[9]
3     -89.9    39.9      -129.8  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_high.u_macro/wdata_in[40]
4     -89.3    40.2      -129.5  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_high.u_macro/wdata_in[37]
5     -89.2    40.6      -129.8  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_high.u_macro/wdata_in[41]
6     -88.6    40.6      -129.2  g_bank[2].u_slice.u_record_low.u_macro/rdata_out[32]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[35]
7     -88.4    40.8      -129.2  g_bank[2].u_slice.u_record_low.u_macro/rdata_out[0]    g_bank[2].u_slice.u_record_low.u_macro/wen_in
8     -87.8    41.7      -129.5  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_low.u_macro/wdata_in[24]
9     -87.5    42.0      -129.5  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_low.u_macro/wdata_in[26]
10    -87.0    42.0      -129.0  g_bank[2].u_slice.u_record_low.u_macro/rdata_out[16]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[11]
11    -84.9    44.6      -129.5  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_low.u_macro/wdata_in[28]
12    -84.8    44.8      -129.6  g_bank[2].u_slice.u_history_rtt.u_macro/rdata_out[25]  g_bank[2].u_slice.u_history_rtt.u_macro/wdata_in[37]
13    -84.3    44.9      -129.2  g_bank[2].u_slice.u_record_low.u_macro/rdata_out[32]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[34]
14    -84.3    44.7      -129.0  g_bank[2].u_slice.u_record_low.u_macro/rdata_out[16]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[15]
15    -84.1    45.4      -129.5  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_high.u_macro/wdata_in[27]
16    -83.9    45.1      -129.0  g_bank[2].u_slice.u_record_low.u_macro/rdata_out[16]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[3]
17    -83.7    45.5      -129.2  g_bank[2].u_slice.u_record_low.u_macro/rdata_out[32]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[33]
18    -83.3    46.2      -129.5  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_low.u_macro/wdata_in[3]
19    -83.0    47.1      -130.2  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[32]   g_bank[1].u_slice.u_record_low.u_macro/wdata_in[42]
20    -82.8    47.0      -129.8  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_high.u_macro/wdata_in[57]
====  =======  ========  ======  =====================================================  ====================================================

func, slow, launched, hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =======  ========  ======  ======================================================  =====================================================
Rank  What-if  Sign-off  Change  Startpoint                                              Endpoint
====  =======  ========  ======  ======================================================  =====================================================
1     310.4    209.3     +101.1  g_bank[0].u_slice.u_record_low.u_macro/rdata_out[54]    g_bank[0].u_slice.u_record_low.u_macro/wdata_in[54]
2     313.9    186.4     +127.4  g_bank[2].u_slice.u_record_high.u_macro/rdata_out[59]   g_bank[2].u_slice.forward_high[59]$_DFF_P_/D
3     315.2    214.2     +101.0  g_bank[0].u_slice.u_record_low.u_macro/rdata_out[53]    g_bank[0].u_slice.u_record_low.u_macro/wdata_in[53]
4     320.2    218.8     +101.4  g_bank[2].u_slice.u_record_high.u_macro/rdata_out[58]   g_bank[2].u_slice.u_record_high.u_macro/wdata_in[58]
5     320.7    193.3     +127.4  g_bank[2].u_slice.u_record_high.u_macro/rdata_out[62]   g_bank[2].u_slice.forward_high[62]$_DFF_P_/D
6     321.0    219.9     +101.1  g_bank[1].u_slice.u_history_rtt.u_macro/rdata_out[30]   g_bank[1].u_slice.u_history_rtt.u_macro/wdata_in[30]
7     323.1    222.0     +101.0  g_bank[2].u_slice.u_history_mark.u_macro/rdata_out[53]  g_bank[2].u_slice.u_history_mark.u_macro/wdata_in[53]
8     323.2    221.9     +101.3  g_bank[0].u_slice.u_record_high.u_macro/rdata_out[58]   g_bank[0].u_slice.u_record_high.u_macro/wdata_in[58]
9     324.3    196.7     +127.7  g_bank[2].u_slice.u_record_high.u_macro/rdata_out[40]   g_bank[2].u_slice.close_marked[16]$_DFF_P_/D
10    324.5    197.1     +127.3  g_bank[2].u_slice.u_record_high.u_macro/rdata_out[60]   g_bank[2].u_slice.forward_high[60]$_DFF_P_/D
11    324.9    223.8     +101.1  g_bank[2].u_slice.u_history_mark.u_macro/rdata_out[61]  g_bank[2].u_slice.u_history_mark.u_macro/wdata_in[61]
12    326.6    225.0     +101.6  g_bank[1].u_slice.u_record_high.u_macro/rdata_out[46]   g_bank[1].u_slice.u_record_high.u_macro/wdata_in[46]
13    327.0    199.4     +127.5  g_bank[2].u_slice.u_record_low.u_macro/rdata_out[52]    g_bank[2].u_slice.close_acked[20]$_DFF_P_/D
14    327.3    226.3     +101.0  g_bank[3].u_slice.u_record_high.u_macro/rdata_out[62]   g_bank[3].u_slice.u_record_high.u_macro/wdata_in[62]
15    327.6    200.2     +127.4  g_bank[2].u_slice.u_record_high.u_macro/rdata_out[49]   g_bank[2].u_slice.forward_high[49]$_DFF_P_/D
16    327.7    226.3     +101.5  g_bank[1].u_slice.u_record_high.u_macro/rdata_out[39]   g_bank[1].u_slice.u_record_high.u_macro/wdata_in[39]
17    327.8    200.5     +127.3  g_bank[2].u_slice.u_record_high.u_macro/rdata_out[48]   g_bank[2].u_slice.forward_high[48]$_DFF_P_/D
18    327.8    226.0     +101.8  g_bank[1].u_slice.u_record_high.u_macro/rdata_out[38]   g_bank[1].u_slice.u_record_high.u_macro/wdata_in[38]
19    327.9    226.4     +101.4  g_bank[3].u_slice.u_record_high.u_macro/rdata_out[57]   g_bank[3].u_slice.u_record_high.u_macro/wdata_in[57]
20    328.8    227.7     +101.1  g_bank[2].u_slice.u_history_mark.u_macro/rdata_out[52]  g_bank[2].u_slice.u_history_mark.u_macro/wdata_in[52]
====  =======  ========  ======  ======================================================  =====================================================

func, slow, captured, setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =======  ========  ======  =====================================================  ====================================================
Rank  What-if  Sign-off  Change  Startpoint                                             Endpoint
====  =======  ========  ======  =====================================================  ====================================================
1     -97.8    31.7      -129.5  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_low.u_macro/wdata_in[16]
2     -94.5    34.5      -129.0  g_bank[2].u_slice.u_record_low.u_macro/rdata_out[16]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[9]
3     -89.9    39.9      -129.8  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_high.u_macro/wdata_in[40]
4     -89.3    40.2      -129.5  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_high.u_macro/wdata_in[37]
5     -89.2    40.6      -129.8  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_high.u_macro/wdata_in[41]
6     -88.6    40.6      -129.2  g_bank[2].u_slice.u_record_low.u_macro/rdata_out[32]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[35]
7     -88.4    40.8      -129.2  g_bank[2].u_slice.u_record_low.u_macro/rdata_out[0]    g_bank[2].u_slice.u_record_low.u_macro/wen_in
8     -87.8    41.7      -129.5  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_low.u_macro/wdata_in[24]
9     -87.5    42.0      -129.5  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_low.u_macro/wdata_in[26]
10    -87.0    42.0      -129.0  g_bank[2].u_slice.u_record_low.u_macro/rdata_out[16]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[11]
11    -84.9    44.6      -129.5  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_low.u_macro/wdata_in[28]
12    -84.8    44.8      -129.6  g_bank[2].u_slice.u_history_rtt.u_macro/rdata_out[25]  g_bank[2].u_slice.u_history_rtt.u_macro/wdata_in[37]
13    -84.3    44.9      -129.2  g_bank[2].u_slice.u_record_low.u_macro/rdata_out[32]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[34]
14    -84.3    44.7      -129.0  g_bank[2].u_slice.u_record_low.u_macro/rdata_out[16]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[15]
15    -84.1    45.4      -129.5  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_high.u_macro/wdata_in[27]
16    -83.9    45.1      -129.0  g_bank[2].u_slice.u_record_low.u_macro/rdata_out[16]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[3]
17    -83.7    45.5      -129.2  g_bank[2].u_slice.u_record_low.u_macro/rdata_out[32]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[33]
18    -83.3    46.2      -129.5  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_low.u_macro/wdata_in[3]
19    -83.0    47.1      -130.2  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[32]   g_bank[1].u_slice.u_record_low.u_macro/wdata_in[42]
20    -82.8    47.0      -129.8  g_bank[1].u_slice.u_record_low.u_macro/rdata_out[1]    g_bank[1].u_slice.u_record_high.u_macro/wdata_in[57]
====  =======  ========  ======  =====================================================  ====================================================

func, slow, captured, hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =======  ========  ======  ===============================================  ====================================================
Rank  What-if  Sign-off  Change  Startpoint                                       Endpoint
====  =======  ========  ======  ===============================================  ====================================================
1     54.0     80.0      -26.0   g_bank[3].u_slice.stage_seq_next[15]$_DFF_P_/QN  g_bank[3].u_slice.u_record_low.u_macro/wdata_in[15]
2     54.3     80.3      -26.0   g_bank[3].u_slice.stage_seq_next[14]$_DFF_P_/QN  g_bank[3].u_slice.u_record_low.u_macro/wdata_in[14]
3     55.1     81.1      -26.0   g_bank[3].u_slice.stage_data[33]$_DFF_P_/QN      g_bank[3].u_slice.u_record_low.u_macro/wdata_in[38]
4     57.0     83.0      -26.0   g_bank[3].u_slice.stage_seq_next[13]$_DFF_P_/QN  g_bank[3].u_slice.u_record_low.u_macro/wdata_in[13]
5     57.1     83.1      -26.0   g_bank[1].u_slice.read_valid$_SDFF_PN0_/QN       g_bank[1].u_slice.u_history_mark.u_macro/ren_in
6     58.1     84.1      -26.0   g_bank[3].u_slice.stage_seq_next[6]$_DFF_P_/QN   g_bank[3].u_slice.u_record_low.u_macro/wdata_in[6]
7     58.4     84.4      -26.0   g_bank[1].u_slice.read_valid$_SDFF_PN0_/QN       g_bank[1].u_slice.u_record_low.u_macro/ren_in
8     59.2     85.2      -26.0   g_bank[3].u_slice.forward_high[47]$_DFF_P_/QN    g_bank[3].u_slice.u_record_high.u_macro/wdata_in[47]
9     59.4     85.4      -26.0   g_bank[1].u_slice.read_valid$_SDFF_PN0_/QN       g_bank[1].u_slice.u_history_rtt.u_macro/ren_in
10    59.5     85.5      -26.0   g_bank[3].u_slice.stage_seq_next[8]$_DFF_P_/QN   g_bank[3].u_slice.u_record_low.u_macro/wdata_in[8]
11    60.5     86.5      -26.0   g_bank[0].u_slice.read_valid$_SDFF_PN0_/QN       g_bank[0].u_slice.u_record_low.u_macro/ren_in
12    60.6     86.6      -26.0   g_bank[1].u_slice.read_valid$_SDFF_PN0_/QN       g_bank[1].u_slice.u_record_high.u_macro/ren_in
13    60.9     86.9      -26.0   g_bank[3].u_slice.stage_seq_next[9]$_DFF_P_/QN   g_bank[3].u_slice.u_record_low.u_macro/wdata_in[9]
14    62.4     88.4      -26.0   g_bank[0].u_slice.read_valid$_SDFF_PN0_/QN       g_bank[0].u_slice.u_record_high.u_macro/ren_in
15    62.9     88.9      -26.0   g_bank[2].u_slice.stage_data[44]$_DFF_P_/QN      g_bank[2].u_slice.u_record_high.u_macro/wdata_in[44]
16    63.0     89.0      -26.0   g_bank[0].u_slice.forward_low[6]$_DFF_P_/QN      g_bank[0].u_slice.u_record_low.u_macro/wdata_in[6]
17    64.7     90.7      -26.0   g_bank[3].u_slice.forward_low[47]$_DFF_P_/QN     g_bank[3].u_slice.u_record_low.u_macro/wdata_in[47]
18    65.1     91.1      -26.0   g_bank[3].u_slice.stage_seq_next[11]$_DFF_P_/QN  g_bank[3].u_slice.u_record_low.u_macro/wdata_in[11]
19    65.3     91.3      -26.0   g_bank[3].u_slice.forward_high[36]$_DFF_P_/QN    g_bank[3].u_slice.u_record_high.u_macro/wdata_in[36]
20    65.3     91.3      -26.0   g_bank[3].u_slice.stage_seq_next[7]$_DFF_P_/QN   g_bank[3].u_slice.u_record_low.u_macro/wdata_in[7]
====  =======  ========  ======  ===============================================  ====================================================

func, fast, launched, setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =======  ========  ======  =====================================================  ====================================================
Rank  What-if  Sign-off  Change  Startpoint                                             Endpoint
====  =======  ========  ======  =====================================================  ====================================================
1     434.0    334.8     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[35]
2     436.8    337.6     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[34]
3     440.1    340.9     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[38]
4     440.9    341.7     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[46]
5     441.4    342.1     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[33]
6     441.9    342.6     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[49]
7     445.4    346.2     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[45]
8     445.7    346.0     +99.7   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[26]  g_bank[2].u_slice.u_record_high.u_macro/wdata_in[38]
9     445.8    346.5     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[36]
10    446.7    347.4     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[44]
11    448.7    349.0     +99.7   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[26]  g_bank[2].u_slice.u_record_high.u_macro/wdata_in[31]
12    449.9    350.2     +99.7   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[26]  g_bank[2].u_slice.u_record_high.u_macro/wdata_in[25]
13    450.9    351.2     +99.7   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[26]  g_bank[2].u_slice.u_record_high.u_macro/wdata_in[46]
14    450.9    351.6     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[41]
15    451.6    351.9     +99.7   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[26]  g_bank[2].u_slice.u_record_high.u_macro/wdata_in[43]
16    452.1    352.4     +99.7   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[26]  g_bank[2].u_slice.u_record_high.u_macro/wdata_in[26]
17    452.5    352.8     +99.7   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[26]  g_bank[2].u_slice.u_record_high.u_macro/wdata_in[47]
18    453.3    354.0     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[42]
19    453.6    353.9     +99.7   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[26]  g_bank[2].u_slice.u_record_high.u_macro/wdata_in[29]
20    453.6    353.9     +99.7   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[26]  g_bank[2].u_slice.u_record_high.u_macro/wdata_in[28]
====  =======  ========  ======  =====================================================  ====================================================

func, fast, launched, hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =======  ========  ======  =====================================================  ============================================
Rank  What-if  Sign-off  Change  Startpoint                                             Endpoint
====  =======  ========  ======  =====================================================  ============================================
1     127.0    175.4     -48.4   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[59]  g_bank[2].u_slice.forward_high[59]$_DFF_P_/D
2     129.9    178.2     -48.2   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[62]  g_bank[2].u_slice.forward_high[62]$_DFF_P_/D
3     130.9    179.1     -48.3   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[48]  g_bank[2].u_slice.forward_high[48]$_DFF_P_/D
4     131.6    179.9     -48.3   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[49]  g_bank[2].u_slice.forward_high[49]$_DFF_P_/D
5     133.3    181.5     -48.2   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[60]  g_bank[2].u_slice.forward_high[60]$_DFF_P_/D
6     133.7    181.9     -48.2   g_bank[2].u_slice.u_history_rtt.u_macro/rdata_out[7]   g_bank[2].u_slice.close_rtt[7]$_DFF_P_/D
7     136.0    184.3     -48.2   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[52]   g_bank[2].u_slice.close_acked[20]$_DFF_P_/D
8     136.5    185.0     -48.5   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[40]  g_bank[2].u_slice.close_marked[16]$_DFF_P_/D
9     137.1    185.3     -48.3   g_bank[3].u_slice.u_record_low.u_macro/rdata_out[52]   g_bank[3].u_slice.close_acked[20]$_DFF_P_/D
10    137.3    185.6     -48.3   g_bank[2].u_slice.u_history_rtt.u_macro/rdata_out[39]  g_bank[2].u_slice.close_rtt[39]$_DFF_P_/D
11    137.6    185.8     -48.2   g_bank[2].u_slice.u_history_rtt.u_macro/rdata_out[2]   g_bank[2].u_slice.close_rtt[2]$_DFF_P_/D
12    137.6    186.0     -48.4   g_bank[2].u_slice.u_history_rtt.u_macro/rdata_out[31]  g_bank[2].u_slice.close_rtt[31]$_DFF_P_/D
13    137.9    186.1     -48.2   g_bank[2].u_slice.u_history_rtt.u_macro/rdata_out[6]   g_bank[2].u_slice.close_rtt[6]$_DFF_P_/D
14    138.5    186.5     -48.0   g_bank[0].u_slice.u_record_low.u_macro/rdata_out[54]   g_bank[0].u_slice.close_acked[22]$_DFF_P_/D
15    138.7    187.2     -48.5   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[63]  g_bank[2].u_slice.forward_high[63]$_DFF_P_/D
16    138.9    187.2     -48.3   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[58]  g_bank[2].u_slice.forward_high[58]$_DFF_P_/D
17    139.4    187.9     -48.4   g_bank[2].u_slice.u_history_rtt.u_macro/rdata_out[47]  g_bank[2].u_slice.close_rtt[47]$_DFF_P_/D
18    139.6    187.9     -48.3   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[37]  g_bank[2].u_slice.close_marked[13]$_DFF_P_/D
19    139.7    187.9     -48.2   g_bank[2].u_slice.u_history_rtt.u_macro/rdata_out[18]  g_bank[2].u_slice.close_rtt[18]$_DFF_P_/D
20    139.8    188.0     -48.2   g_bank[2].u_slice.u_history_rtt.u_macro/rdata_out[34]  g_bank[2].u_slice.close_rtt[34]$_DFF_P_/D
====  =======  ========  ======  =====================================================  ============================================

func, fast, captured, setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =======  ========  ======  =====================================================  ====================================================
Rank  What-if  Sign-off  Change  Startpoint                                             Endpoint
====  =======  ========  ======  =====================================================  ====================================================
1     434.0    334.8     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[35]
2     436.8    337.6     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[34]
3     440.1    340.9     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[38]
4     440.9    341.7     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[46]
5     441.4    342.1     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[33]
6     441.9    342.6     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[49]
7     445.4    346.2     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[45]
8     445.7    346.0     +99.7   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[26]  g_bank[2].u_slice.u_record_high.u_macro/wdata_in[38]
9     445.8    346.5     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[36]
10    446.7    347.4     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[44]
11    448.7    349.0     +99.7   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[26]  g_bank[2].u_slice.u_record_high.u_macro/wdata_in[31]
12    449.9    350.2     +99.7   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[26]  g_bank[2].u_slice.u_record_high.u_macro/wdata_in[25]
13    450.9    351.2     +99.7   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[26]  g_bank[2].u_slice.u_record_high.u_macro/wdata_in[46]
14    450.9    351.6     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[41]
15    451.6    351.9     +99.7   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[26]  g_bank[2].u_slice.u_record_high.u_macro/wdata_in[43]
16    452.1    352.4     +99.7   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[26]  g_bank[2].u_slice.u_record_high.u_macro/wdata_in[26]
17    452.5    352.8     +99.7   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[26]  g_bank[2].u_slice.u_record_high.u_macro/wdata_in[47]
18    453.3    354.0     +99.3   g_bank[2].u_slice.u_record_low.u_macro/rdata_out[33]   g_bank[2].u_slice.u_record_low.u_macro/wdata_in[42]
19    453.6    353.9     +99.7   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[26]  g_bank[2].u_slice.u_record_high.u_macro/wdata_in[29]
20    453.6    353.9     +99.7   g_bank[2].u_slice.u_record_high.u_macro/rdata_out[26]  g_bank[2].u_slice.u_record_high.u_macro/wdata_in[28]
====  =======  ========  ======  =====================================================  ====================================================

func, fast, captured, hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =======  ========  ======  ===============================================  ====================================================
Rank  What-if  Sign-off  Change  Startpoint                                       Endpoint
====  =======  ========  ======  ===============================================  ====================================================
1     24.2     9.1       +15.0   u_regs.u_init_window.data_out[5]$_SDFF_PN0_/QN   g_bank[0].u_slice.u_record_high.u_macro/wdata_in[53]
2     25.3     10.2      +15.1   u_regs.u_init_window.data_out[3]$_SDFF_PN1_/QN   g_bank[0].u_slice.u_record_high.u_macro/wdata_in[51]
3     28.1     13.0      +15.0   u_regs.u_init_window.data_out[7]$_SDFF_PN0_/QN   g_bank[0].u_slice.u_record_high.u_macro/wdata_in[55]
4     28.8     13.8      +15.1   u_regs.u_init_rate.data_out[9]$_SDFF_PN0_/QN     g_bank[0].u_slice.u_record_high.u_macro/wdata_in[9]
5     31.6     16.6      +15.1   u_regs.u_init_rate.data_out[15]$_SDFF_PN0_/QN    g_bank[0].u_slice.u_record_high.u_macro/wdata_in[15]
6     31.7     16.6      +15.1   g_bank[0].u_slice.stage_seq_upper[5]$_DFF_P_/QN  g_bank[0].u_slice.u_record_low.u_macro/wdata_in[10]
7     32.1     17.1      +15.1   g_bank[0].u_slice.stage_data[28]$_DFF_P_/QN      g_bank[0].u_slice.u_record_low.u_macro/wdata_in[32]
8     32.6     17.5      +15.0   u_regs.u_init_rate.data_out[21]$_SDFF_PN0_/QN    g_bank[0].u_slice.u_record_high.u_macro/wdata_in[21]
9     32.8     17.7      +15.0   g_bank[0].u_slice.stage_data[61]$_DFF_P_/QN      g_bank[0].u_slice.u_record_low.u_macro/wdata_in[61]
10    32.8     17.7      +15.1   g_bank[0].u_slice.stage_seq_upper[2]$_DFF_P_/QN  g_bank[0].u_slice.u_record_low.u_macro/wdata_in[7]
11    32.8     17.7      +15.1   g_bank[0].u_slice.stage_seq_next[14]$_DFF_P_/QN  g_bank[0].u_slice.u_record_low.u_macro/wdata_in[14]
12    32.9     17.8      +15.1   u_regs.u_init_window.data_out[2]$_SDFF_PN0_/QN   g_bank[0].u_slice.u_record_high.u_macro/wdata_in[50]
13    33.2     18.1      +15.1   u_regs.u_init_rate.data_out[19]$_SDFF_PN0_/QN    g_bank[0].u_slice.u_record_high.u_macro/wdata_in[19]
14    33.4     18.3      +15.1   u_regs.u_init_rate.data_out[1]$_SDFF_PN0_/QN     g_bank[0].u_slice.u_record_high.u_macro/wdata_in[1]
15    33.6     18.6      +15.1   g_bank[2].u_slice.stage_data[35]$_DFF_P_/QN      g_bank[2].u_slice.u_record_high.u_macro/wdata_in[35]
16    33.7     18.6      +15.1   g_bank[0].u_slice.forward_high[20]$_DFF_P_/QN    g_bank[0].u_slice.u_record_high.u_macro/wdata_in[20]
17    33.8     18.8      +15.1   g_bank[3].u_slice.stage_seq_next[6]$_DFF_P_/QN   g_bank[3].u_slice.u_record_low.u_macro/wdata_in[6]
18    34.0     18.9      +15.0   g_bank[0].u_slice.forward_high[46]$_DFF_P_/QN    g_bank[0].u_slice.u_record_high.u_macro/wdata_in[46]
19    34.2     19.1      +15.1   u_regs.u_init_rate.data_out[2]$_SDFF_PN0_/QN     g_bank[0].u_slice.u_record_high.u_macro/wdata_in[2]
20    34.3     19.2      +15.1   g_bank[0].u_slice.stage_seq_next[9]$_DFF_P_/QN   g_bank[0].u_slice.u_record_low.u_macro/wdata_in[9]
====  =======  ========  ======  ===============================================  ====================================================

5 Not checked
=============

The what-if views are not the memory's own views, and the ratio is the
kit flop's. The analysis used the flow's SPEF, not the sign-off's own
extraction, which the hand-off read-back matched to within 0.048 ps on
closure7. The sessions read ``6_final.odb`` for the netlist, so
``6_final.v`` was copied but not read. The typical corner was not timed.
The clock move of the report counts a move in full at both corners,
although a tree change at the slow corner shrinks at the fast corner.
