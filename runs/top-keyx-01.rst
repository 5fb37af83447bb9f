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

4. Sign-off
===========

The first round's result was judged by a release run (commit 297ea3e)::

    signoff run -j 5 signoff/spl_top_keyx.toml -D result=keyx-eco -D lane_result=keyx-eco2 --release \
        --out build/signoff/spl_top-keyx

``SIGNOFF FAIL spl_top-keyx: 25 passed; failed: drc, lvs, slack, clocks,
electrical, record``. Frozen (ports, pins, pin order, outline against the
base top of record), equivalence, levels (against the keyx lane's own
sign-off run, PASS), IR drop and mutants passed.

======================== ===================== ================================
Check                    Figure                Cause
======================== ===================== ================================
slack, setup SS          -50.3 ps, 82          sampler SRAM read data into the
                         endpoints             selector's splitter register
                                               (typical-only SRAM views)
slack, hold FF           -23.8 ps, 68          ``line_ready`` into the line
                         endpoints             output's read pointer, an input
                                               that is setup-critical too
clocks, port skew        56.8 ps at FF (47.6   record slot registers; the
                         allowed), 23 of 1,608 round's balance left 52.2 ps on
                                               the extraction before its route
electrical, slew SS      4 pins, 354.4 ps      slew repaired on the extraction
                                               before the round's route
drc and lvs, gds/cells   the lane cell differs the top's GDS held the lane of
                         from its library      run lane-keyx-03, the library
                                               that of run lane-keyx-04
record                   no row                a release run records no figures
======================== ===================== ================================

The top's GDS was then merged again with the lane of run lane-keyx-04
(``do-gds`` of the flow variant ``keyx-eco`` with that lane's GDS), and
``signoff run --only lvs`` passed (7 of 7 items); drc was not run again.
In ``make`` the closure's rounds take the closed keyx lane's GDS.

Other figures of the run: clock latency 576.6 ps at SS, skew 203.5 ps,
clock pin slew 50.4 ps at TT, IR drop 0.94%, 71,414 placed cells, 44,126
logic cells (size check), 73.1% utilization, 945 mm of wire, 303.1 mW,
0 DRC violations in the deck's windows, mutants 90.0%.

The placement density of the routed top after the ECO round (the lanes
in one column, the west column with the record input, sampler and key
stage, the east column with the line pairs), drawn by
``flow/scripts/save_layout.tcl`` from the database of flow variant
``keyx-eco``:

.. image:: top-keyx-01-routed.png

5. Result
=========

The keyx top is routed in the base top's outline with every pin of it,
and is not signed off. What is left is the work that closed the base top
(runs top-19 and top-20): a second ECO round on sign-off's extraction of
this one (``make keyx-top-eco2``) and the threshold-voltage swaps
(``make keyx-top-eco-vt``). Neither was run, for lack of time in this
session.
