.. ============================================================================
.. lane-04-cts.rst
.. Trial lane clock tree and global route
.. ============================================================================

===================================================
Run lane-04: trial lane clock tree and global route
===================================================

The placed database of run lane-03 (no scan chains yet) was taken through
the clock tree and global route with the new hooks, on 8 threads:
``cts_prepare.tcl`` holds the 11 SRAM clock pins off the tree and
``cts_repair.tcl`` hangs each on the leaf of its nearest register, reads
the flow SDC again with the built tree, and repairs setup and hold.

The first attempt used a hold margin of 20 ps. Hold repair stopped::

    [INFO RSZ-0046] Found 7994 endpoints with hold violations.
        0 |  0 |    0 | 0 | +0.0% | -58.904 | -21765.031 | u_classify.u_tree_sram.u_level5.u_macro/raddr_in[4]
    final |  0 | 7171 | 0 | +4.2% | -22.522 |  -1363.091 | u_classify.u_tree_sram.u_level5.u_macro/wdata_in[58]
    [ERROR RSZ-0060] Max buffer count reached.

A session of its own counted the hold endpoints of the built tree at FF
by slack: 916 below 0 ps, 1,307 below 8 ps and 7,994 below 20 ps. The
band between 8 and 20 ps is almost entirely the scan input of every flop,
which until stitching is looped from the flop's own output. The true
misses are the SRAM inputs, whose views ask 50 ps of hold, and 255 data
pins. The mean late arrival of the free register tree and of each of the
45 gated branches lay within 25 ps of each other at SS, so the branches
need no balancing of their own. (``report_clock_latency`` compares the
early arrival at FF with the late one at SS and shows a skew of 267 ps,
which no single corner has.)

With a margin of 5 ps over the SDC's 8 ps of hold uncertainty, the same
tree needed 2,231 buffers (area +1.3%) and held hold at both corners. The
global route then had no overflow::

    Total          2188060        379669           17.35%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 277438 um

Repair on the global-route parasitics left six endpoints at -7.3 ps, all
on ``scan_en``, which the flow SDC timed in one core cycle. The lane flow
SDC now gives ``scan_en`` ten cycles, as the top's already did, since it
switches only in shift mode at 10 ns.

============================== ============= =============
Figure                         margin 20 ps  margin 5 ps
============================== ============= =============
Hold buffers                   7,171 (stop)  2,231
Hold after repair (FF)         -22.5 ps      met
Setup after global route (SS)  -             -7.3 ps (scan_en)
Global-route overflow          -             0
============================== ============= =============

Detailed routing of this trial was stopped in favour of the full run with
stitched chains. The ORFS report ``4_cts_final.rpt`` is written before the
SDC is read again and shows every port path without the tree's latency
(-268 ps on ``rec_ready``), so it is not used for figures.
