.. ============================================================================
.. lane-03-place.rst
.. Lane placement on the pipelined RTL
.. ============================================================================

=====================================
Run lane-03: lane on the new RTL
=====================================

The lane was synthesized, floorplanned and placed again after the RTL
changes that moved the drain's staging reads onto line credits, added a
third entry to the line output buffer and set ``HEAVY_KEYS`` to 4
(revision 263b40a). The
outline, macros, pins and every flow setting are those of lane-02. The
run took 11.6 minutes on 8 threads (synthesis 1.8, floorplan 1.9,
placement 7.9), the report 2.2 and the three views 1.8.

.. image:: lane-03-placed.png
   :width: 300

The floorplan gave an effective utilization of 51.4% and the placement
54.1%, both inside 55 +- 3%, so the outline was kept. The smaller heavy
table outweighs the third output entry, and the lane still has room for
the late change. The report on ``3_place.odb`` gives::

    setup_wns_slow                112.0 ps
    setup_tns_slow                  0.0 ps
    hold_wns_fast                 -10.8 ps
    cells                         30596
    flops                          8339
    clock_gates                      45
    buffers                        1865
    slvt_share                      7.2 %
    cell_area                    5121.2 um2
    utilization                    54.1 %

The trial global route left no overflow::

    M2              390450         99705           25.54%             0 /  0 /  0
    M3              541280        123709           22.85%             0 /  0 /  0
    Total          2188155        346671           15.84%             0 /  0 /  0

The table compares the run with lane-02.

======================== =============== ===============
Figure                   lane-02         lane-03
======================== =============== ===============
Cells after synthesis    30,582          30,845
Cell area, synthesis     4,430 um2       4,368 um2
Cells after placement    30,492          30,596
Flip-flops               8,096           8,339
Clock gates              48              45
Buffers                  1,998           1,865
Setup WNS, slow (ps)     +13.1           +112.0
Setup TNS, slow (ps)     0               0
Hold WNS, fast (ps)      -6.6            -10.8
SLVT share               6.6%            7.2%
Utilization              53.7%           54.1%
Global-route overflow    0               0
======================== =============== ===============

Synthesis counts exclude the eight macros, and placement counts exclude
taps. ``line_ready`` no longer limits the lane. Its worst path now ends at
the drain's ``lines_open`` register with 275.6 ps of slack. The worst setup
paths are the lane reset, which reaches every control flop of the store
from the ``core_rst_n`` port through two repair buffers (fanouts of 81 and
45) and one gate. The table lists the worst path of each kind.

=============================== ===================================== ========
Start                           End                                   Slack
=============================== ===================================== ========
``core_rst_n`` (400 ps outside) ``u_store.u_state.threshold_live``    112.0 ps
``core_rst_n``                  ``u_store.u_free_rows`` ``free_map``  118.5 ps
``u_store.rec_ready``           ``rec_ready`` (600 ps outside)        129.4 ps
``u_store.u_line_out``          ``line_valid`` (500 ps outside)       151.3 ps
``line_valid``
``line_ready`` (300 ps outside) ``u_store.u_drain.lines_open[0]``     275.6 ps
=============================== ===================================== ========

No register-to-register path has less than 196.9 ps. The ten worst hold
paths run from the store's ``stage_data`` flops into the staging SRAMs
(-10.8 ps at FF before any clock tree) and were not repaired.

The views for the top were written from this placement (``make
lane-abstract``), and the CI gate (``make lane-check``) passed on it::

    CHECK PASS: lane placed database

Not checked: timing with a clock tree, hold repair, IR drop, and the early
sign-off checks.
