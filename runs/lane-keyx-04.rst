.. ============================================================================
.. lane-keyx-04.rst
.. keyx lane, second ECO round, signed off
.. ============================================================================

========================================================
Run lane-keyx-04: keyx lane second ECO round, signed off
========================================================

The second ECO round of the keyx lane (``keyx-lane-eco2`` in
``flow/keyx.mk``, commit 4670195) started from the result of run
lane-keyx-03 and read sign-off's extraction of it (``keyx-lane-eco-rc``).
It was made by ``make keyx-lane-views NUM_CORES=6``, and signed off by::

    signoff run -j 4 signoff/spl_lane_keyx.toml -D result=keyx-eco2 --record --out build/signoff/spl_lane-keyx

1. ECO
======

By the round's own timing on the extraction of run lane-keyx-03:

- clock pins: 5 over 54 ps at TT, 1 leaf buffer;
- slew: none over the 20% margin;
- hold: 897 endpoints under the 10 ps margin (-2.4 ps the worst, on the
  scan input of ``u_classify.key_data[498]``), 43 hold buffers, +10.0 ps
  after repair;
- every one of the 40,568 signal nets routed again: 0 violations after
  53 minutes on 6 threads, 18.3 GB at the peak, beside the top's detailed
  route.

The floorplan listing of the result equals the base lane's in 106,459
lines, and the views were written again from it, one corner a session.

2. Sign-off
===========

``SIGNOFF PASS spl_lane-keyx: 29 passed`` (antenna, rebuilt, levels,
faults and record not applicable).

========================= ============== ============== ==============
Figure                    lane-keyx-03   lane-keyx-04   base (lane-12)
========================= ============== ============== ==============
Setup, SS                 +42.4 ps       +41.2 ps       +40.8 ps
Hold, FF                  -0.8 ps        +5.6 ps        +1.95 ps
Clock pin slew, TT        61.3 ps        50.1 ps        52.2 ps
Clock latency, SS         330.5 ps       330.8 ps       327 ps
Clock skew, SS            104.9 ps       94.0 ps        90.5 ps
Port skew                 12.9 ps        12.0 ps        22.2 ps
Static IR drop            0.54%          0.54%          0.54%
Cell area                 6,445.9 um2    6,511.2 um2    6,011.4 um2
Placed cells              41,120         42,011         38,448
Utilization               60.7%          61.0%          58.7%
Power (TT)                65.4 mW        65.5 mW        62.8 mW
Mutants caught            93.3%          93.3%          not recorded
DRC violations            0              0              0
========================= ============== ============== ==============

The logic cells of the first keyx synthesis are 30,898 against 28,593 for
the base lane (+8.1%, sign-off's size check).

3. Result
=========

The keyx lane is signed off on the result of its second ECO round (flow
variant ``keyx-eco2``), in the base lane's outline with every pin, macro,
tap cell and grid shape of the base. Three ECO runs were needed because
each round's repair is judged on the extraction from before its own
route, and the full reroute moved hold on scan inputs by up to 7 ps.
