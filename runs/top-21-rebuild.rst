.. ============================================================================
.. top-21-rebuild.rst
.. The base top made again from an empty build by make, on the lane views of
.. run lane-13
.. ============================================================================

==================================================================
Run top-21: base top from an empty build by make (not signed off)
==================================================================

With the build folder of this machine empty, the base top was made from
the committed files by the closure target of ``flow/flow.mk``, at 9
threads, once the lane views of run lane-13 existed::

    make top-eco-vt LANE_AS_BUILT=1 NUM_CORES=9

``LANE_AS_BUILT=1`` only keeps this command from starting the lane's
stages, which another command (run lane-13) was running; the views are
stage inputs of the top's floorplan all the same. These are the first top
views written without the clock port's driving cell (run lane-13, section
3): the fast view's clock-to-output arcs are 20.2 ps shorter than those of
every earlier top run.

1. Placement and tree
=====================

================================ ============ ============ ===============
Figure                           run top-16   top-keyx-01  run top-21
================================ ============ ============ ===============
Design area after placement      not recorded 101,741 um2, 101,244 um2,
                                              72%          72%
Delay buffers of the tree's      not recorded not recorded 45
latency balance (core_clk)
Top register insertion, SS, tree 558.3 ps     558.0 ps     742.4 ps
Lane registers before the trunk  576.0 ps     not recorded 549.1 ps
balance, SS
Lane trunk delay buffers         1            2            8
Setup after the tree's repair    -0.2 ps      -38.6 ps     +0.1 ps
Hold after the tree's repair     -80.2 ps     -35.5 ps     -36.2 ps
Hold buffers after the tree      not recorded 10,922       11,091
Global-route overflow            0            0            0
Hold after global-route repair   -25.7 ps     -61.6 ps     -26.9 ps
Wire, global route               not recorded 1,034 mm     957 mm
================================ ============ ============ ===============

The register tree came out at 742.4 ps, as in run top-17 (736.7 ps), and
not at the 558 ps of runs top-16 and top-keyx-01. A probe of the tree
stage's database (``report_checks -format full_clock_expanded`` at SS) shows
where it goes: the tree builder's latency balance put eight delay buffers
(``delaybuf_37`` to ``delaybuf_44``, 25 ps each) on the trunk of the
register tree, to match the branches behind the clock gates (on the path
probed into a line pair: three delay buffers and a leaf on the gates' own
tree, the gate, and a three-level tree of 523 registers below it), and the lane trunk then took eight delay buffers of
its own to bring the lanes' registers to the top's. Why the same scripts
balanced to 558 ps on the keyx top, whose floorplan is the base top of
record's, was not found; the registers all sit at about the same arrival,
so the cost is clock power and the on-chip variation of a longer tree, not
skew.

The hold left after global route (-26.9 ps) is the known path from the
line port's ``line_ready`` into ``u_line_out.read_entry``, whose input is
also setup-critical (RSZ-0064).

2. Detailed route and finish
============================

The detailed route took 50 minutes at 9 threads beside the keyx lane's
ECO route (21.6 GB at its peak), from 27,665 violations after the first
iteration to 1 (an M4 metal spacing) after the last; 871 mm of wire,
106 mm of it on M7 and none above. The ECO round routes every signal net again, so this
violation is not carried into its result.

3. The routed top judged by sign-off's timing checks
====================================================

Sign-off's extraction, slack, clocks and electrical checks on the finished
top, before any ECO (commit 12648c2)::

    signoff run -j 4 signoff/spl_top.toml -D result=base \
        --only parasitics,slack,clocks,electrical --out build/signoff/top-21-base

============================= ======================= =======================
Check                         run top-16 (before ECO) run top-21 (before ECO)
============================= ======================= =======================
Setup, SS                     -79.4 ps (44 endpoints) -71.8 ps, 29 endpoints,
                                                      ``u_sample.u_selector.
                                                      load_valid`` into
                                                      ``u_lane3/rec_data[96]``
Output setup, SS              -7.3 ps (14)            -22.5 ps, 99 outputs,
                                                      ``read_entry`` to
                                                      ``line_data``
