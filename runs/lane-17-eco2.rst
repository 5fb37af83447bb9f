.. ============================================================================
.. lane-17-eco2.rst
.. The base lane with scan chains by clock leaf and two ECO rounds, signed off
.. ============================================================================

============================================================================
Run lane-17: base lane with two ECO rounds from an empty build, SIGNOFF PASS
============================================================================

The build folder of this machine was empty, so the base lane was made
from the committed files (commit 516e3f2) by its stages at 13 threads and
signed off at 4 threads::

    make lane-views NUM_CORES=13
    make signoff-lane SIGNOFF_CORES=4

Synthesis to the lane views took 3 hours 15 minutes (15:11 to 18:28 UTC),
beside trials on the top. The flow is that of run lane-16 (scan chains
ordered by clock leaf after the tree) with the second ECO round that run
lane-16's sign-off asked for (hold -0.6 ps at FF on 2 endpoints after the
first round), routing every net again.

1. Stages
=========

==================================== =====================================
Stage                                Result
==================================== =====================================
Tree (``scan_leaf_order.tcl``)       8 chains; neighbours on different
                                     leaves 4,857 before, 966 after (the
                                     fewest possible); chain wire estimate
                                     13,642 to 19,733 um
Hold repair after the tree           1,671 endpoints, 3,197 buffers
Hold repair after global route       326 endpoints, 356 buffers
Detailed route                       0 violations
First ECO round (margin 2 ps)        2 clock pins over 54 ps at TT, one
                                     leaf buffer; 5 hold endpoints, 3
                                     buffers; all 35,832 signal nets
                                     routed again to 0 violations
Second ECO round (margin 4 ps, on    1 clock pin over 54 ps at TT, one leaf
sign-off's extraction of the first)  buffer; 22 hold endpoints, 21
                                     buffers; all 35,820 signal nets
                                     routed again to 0 violations (the
                                     ECO route check passed)
==================================== =====================================

2. Sign-off
===========

The first full run (out ``build/signoff/spl_lane-eco2``) failed the record
check alone: cell area 5,796 um2 against 6,011.4 um2 recorded for run
lane-15, the hold buffers taken out by the chain order. The figures of
the size, structure and placement checks were written again
(``signoff run --only size,structure,placement,record --record``), and
the second full run gave::

    SIGNOFF PASS spl_lane-base: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

=========================== ================ ================
Figure                      Run lane-15      Run lane-17
=========================== ================ ================
Setup slack, SS             +40.8 ps         +43.7 ps
Hold slack, FF              +1.95 ps         +0.06 ps
Clock latency               -                328.7 ps
Clock skew                  -                93.6 ps
Port skew                   22.2 ps          28.8 ps
Clock pin slew, TT          52.2 ps          50.3 ps
Static IR drop              0.54%            0.54%
Wire                        229,448 um       233,624 um
Cell area                   6,011 um2        5,796 um2
Power (workload, SS)        -                62.8 mW (50.1 mW
                                             SRAMs, an estimate
                                             on typical-only
                                             SRAM views)
=========================== ================ ================

The hold slack at FF is 0.063 ps: the second round's own timing read its
margin of 4 ps, sign-off's extraction of the routed result reads less.
Figures on paths that touch the SRAMs are estimates (typical-only SRAM
views).

3. Hold buffers
===============

``scripts/hold_buffer_table.tcl`` on the final database (variant eco2):

======================================  ==========  ==========
Endpoint class                          lane-12     lane-17
======================================  ==========  ==========
SRAM inputs (50 ps hold in the views)   413         414
Scan inputs (SI, SE)                    3,513       652
Functional data                         1,822       2,208
Mixed (one chain feeds several kinds)   791         304
Total                                   6,539       3,578
======================================  ==========  ==========

Ordering the chains by clock leaf took the scan class from 3,513 to 652
buffers. The functional class grew by 386; it was not read further.

4. Layout
=========

``runs/lane-17-routed.png`` is the final database (variant eco2) drawn by
``flow/scripts/save_layout.tcl``: the cells (grey) and the SRAM outlines.

5. Clock
========

Sign-off reads 93.6 ps of skew and 328.7 ps of latency. What sets the
skew (the 45 gated branches against the free tree, the SRAM clock pins on
register leaves) was not measured in this run.
