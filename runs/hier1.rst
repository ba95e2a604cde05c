.. ============================================================================
.. hier1.rst
.. Hierarchical synthesis trial
.. ============================================================================

==========================================
Run hier1: hierarchical synthesis, rejected
==========================================

1 Cause and trial
=================

Stand-alone synthesis of the bank slice met the period with margin, while
flat synthesis mapped the slice's 24-bit read-data adders as ripple chains
of MAJ cells. ABC takes the macro read data as arriving at time zero and
relaxes every path to the design's deepest one. Keeping each module whole
through synthesis (SYNTH_HIERARCHICAL = 1, SYNTH_MINIMUM_KEEP_SIZE = 0) was
tried with the retimed RTL and SLVT in the Vt list.

2 Result
========

=====================================  ==========  ==========
Figure                                 hier1       run3 (flat)
=====================================  ==========  ==========
Synthesis cells                        51,636      46,291
WNS after placement repair (ps)        -16.7       -11.4
TNS after placement repair (ps)        -50.4       -69.8
SLVT share of cells                    24.3%       12.5%
Overflowed tiles at global placement   1.64%       1.60%
=====================================  ==========  ==========

Hierarchical synthesis gave 12% more cells, twice the SLVT share and no
better worst slack than flat synthesis of the same RTL, so the flow stays
flat.
