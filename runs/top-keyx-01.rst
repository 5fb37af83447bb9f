.. ============================================================================
.. top-keyx-01.rst
.. keyx top from the base top's floorplan
.. ============================================================================

===================================================
Run top-keyx-01: keyx top in the base top's outline
===================================================

The top of revision keyx was built by the new stages of ``flow/keyx.mk``
(commits 977347b to 0e99268) from synthesis of the patched RTL:

    make keyx-top-grt NUM_CORES=6 KEYX_TOP_LANE_VIEWS=$PWD/build/flow/views
    make keyx-top-route NUM_CORES=8 KEYX_TOP_LANE_VIEWS=$PWD/build/flow/views
    make keyx-top-eco NUM_CORES=8 KEYX_TOP_LANE_VIEWS=$PWD/build/flow/views

The floorplan, placement, tree and route read the base lane's views (run
lane-12), so that the top could start before the keyx lane's views
existed. The keyx lane's LEF equals the base lane's byte for byte, and
its slow view's clock insertion is 15.9 ps longer (411.3 ps against
395.4 ps, rise, late). The ECO round and the sign-off run read the keyx
lane's views and GDS (run lane-keyx-03). ``make signoff`` builds every
stage on the keyx lane's views.

1. Floorplan and synthesis
==========================

The floorplan stage read the DEF of the base top of record (run top-20,
flow variant ``eco6``): die, rows, tracks, pins, the four lanes, the four
sampler SRAMs and the three soft blockages over the channels. The grid and
the tap cells were made again by the base's scripts. The listing of die,
core, rows, tracks, pins, macros, taps, blockages and grid equals the
base's in 163,889 lines (``keyx-top-compare``; the same comparison on a
database without a floorplan fails).

Synthesis gave 48,023 cells against 45,543 for the base top (+5.4%), for
the key stage ahead of the sampler: four normalizers of a 64-bit key and
256 key registers behind four clock gates.

2. Placement, tree and global route
===================================

================================ ================== ===================
Figure                           run top-16 (base)  run top-keyx-01
================================ ================== ===================
Design area after placement      not recorded       101,741 um2, 72%
Top register insertion, SS, tree 558.3 ps           558.0 ps
Lane trunk delay buffers         1                  2
Setup after the tree's repair    -0.2 ps            -38.6 ps
Hold after the tree's repair     -80.2 ps           -35.5 ps
Hold buffers after the tree      not recorded       10,922
Global-route overflow            0                  0
Hold after global-route repair   -25.7 ps           -61.6 ps
Wire length, global route        not recorded       1,034 mm
Detailed route                   0 violations,      0 violations,
                                 about 75 min       69.5 min, 23.2 GB
================================ ================== ===================

The register tree came out at 558.0 ps, as in run top-16, so the 736.7 ps
of run top-17 belongs to that run and not to the flow (its cause is still
not known). The setup miss after the tree is on ``u_lane3/rec_valid``, and
the hold miss left after global route is on ``u_line_out.spare_valid``.

3. Finish and first ECO round
=============================

The finish stage's own report (on its own extraction, with the base lane's
views) gave -64.3 ps of setup at SS. Sign-off's extraction of the finished
top (``keyx-top-rc``) took 231 s. The first ECO round (``keyx-top-eco``,
the base top's first-round margins, on the keyx lane's views of run
lane-keyx-03) did, by its own timing on that extraction:

- clock pins: 2 over 54 ps at TT, 2 leaf buffers;
- port registers: 1,595, the farthest 53.8 ps from the mean; 17 clock
  buffers in three passes brought it to 52.2 ps;
- lane input pins: 251 over 80 ps of slew (747.2 ps worst) given a buffer
  beside the pin (run top-18 buffered 145 pins over 200 ps);
- slew: 159 misses, 187 buffers and 3 resized cells;
- setup: 176 endpoints, 241 cells resized and 26 buffers, -43.1 ps left
  on ``u_lane3/rec_valid``;
- hold: 900 endpoints, 977 hold buffers, -19.2 ps left on
  ``u_line_out.spare_valid``, whose input ``line_ready`` is also
  setup-critical (RSZ-0064);
- every one of the 70,667 signal nets routed again: 0 violations after
  67 minutes on 8 threads, 25.4 GB at the peak, beside a lane detailed
  route of 6 threads.

The round's final report, on the flow's own extraction, gave -50.3 ps of
setup at SS.
