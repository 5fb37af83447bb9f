.. ============================================================================
.. top-05-groute.rst
.. Top global route with M8 left empty
.. ============================================================================

========================================
Run top-05: top global route on M2 to M7
========================================

Run top-04 removed the overflow over lane 0 by enabling M8, but it left
10,342 tracks of signal demand on M8 outside the lanes, which the top's
M1 to M7 limit forbids. The global router gives its top layer no capacity
over the lanes, so M8 is still named as the top layer, and
``flow/scripts/top_fastroute.tcl`` now removes every M8 track instead of
blocking M8 over the lanes alone.

The placed database of top-04 was routed globally again with this script
(``global_route -verbose`` on ``3_place.odb``, 4 threads, 2 min 18 s).
Every signal stays on M2 to M7 and the overflow is zero::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             1765664        484652           27.45%             0 /  0 /  0
    M5             1331170        355635           26.72%             0 /  0 /  0
    M7             1587064        154707            9.75%             0 /  0 /  0
    M8                   0             0            0.00%             0 /  0 /  0
    Total          8242156       1361113           16.51%             0 /  0 /  0

The table compares the three settings on the top's placed databases.

=================== ============= ============= =============
Figure              top-02        top-04        top-05
=================== ============= ============= =============
Top routing layer   M7            M8            M8, no tracks
M8 over the lanes   -             blocked       no tracks
M8 demand           -             10,342        0
Total overflow      1,572         0             0
=================== ============= ============= =============

Not checked: the detailed router, which must also be held to M7 before
the top is routed, and timing on the global-route parasitics.
