.. ============================================================================
.. top-04-place.rst
.. Top placement with setup repair on the pipelined RTL
.. ============================================================================

=====================================
Run top-04: top setup repair
=====================================

The top was synthesized from the pipelined RTL (revision 263b40a) with
the lane as a black
box and placed with the views of run lane-03, wire-length driven global
placement, design repair, setup repair and legalization. The flow SDC gave
paths from ``scan_en`` ten core cycles, as planned after top-03. Synthesis
took 2.4 minutes and floorplan and placement 14.3 minutes on 6 threads,
of which setup repair took 4.0. The lane and SRAM timing is abstract or
typical-only, so every figure is an estimate.

.. image:: top-04-placed.png
   :width: 160

The report on ``3_place.odb`` with the functional SDC gives::

    setup_wns_slow                -13.0 ps
    setup_tns_slow                -19.4 ps
    hold_wns_fast                 -67.8 ps
    cells                         56194
    flops                         11488
    clock_gates                      28
    buffers                        7479
    slvt_share                      9.5 %
    cell_area                    8794.5 um2
    utilization                    71.9 %

1. Scan enable into the host domain
-----------------------------------

Setup repair started from 135 failing endpoints, all of them scan-enable
pins of host-clock flops in the skew port, and stopped with 49::

    final |  28 |  157 |  101 |  73 |  6 | +0.0% | -381.252 | -4581.3 | -18189.7 |  49 | u_skew.u_port.data_q\[7\]$_DFF_P_/SE
    [WARNING RSZ-0062] Unable to repair all setup violations.

The core-to-host bound of the functional SDC (952 ps) takes precedence over
the multicycle, so ``scan_en`` had 552 ps after its input delay to reach
the north band. The flow SDC now bounds ``scan_en`` to the host clock at
9,520 ps with a ``set_max_delay`` from the port, which overrides the
clock-to-clock bound. Timed with the new flow SDC on the same database,
the worst such path has 8,120.6 ps of slack and the overall figures are
unchanged (-13.0 ps, -19.4 ps). The run itself was made with the earlier
flow SDC, so repair spent about 700 iterations on these pins.

2. Congestion over the lanes
----------------------------

The M3 overflow of top-02 came from six repeater nets that run from the
north band straight down across lane 0 on M3, where the lane leaves no
capacity. With M7 as the top routing layer the global router gave M7 no
capacity over the lanes either, and none of the 56,000 routed nets
crossed a lane on M7. Enabling M8 made M7 usable over the lanes. This run
routed on M2 to M8 with M8 blocked over every placed lane only. On the
database of top-02 that took the overflow from 1,572 to 0, and top-04
routes without overflow::

    M3             1765664        470484           26.65%             0 /  0 /  0
    M7             1587064        167431           10.55%             0 /  0 /  0
    M8              839221         10342            1.23%             0 /  0 /  0
    Total          9081377       1356232           14.93%             0 /  0 /  0

3. Comparison
-------------

The table compares the run with top-02, which had no setup repair.

======================== =============== ===============
Figure                   top-02          top-04
======================== =============== ===============
Cells after synthesis    49,765          52,646
Cells after placement    53,436          56,194
Flip-flops               11,354          11,488
Clock gates              26              28
Buffers                  7,105           7,479
Setup WNS, slow (ps)     -293.8          -13.0
Setup TNS, slow (ps)     -53,140.6       -19.4
Failing setup endpoints  about 400       3
Hold WNS, fast (ps)      -73.2           -67.8
SLVT share               12.8%           9.5%
Utilization              71.8%           71.9%
Global-route overflow    1,572 (M3)      0
======================== =============== ===============

Cell counts exclude the four lanes, the four SRAMs and the taps.

4. Remaining paths
------------------

Three endpoints fail, all in the RTL. The table lists them.

=============================== ==================================== ======= ====== ====================================
Start                           End                                  Slack   Cells  Cause
=============================== ==================================== ======= ====== ====================================
``u_control.clear_pass_q``      ``u_skew.u_maps.pass[15]``           -13.0   19     eight repeaters (310 ps) from the
                                                                                    control unit to the north band,
                                                                                    then a nine-level OR chain
``u_skew.u_maps.group[2]``      ``u_skew.u_maps.pick_valid_q``       -4.9    15     a three-stage buffer tree (fanout
                                                                                    30), an OR reduction and four
                                                                                    repeaters (180 ps)
``u_sample.reservoir[2]``       ``u_sample.reservoir[2]``            -1.5    24     partial product of the registered
``u_sampler.narrow[6]``         ``u_sampler.product_1[25]``                         multiply
=============================== ==================================== ======= ====== ====================================

The M8 demand of 10,342 tracks outside the lanes breaks the top's M1 to M7
limit, so the committed flow removes every M8 track instead. The overflow
with that setting is recorded in run top-05.

The worst hold path runs from lane 0 into the even half of pair 0/1
(-67.8 ps at FF, before any clock tree) and was not repaired.

Not checked: timing with a clock tree, hold repair, the early sign-off
checks of this database, and a run with the new ``scan_en`` bound. The
global router derated M8 to 839,221 tracks here, against 1,166,845 for the
four lane outlines alone on the database of top-02. The extra blocked area
was not traced, and the M8 guides of top-04 were not inspected.
