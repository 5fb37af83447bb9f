.. ============================================================================
.. top-09-route.rst
.. Top on the routed lane's views: clock tree, global route with overflow,
.. detailed route
.. ============================================================================

==========================================
Run top-09: top on the routed lane's views
==========================================

The top was floorplanned again on the views of the routed lane of run
lane-05 (``build/flow/views``, one corner a session), with the flow of
commit a9ea3f4, and taken through placement, clock tree, global route and
detailed route on 8 threads with ``make top-finish LANE_AS_BUILT=1`` and,
from global route on, the stage targets of the flow directly.

Placement and clock tree
------------------------

The stitch gave 8 core chains of 1,285 and 1,286 flops and a host chain of
48. The SRAM clock pins went on the leaf whose driver stands nearest, and
the lanes on their own trunk::

    [INFO FLW-0914] cts_repair: 4 macro clock pins hung on register leaves, farthest 15.0 um from the leaf driver
    [INFO FLW-0962] lane_trunk: top registers 584.3 ps, lane registers 589.8 ps at SS after 2 delay buffers
    [INFO FLW-0941] port_leaves: 1614 port registers, 5 moved, 4 without a nearer leaf

Repair after the tree ended with setup at -55.4 ps on a line output and
hold at -28.9 ps on one register::

    final |  4 | 1928 | 100 | 23 | 5 | +0.0% | -55.444 | -785.8 | -15202.1 | 542 | line_data[497]
    final |  0 | 9552 |   0 | +0.8% | -28.911 | -51.589 | u_line_out.read_entry$_SDFFE_PN0P_/D

The hold miss is the one that run top-08 could not mend either. It was
read again here: ``line_ready`` reaches ``read_entry``, ``head_valid`` and
``spare_valid``; the input delay counts from a register at the mean
arrival (323.8 ps at FF), while ``read_entry`` hangs on leaf 140, which the
tree builder fed through a long-wire buffer (``wire3860``, 61.8 ps) and
which arrives at 434.3 ps, 112 ps after the mean. No leaf of the free tree
within 60 um of the register lies nearer the mean, so ``port_leaves.tcl``
left it. Hold repair buffered the shared input path three times and
stopped, since the setup paths from ``line_ready`` to the other two
registers leave no room. The cause is the tree's imbalance on that branch,
not the register's constraints.

Global route
------------

With the routed lane's abstract, which blocks M1 to M6 over each lane, the
global router did not converge at the layer adjustment of 0.25 that run
top-08 used::

    Total          8160560       1471707           18.03%             6 /  0 / 525
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflow was horizontal, at gcells of zero capacity inside lane 0 and
lane 1, up to 18 um from their east edges (x 169 to 187 um, y 440 to
540 um), on the line data nets of the line pair of lanes 0 and 1
(``u_pair01.odd_data``, ``even_data``) and a skew FIFO clock net. The
placement picture (cell density, 4_cts) shows why: the placer put the
top's logic in the west column and in the channels between the lanes,
the channel between lanes 0 and 1 full, and left the east column beside
the lanes' line pins nearly empty. The nets from the east-edge pins then
run across the channel mouth.

.. image:: top-09-placed.png

At an adjustment of 0.15 the overflow fell to 214 (34 on M2, 43 on M4, 137
on M6) after two rounds of 30 extra iterations. The flow now lets global
route finish with that congestion and leaves it to the detailed router,
and skips repair after global route.

The flow's own global-route stage then stopped once more: its later
incremental route (after power recovery) is called without
``-allow_congestion`` and gave GRT-0116 on the same overflow, and the
flow's check before the detailed router reads the guides that the router
marks as congested as no route at all. Both are handled now in the top's
hooks (``top_fastroute.tcl`` gives the incremental routes
``-allow_congestion``; ``top_detail_route.tcl`` writes the 635,127 guides
again unmarked). In this run the detailed router was started on the
database that the global-route stage saved when it stopped
(``5_1_grt-failed.odb``, copied to ``5_1_grt.odb``), so this run had
neither the global-route stage's antenna repair nor its repair, and the
first hook was tested only in a scratch session, not in a flow run.

Detailed route
--------------

The detailed router (8 threads) took 9 minutes for pin access and 52
minutes for its first iteration, which ended with 27,230 violations,
most on M2 and M3 (eolKeepOut 6,630 and shorts 2,136 on M2)::

    Completing 100% with 20464 violations.
    [INFO DRT-0199]   Number of violations = 27230.

The second iteration stood at 11,969 violations at 70% when the run was
stopped, to leave the machine to the lane's ECO and a clean-clone CI run. The top has no routed database, GDS or full sign-off
run from this run.

Partial sign-off
----------------

``signoff run signoff/spl_top.toml -D stage=5_1_grt -D lane=base --only
size,structure,crossings,equiv,placement,macros,grid,sdc,constrained,exceptions``
on the global-route database passed size (45,729 cells), structure,
equivalence, grid, crossings, placement and macros: the abstract that the
top was floorplanned with is the routed lane's, and
``spl_top:macros:lef/spl_lane`` no longer fails (its pending row was
removed). The checks sdc, constrained and exceptions need a routed
database and stopped with "extraction found no routed net".

Causes and next steps
---------------------

- The line-pair logic belongs in the east column beside the lanes' line
  pins. A region for it there, or soft blockages over the channels
  between the lanes, would keep the channels for routing.
- The late leaf under ``read_entry`` is the tree builder's; the top's
  port registers need a tree that meets the port skew rule at the east
  edge.
