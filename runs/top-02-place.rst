.. ============================================================================
.. top-02-place.rst
.. Top placed without setup repair
.. ============================================================================

=====================================
Run top-02: top placement
=====================================

The top RTL of the working tree at 15:16 was synthesized with the lane RTL
as a black box (49,765 cells with the four lanes, 11,354 flip-flops, 26
clock gates). It was placed with wire-length driven global placement,
design repair and legalization, but no setup repair, to read the paths
that the RTL leaves. The lanes are the views of run lane-01, and the lane
and SRAM timing is typical-only or abstract, so every figure here is an
estimate. The run took 24.7 minutes on 8 threads
from the synthesized netlist.

.. image:: top-02-placed.png
   :width: 160

The report gives these figures with the functional SDC and ideal clocks::

    setup_wns_slow               -293.8 ps
    setup_tns_slow             -53140.6 ps
    hold_wns_fast                 -73.2 ps
    cells                         53436
    flops                         11354
    buffers                        7105
    slvt_share                     12.8 %
    cell_area                    8666.8 um2
    utilization                    71.8 %

Utilization counts the lanes as macros. The worst hold path runs from
lane 1 into the pair arbiter, before any clock tree. The setup misses fall
in four groups, each a path of the RTL.

============================== =================================== ======== ======== ===================================
Endpoint                       Start                               Slack    Cells    Fix in the RTL
============================== =================================== ======== ======== ===================================
reservoir[3] ``product_2``     reservoir[3] ``short_count``        -293.8   27       split the 24 x 24 multiply of the
                                                                                     reservoir draw over two stages
u_sorter ``exchange[0..3]``    u_sorter ``half``, ``across``       -255.8   22       register the 64-bit compare ahead
                                                                                     of the exchange decision
u_skew.u_maps                  u_lane3 ``skew_valid``              -272.9   15       register each lane's event at the
``all_delivered_q``                                                                  north end before the 256-bit OR
u_pair01/23.u_out ``bits``     u_lane1 ``line_valid``              -180.5   12       register the pair grant, or
                                                                                     duplicate the select for the
                                                                                     524-bit multiplexer
============================== =================================== ======== ======== ===================================

The ``all_delivered_q`` path spends 420 ps in repeaters on the 480 um
from lane 3 to the north band, and then passes six OR levels. The pair
paths carry the lane's line-valid wire (320 ps at the lane pin) into a
select that fans out to 524 flops. With them the per-unit counts of
missing endpoints in the report are: pair 0/1 173, sorter 119, reservoirs
55, pair 2/3 49, selector 2, skew maps 1, lane 3 reset pin 1.

The reset pin of lane 3 misses by 78.6 ps. The lane view subtracts the
lane's trial clock insertion (341 ps) from the required time while the
top's own flops are still ideal, so that figure is pessimistic until the
top has a clock tree.

A trial global route with ten rounds of rip-up left 1,572 gcells over
capacity, all on M3 and all inside the outline of lane 0 (x 100 to 140 um,
y 450 to 650 um), where the lane leaves M3 no capacity::

    M3             1765664        532162           30.14%             0 /  1 / 1572
    Total          7537343       1449968           19.24%             0 /  1 / 1572

These are top nets that cross lane 0 and must climb to M7. The router had
not moved them when its rounds ran out, so the figure is an upper bound,
and the top's layer assignment over the lanes is still open.

Not checked: setup repair at the top (run top-03), and the early sign-off
checks of this database.
