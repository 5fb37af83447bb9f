.. ============================================================================
.. lane-02-place.rst
.. Lane placement with the scan enable timed in the flow
.. ============================================================================

=====================================
Run lane-02: scan enable buffered
=====================================

Run lane-01 left ``scan_en`` as one net with 8,145 loads, because the
functional SDC holds it at 0 and repair does not touch a constant net::

    [WARNING GRT-0281] Net scan_en has a large fanout of 8145 terminals.

The flow now reads ``constraints/spl_lane_flow.sdc``, which sources the
functional SDC, lifts the case analysis on ``scan_en`` and gives it a
400 ps input delay. Sign-off keeps the case analysis of each mode. The RTL
and every other setting are those of lane-01. In lane-02 the port drives
one BUFx12 and a tree below it, and the trial global route of the report
found no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              391942        102035           26.03%             0 /  0 /  0
    M3              541280        123852           22.88%             0 /  0 /  0
    M6              365342         55733           15.26%             0 /  0 /  0
    Total          2189647        351230           16.04%             0 /  0 /  0

The table compares the two runs, both on ``3_place.odb`` with the
functional SDC and ideal clocks.

======================== =============== ===============
Figure                   lane-01         lane-02
======================== =============== ===============
Setup WNS, slow (ps)     29.7            13.1
Setup TNS, slow (ps)     0.0             0.0
Hold WNS, fast (ps)      -6.9            -6.6
Loads on the scan_en net 8,145           1
Cells (taps aside)       30,265          30,492
Buffers                  1,771           1,998
SLVT share               6.6%            6.6%
Utilization              53.6%           53.7%
Global-route overflow    not read        0
Run time (min)           17.5, 8 threads 17.4, 4 threads
======================== =============== ===============

.. image:: lane-02-placed.png
   :width: 300

The scan enable tree added 227 buffers. The worst path is still
``line_ready`` to the staging SRAM chip enables, now to bank 0 at the far
west of the bank, 13.1 ps of slack. The path is in the RTL (see the run
table notes), so the flow was not changed for it.

Not checked: timing with a clock tree, hold repair, IR drop.
