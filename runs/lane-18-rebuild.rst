.. ============================================================================
.. lane-18-rebuild.rst
.. The base lane made again from an empty build and signed off
.. ============================================================================

=====================================================================
Run lane-18: base lane made again from an empty build, SIGNOFF PASS
=====================================================================

The build folder of this machine was empty, so the base lane was made
from the committed files (commit 12496fb, lane flow unchanged since run
lane-17) by its stages at 10 threads and signed off at 3 threads::

    make lane-views NUM_CORES=10
    make signoff-lane SIGNOFF_CORES=3

Synthesis to the lane views took 2 hours 23 minutes (13:33 to 15:56 UTC),
beside a top trial of 4 and 5 threads and a CI run. Each detailed route
took about 35 minutes (17.4 GB at its peak). The sign-off run took 40
minutes (15:58 to 16:38 UTC).

1. Stages
=========

Every count of the stages equals run lane-17's:

==================================== =====================================
Stage                                Result
==================================== =====================================
Tree (``scan_leaf_order.tcl``)       8 chains; neighbours on different
                                     leaves 4,857 before, 966 after (the
                                     fewest possible)
Hold repair after the tree           1,671 endpoints, 3,197 buffers
Hold repair after global route       326 endpoints, 356 buffers
Detailed route                       12,343 violations after the first
                                     iteration, 0 at the end
First ECO round (margin 2 ps)        2 clock pins over 54 ps at TT, one
                                     leaf buffer; 3 hold buffers; all
                                     35,832 signal nets routed again to
                                     0 violations
Second ECO round (margin 4 ps)       1 clock pin over 54 ps at TT, one
                                     leaf buffer; 21 hold buffers; all
                                     35,820 signal nets routed again to
                                     0 violations
==================================== =====================================

2. Sign-off
===========

The full run (out ``build/signoff/spl_lane-eco2``) gave::

    SIGNOFF PASS spl_lane-base: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Its record check passed against the figures written for run lane-17, and
each figure below is the same as run lane-17's:

=========================== ==========================================
Figure                      Run lane-18
=========================== ==========================================
Setup slack, SS             +43.7 ps (func), +5,391.7 ps (shift)
Hold slack, FF              +0.06 ps
Clock latency, SS           328.7 ps (TT 245.4 ps, FF 199.2 ps)
Clock skew                  93.6 ps
Port skew                   28.8 ps
Clock pin slew, TT          50.3 ps
Static IR drop              0.54% (3.42 mV)
Wire                        233,624 um, 363,872 vias
Cell area                   5,796 um2 (35,488 placed cells)
Power (workload, SS)        62.8 mW, of which 50.1 mW in the SRAMs
                            (estimate: typical-only SRAM views)
Mutants                     93.3% killed (control 90.0%)
DRC                         0 violations (52 of 256 windows)
=========================== ==========================================

Figures on paths that touch the SRAMs are estimates (typical-only SRAM
views). The lane views that the top reads (``build/flow/views``) were
written from this run's final database, one corner a session.
