.. ============================================================================
.. top-08-cts.rst
.. Top clock tree with the own lane trunk, and global route
.. ============================================================================

==============================================
Run top-08: top clock tree with the lane trunk
==============================================

The placement of run top-07 (placed-lane views, 45,737 synthesized cells)
went through the clock tree, global route and its repair on 8 threads,
with the lane clock pins on their own trunk and the lanes' routed views of
run lane-05 loaded. The trunk met the register tree after two delay
buffers::

    [INFO FLW-0961] lane_trunk: top registers 582.6 ps, lane registers 649.7 ps at SS before balancing
    [INFO FLW-0962] lane_trunk: top registers 582.1 ps, lane registers 589.6 ps at SS after 2 delay buffers
    [INFO FLW-0940] port_leaves: mean arrival 582.1 ps (SS), 319.7 ps (FF) over 10335 registers
    [INFO FLW-0941] port_leaves: 1614 port registers, 5 moved, 4 without a nearer leaf

Repair after the tree ended at::

    final |  20 |  1651 | 107 | 33 | 26 | +0.0% | -382.961 | -1748.8 | -32101.5 | 632 | scan_out[16]
    [INFO RSZ-0046] Found 4749 endpoints with hold violations.
    final |   0 | 10464 |   0 | +0.8% |  -36.441 | -95.795 | u_line_out.read_entry$_SDFFE_PN0P_/D

The setup misses are the core scan outputs, whose chains end at the lane
pins or deep in the core up to 600 um from the south scan pins. They were
held to a 400 ps outside budget in the functional mode, where no tester
uses them; the functional SDC now gives them a nominal 50 ps (shift mode
keeps 4 ns at 10 ns). A budget of 0 failed the early sdc check, which asks
for a maximum above 0. The flow of this run still carried the old budget. The hold miss
that repair cannot mend is ``line_ready`` into the line queue's read
pointer, whose clock leaf lies late against the mean arrival.

Global route had no overflow after 28 extra rounds, with nothing above M7::

    Total          8248628       1419211           17.21%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 928818 um

A partial sign-off run on the clock-tree database
(``-D stage=4_cts --only size,structure,crossings,equiv,placement,macros,grid``)
passed placement, grid, equivalence and size (45,729 cells), and found:

- 202 unlisted crossings: the top bit of each skew FIFO pointer, which
  synthesis keeps as one register for the Gray and the binary count, and
  the FIFO words read by the host side. Both are now listed, and a second
  run passed crossings.
- 39 constant outputs: the reserved bits of the skew report word, now
  listed. A second run passed structure.
- ``macros: lef/spl_lane``: the top was floorplanned with the placed lane's
  LEF, and the views now come from the routed lane. This is open until the
  top is built again on the routed lane's views.

Not done in this run: detailed route, GDS and the full sign-off run of the
top. The global-route repair was still working through 2,336 hold
endpoints when the figures were taken.
