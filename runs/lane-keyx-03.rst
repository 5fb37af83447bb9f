.. ============================================================================
.. lane-keyx-03.rst
.. keyx lane ECO with its own margins
.. ============================================================================

====================================================
Run lane-keyx-03: keyx lane ECO with its own margins
====================================================

The keyx lane's ECO stage ran again from the finished lane of run
lane-keyx-02, with a hold margin of 6 ps and slew and capacitance repaired
to 20% below their limits (``make keyx-lane-views NUM_CORES=6``, commit
79b7e36), on sign-off's extraction of the finished lane. Its sign-off run
was::

    signoff run -j 5 signoff/spl_lane_keyx.toml --record --out build/signoff/spl_lane-keyx

1. ECO
======

The ECO's own timing, on the extraction of the lane before the round:

- slew: 2 pins over the 20% margin, 2 buffers (sign-off of run
  lane-keyx-02 had read 35 pins over the 320 ps limit itself, on the
  lane routed again by that run's ECO; this round starts from the
  finished lane, whose routes those misses were not on);
- hold: 217 endpoints under the 6 ps margin, 216 hold buffers, +6.0 ps
  after repair;
- clock pins: 15 over 54 ps at TT, 2 leaf buffers;
- every one of the 41,020 signal nets routed again: 0 violations.

The floorplan listing of the result equals the base lane's in 106,459
lines.

2. Sign-off
===========

``SIGNOFF FAIL``: 27 checks passed, slack and clocks failed::

    fail hold/func/FF: -0.000767 ns (at least 0), u_classify.key_data[250]$_DFF_P_/QN to
         u_classify.key_data[252]$_DFF_P_/SI; 2 of 19112 endpoints miss, by 0.000895 ns in all
    fail slew/func/TT: 61.287 ps (at most 60), u_classify.u_tree_sram.level7_data[51]$_DFF_P_/CLK;
         5 of 9072 pins over

Electrical now passes. The new routes again took 6.8 ps of hold from a
scan input that the round had left at +6.0 ps, and changed the clock
leaves enough to put 5 clock pins 1.3 ps over the limit.

======================== ============== ============== ==============
Figure                   lane-keyx-02   lane-keyx-03   base (lane-12)
======================== ============== ============== ==============
Setup, SS                +41.1 ps       +42.4 ps       +40.8 ps
Hold, FF                 -1.9 ps        -0.8 ps        +1.95 ps
Slew misses (SS)         35             0              0
Clock pin slew, TT       50.5 ps        61.3 ps        52.2 ps
Clock skew, SS           102.2 ps       104.9 ps       90.5 ps
Port skew                11.9 ps        12.9 ps        22.2 ps
Cell area                6,430.5 um2    6,445.9 um2    6,011.4 um2
Static IR drop           0.54%          0.54%          0.54%
Mutants caught           not recorded   93.3%          not recorded
======================== ============== ============== ==============

3. Result
=========

Not signed off. Each round's repair is judged on the extraction from
before its own route, and routing every net again moves hold and the clock
leaves by a few ps. A second round now starts from this result on
sign-off's extraction of it (``keyx-lane-eco2`` in ``flow/keyx.mk``, hold
margin 10 ps), as the top's closure does (run lane-keyx-04).
