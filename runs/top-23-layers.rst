.. ============================================================================
.. top-23-layers.rst
.. Why the global router gave M7 no capacity over the lanes
.. ============================================================================

================================================================
Run top-23: the global router's top layer over the lanes (trial)
================================================================

The top may route on M2 to M7, but its flow names M8 as the global
router's top layer and removes every M8 track (``top_fastroute.tcl``),
because with M7 as the top layer the router left M7 without capacity over
the lanes. The layers rule of ``make check-floorplan-top`` fails on
that. The trial below ran on a copy of the placed top of run top-22, with
the router alone (``global_route`` with the flow's layer adjustment of
0.15, one thread), and reads the router's own resource table.

1. Cause
========

The router treats a master of class BLOCK specially in two ways. Where a
block's highest obstruction layer is the layer just below the router's
top layer, the router copies that layer's obstructions onto the top
layer. It also halves the capacity of the layer just above a block's
highest obstruction. The lane abstract blocks M1 to M6 with one rectangle
the size of the lane, so with M7 as the top layer M7 is blocked over all
four lanes, and with M8 as the top layer M7 keeps half of its capacity
there. The rule was read from the installed router's machine code
(``grt::GlobalRouter::extendObstructions``, ``layerIsBlocked``,
``adjustTileSet``), since no source is installed, and the table below
confirms it.

=============================================================== ==============
Case (placed top of run top-22)                                 M7 original
                                                                resources
=============================================================== ==============
M7 as top layer, lanes as blocks                                1,287,918
M8 as top layer without tracks, lanes as blocks (flow)          2,234,410
Lane instances deleted, M7 or M8 as top layer                   3,492,886
Lane abstract without its M6 obstruction, M7 as top layer       3,492,886
Lane abstract without any obstruction, M7 or M8 as top layer    3,492,886
Lane master of class CORE for the router, M7 or M8 as top layer 3,492,886
=============================================================== ==============

Over the inside of lane 0, M7's usable capacity was 0 with M7 as the top
layer, 155,916 with M8, and 374,540 with the lane master of class CORE.
The lane alone shows the same rule one layer lower: its SRAMs block M1 to
M4, and M5 has 513,641 resources as the top layer against 575,132 with
M6 above it, and 698,883 either way once the SRAMs are cells for the
router. None of these changed the M7 figure: the lane pins taken off
(2,744), the placement status of the lanes, a 2 um halo, the layer
adjustment of M7, the macro extension at 0, the M8 and M9 track grids.
The earlier trial (run top-16) that removed the lane's obstructions in
the database did not change the figure because a master's obstruction
boxes stay in place after ``dbBox_destroy`` in a running session. Taking
them out of the LEF does change it.

2. Change
=========

The proposed change marks every block master whose obstructions reach
the layer below the top routing layer as CORE for the length of each
``global_route`` call and restores its class afterwards, with M7 as
``MAX_ROUTING_LAYER``. The lanes' M2 to M6 obstructions still hold: M2 has
1,854,857 resources with the change, against 1,853,542 in the flow and
5,904,268 with the lanes deleted. The table gives the global route of
the copy at the flow's settings, after pin access.

========== ============== =============== ================ ==============
Layer      Original       Derated         Usage, change    Usage, flow
========== ============== =============== ================ ==============
M2         1,854,857      1,531,190       12.13%           11.90%
M3         2,352,511      1,910,397       31.42%           29.79%
M4         1,781,494      1,475,689       5.68%            5.50%
M5         1,787,702      1,478,252       25.57%           25.15%
M6         1,283,559      991,031         0.92%            0.75%
M7         3,492,886      2,695,099       4.59%            9.51% (of
                                                           1,704,339)
Overflow                                  0                0
Wire                                      895,047 um       889,453 um
========== ============== =============== ================ ==============

The placement of run top-22 routes without overflow even with M7 blocked
over the lanes, so 400 extra two-pin nets were drawn straight across
lane 0, from the north band to the channel between lanes 0 and 1: with
M7 blocked none crossed the lane (297.4 um of guide a net), with the flow
83 did (288.8 um), and with the change 398 did (169.3 um), each without
overflow. The floorplan rules pass on the copy with the change, layers
included.

3. Open
=======

The change was not put into the flow in this session, because the top of
run top-22 was being built with the flow as it stood and every top stage
from the global route on reads ``top_fastroute.tcl``. It has not been
through a detailed route, timing or sign-off. With M7 as the top layer the
route is about 0.7% longer than with M8, with the lanes as blocks or as
cells, and the reason was not found.
