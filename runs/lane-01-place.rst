.. ============================================================================
.. lane-01-place.rst
.. First lane placement at the chosen outline
.. ============================================================================

=====================================
Run lane-01: first lane placement
=====================================

The lane was synthesized, floorplanned at 149.04 um square and placed with
scan flops, clock gates, both corners, derates and uncertainty, from the
RTL of the working tree at 13:53. It took 17.5 minutes on 8 threads, of
which global placement took 6.1.

.. image:: lane-01-placed.png
   :width: 300

The figures are taken on ``3_place.odb`` with the functional SDC and ideal
clocks::

    setup_wns_slow                 29.7 ps
    setup_tns_slow                  0.0 ps
    hold_wns_fast                  -6.9 ps
    cells                         30265
    flops                          8096
    slvt_share                      6.6 %
    utilization                    53.6 %

The table compares the first synthesis with the placement.

=============================== ============ ============
Figure                          Synthesis    Placement
=============================== ============ ============
Cells (taps aside)              30,582       30,265
Flip-flops                      8,096        8,096 (SDFH)
Clock gates                     48           48
Standard-cell area (um2)        4,430        5,007
Utilization                                  53.6%
=============================== ============ ============

The worst setup paths start at ``line_ready``, whose 300 ps budget leaves
the lane 622 ps. Behind its input buffer the pin passes 11 gates and a
repair buffer to the drain's ``read_slot`` register and to the chip
enable of every staging SRAM (29.7 and 32.0 ps of slack). The tree, state and heavy-key paths
have more than 90 ps. The hold misses at the fast corner are flop-to-flop
paths before any clock tree and were not repaired.

The placement picture shows the cells in the band between the tree row and
the bank, in the bank's eastern channel (write and drain registers) and in
the east column (line output register). The western channel of the bank
is almost empty.

Two faults came out of the run. The scan enable had 8,145 loads and no
buffer, because the functional SDC holds it by case analysis and repair
leaves a constant net alone. The flow now reads ``spl_lane_flow.sdc``,
which frees ``scan_en`` with a 400 ps input delay (run lane-02). The
power grid left 28 vias out where an M5 strap straddles the abutted
backs of level 6 and level 7 (PDN-0110 at x = 104.008 um), which costs
nothing because the neighbouring straps reach both macros.

Not checked: congestion (the trial global route of the report printed no
overflow summary in this run), IR drop, and timing with a clock tree.
