.. ============================================================================
.. top-07-cts.rst
.. Top clock tree balanced to the lanes, and an own lane trunk
.. ============================================================================

=================================================
Run top-07: top clock tree against the lane views
=================================================

The reduced top RTL (43,900 cells in the earlier count, 45,737 with the
two-entry line queue) was synthesized, placed and stitched with
``make top-finish LANE_AS_BUILT=1`` on 7 threads, on the views of the
placed lane. Placement with setup repair ended at +4.7 ps. The stitch gave
8 core chains of 1,285 and 1,286 flops on the south edge and the host
chain of 48 on the north edge (24,298 um of chain wire).

The clock tree stopped in hold repair::

    [INFO RSZ-0032] Inserted 12619 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A session of its own rebuilt the tree from the same placement, now with
the views of the routed lane (insertion 170 to 240 ps at FF, up to 377 ps
at SS), and sorted the hold misses at FF below 5 ps. The tree builder
balances the top's registers against each lane's pin arrival plus its
insertion, so every top register carried about 1 ns of latency at SS
(mean 1,005 ps, 542 ps at FF). With 5% derates on both sides of the clock
path, the input ports, whose budgets count from the mean arrival, lost
about 50 ps of hold each.

In a second session the lane clock pins were held off the tree and fed by
a trunk of their own (``flow/scripts/lane_trunk.tcl``: a root at the
centre of the lane pins, one buffer for each pair of lanes and one beside
each pin). The register tree was then built alone, and the root of the
faster side delayed until both met at SS::

    [INFO FLW-0961] lane_trunk: top registers 582.6 ps, lane registers 649.7 ps at SS before balancing
    [INFO FLW-0962] lane_trunk: top registers 582.1 ps, lane registers 589.6 ps at SS after 2 delay buffers

The table compares the hold misses at FF of the two trees, before repair.

=========================== ================ ================
Endpoints below 5 ps (FF)   balanced tree    own lane trunk
=========================== ================ ================
Mean register arrival, SS   1,005 ps         582 ps
Scan inputs                 2,626            2,449
Data from input ports       525 (median      524 (median
                            -59.6 ps)        -39.9 ps)
Data from the lanes         1,234            269
Other data inputs           2,332            1,211
SRAM inputs                 275              273
All                         7,002            4,734
=========================== ================ ================

The tree builder itself stopped with CTS-0065 on a net of the four lane
pins, so the trunk is placed by the script. The flow now builds the lane
trunk, and the top's hold repair may use up to 30% of the instance count
in buffers. Run top-08 is the top built this way.