Hold, FF                      -33.2 ps                -37.8 ps, 322 endpoints,
                                                      record slots into
                                                      ``u_lane1/rec_data[7]``
Port skew, SS                 57.6 ps (269 over)      85.9 ps, 283 of 1,606
                                                      port registers
Clock pin slew, TT            74.0 ps (7 over)        61.7 ps, 2 pins
Slew over 320 ps, SS          83 pins                 66 pins, 386.8 ps
============================= ======================= =======================

``SIGNOFF FAIL spl_top-base: 1 passed; failed: slack, clocks,
electrical``. Every class is what the ECO rounds repair (section 4).

4. First ECO round
==================

The closure's first round (``top-eco``, margins hold 3 ps, setup 3 ps,
design 10%) on sign-off's extraction of the finished top
(``build/signoff/top-rc``), by its own timing before the route:

- clock pins: 2 over 54 ps at TT, 1 leaf buffer;
- port registers: 1,595, the farthest 85.9 ps from the mean; 52 clock
  buffers in three passes brought it to 43.5 ps;
- lane input pins: 277 over 80 ps of slew (760.7 ps worst) given a buffer;
- slew: 202 misses, 261 buffers and 15 resized cells;
- setup: 178 endpoints, 218 cells resized and 11 buffers, -13.1 ps left on
  ``u_lane3/rec_data[124]``;
- hold: 654 endpoints, 1,511 hold buffers, -15.0 ps left on
  ``u_line_out.read_entry[15]`` (RSZ-0064, the setup-critical
  ``line_ready`` path);
- every one of the 75,131 signal nets routed again: 0 violations after
  about 50 minutes at 9 threads, 25.3 GB at the peak, beside the keyx
  lane's second round (run lane-keyx-05).

Sign-off's timing checks on the round's result (commit 12648c2)::

    signoff run -j 4 signoff/spl_top.toml -D result=eco \
        --only parasitics,slack,clocks,electrical --out build/signoff/top-21-eco

============================= ========================= =========================
Check                         before the round          after the round
============================= ========================= =========================
Setup, SS                     -71.8 ps (29 endpoints)   -80.8 ps (40 endpoints),
                                                        ``u_rec_in.u_slice0.
                                                        slot_q[5]`` into
                                                        ``u_lane3/rec_data[5]``
Output setup, SS              -22.5 ps (99)             +4.0 ps
Hold, SS / TT / FF            -17.7 / -17.6 / -37.8 ps  -13.8 / -5.9 / -19.9 ps
                                                        (FF: 127 endpoints,
                                                        the selector's
                                                        ``read_tag``)
Port skew, SS / FF            85.9 / 80.5 ps            39.8 / 48.1 ps (one of
                                                        1,606 registers over
                                                        47.6 ps at FF)
Clock pin slew, TT            61.7 ps (2 pins)          49.4 ps
Slew over 320 ps, SS          66 pins, 386.8 ps         14 pins, 364.0 ps, at
                                                        the round's own lane-pin
                                                        buffers
============================= ========================= =========================

``SIGNOFF FAIL spl_top-base: 1 passed; failed: slack, clocks,
electrical``. The setup miss grew, as after the first round of run top-18
(-40.7 ps there): the record path into lane 3, the farthest lane from the
record port, now runs through the buffer that the round put at the lane's
input pin to keep its slew inside the views' axis, and that buffer's input
is one of the 14 slew misses. The second round (``top-eco2``, margins 8,
10 and 20) was started on sign-off's extraction of this result. By its
own timing before its route it brought the port registers to 39.0 ps from
the mean (15 clock buffers), buffered 3 lane input pins (93.5 ps worst),
put in 317 buffers and resized 32 cells for slew, resized 100 cells and
put in 1 buffer for setup, and 4 hold buffers, leaving setup at +2.9 ps
on ``u_lane3/rec_data[124]`` (inside its 10 ps margin, RSZ-0062) and hold
at -11.7 ps on ``u_line_out.read_entry[15]`` (RSZ-0064). Its detailed route and the threshold-voltage
swaps had not ended when the session closed, so the base top has no
sign-off verdict on the corrected lane views.
