.. ============================================================================
.. top-30-route.rst
.. The base top made by make top-eco-vt on the views of run lane-18
.. ============================================================================

=====================================================================
Run top-30: the base top by make top-eco-vt, routed, first ECO round
=====================================================================

Run top-30 is the base top of commit 12496fb, made from an empty build
folder on the views of run lane-18 by the closure target at 12 threads::

    make top-eco-vt NUM_CORES=12

Synthesis ran at 15:49 UTC on the LEF of the placed lane (its digest does
not take the lane views); floorplan to finish ran from 15:57 to 18:05 UTC.
The route stage ended at 4 violations (section 2). Commit f4716dd changed
``flow/scripts/top_detail_route.tcl`` after the route stage and before the
first ECO round started, so that round's stamp holds the new script and
the route stage's the old: ``make`` routes the top again from its tree
stage with the new script. The ECO rounds had not completed when this
record was written (section 4). Figures of the finished top are the
flow's stage reports and a partial sign-off run (section 3).

1. Tree stage and global route
==============================

* Leaf balance: 42 of 100 port-register leaves more than 15 ps off the
  mean at SS (worst 67.8 ps) -> 7 (worst 40.3 ps), with 84 feed buffers.
* Lane trunk: top registers 553.4 ps, lane registers 558.0 ps at SS after
  one delay buffer.
* Scan order: neighbours on different leaves 5,112 -> 943 (the fewest
  possible), 30 link buffers removed.
* Hold repair after the tree: 1,763 endpoints, 2,605 buffers (run top-29:
  4,499). The stage took 7 min.
* Global route: no overflow (M7 4.85% used). Repair after it: 1,697 hold
  endpoints, 700 buffers; the stage report reads setup -23.7 ps (TNS
  -501.5 ps) at SS, from ``u_sample.u_selector.load_valid`` into lane 3,
  and hold -31.2 ps at FF, from lane 3 into ``u_pair23.u_odd.u_held``.

2. Detailed route
=================

The detailed route took 1 h 14 min on 12 threads (23.6 GB at its peak):
22,654 violations after the first iteration, 3,679 after the second, 150
after the fourth and 4 from the seventh on. The guides widened were 4,976
at lane-pin edges and 1,085 on M1 to M6 at lane edges. The 4 violations
are M6 metal spacing and end-of-line spacing, each between a lane and
``net3939`` (lane 1, y = 347.7 um) or ``net4475`` (lane 0, y = 507.3 um),
at x = 37.099 to 37.104 um, the west edge of the lanes, as in run top-29.
Read on the routed database, ``net3939`` runs on M7 at x = 37.072 um, the
one M7 track of the routing-cell column x = 37.05 to 37.62 um that lies
outside the lane, and drops to M6 there inside its M7 guide; the via's M6
pad ends at 37.099 um, 5 nm from the lane's obstruction at 37.104 um. Its
M7 guide lay in that column alone, and M7 guides were not widened. Commit
f4716dd widens M7 guides that cross a lane edge as well: on this run's
global route, 13 more guides, among them both nets' M7 guides. Wire
844.5 mm (75.9 mm on M7, none above), 661,486 vias.

3. Partial sign-off of the finished top (no ECO round)
======================================================

::

    signoff run -j 3 signoff/spl_top.toml -D result=base \
        --only parasitics,slack,clocks,electrical --out build/signoff/top-30-timing

================ ========================================================
Check            Result
================ ========================================================
parasitics       pass
clocks           every item passes; port skew 47.2 ps (47.6 allowed),
                 clock latency 506.7 ps and skew 114.4 ps at SS, clock pin
                 slew 57.7 ps at TT. The check failed only on the pending
                 row of run top-29's port skew, which was then removed
slack            setup -45.5 ps at SS (26 endpoints, from
                 ``u_sample.u_selector.load_valid`` into
                 ``u_lane0/rec_data[59]``), output setup -22.9 ps (14, from
                 ``u_line_out.read_entry[15]`` into ``line_data``); hold
                 -23.2 ps at SS (4), -36.9 ps at TT (24), -43.6 ps at FF
                 (127) in both modes
electrical       61 pins over the 320 ps slew limit at SS, 370.5 ps worst
                 at ``u_line_out.u_north.u_held.bits[356]/D``
================ ========================================================

The worst hold path at FF is the scan link from
``u_skew.u_maps.delivered[216]/QN`` to ``delivered[215]/SI``: its capture
leaf ``clkbuf_leaf_77_core_clk_regs`` is fed by the leaf balance's
``spl_leaf_feed_60`` and comes 92.6 ps after the launch at FF, against
one hold buffer of 18.5 ps. Why the repair after global route left it
was not read. Flat timing of the same finished top with run lane-18
(``make check-flat-timing TOP_FINAL_RESULTS=...base``) failed: setup
-171.5 ps at SS into lane 0's ``word_data[59]``, whose first buffer inside
the lane sees 657 ps of slew, and hold -43.6 ps at FF on the same scan
link. The ECO rounds repair setup, hold, slew and the lane-input slew
(80 ps) on sign-off's extraction.

4. First ECO round
==================

The round (variant ``eco``) ran on sign-off's extraction of the finished
top: 1 clock pin over 54 ps at TT given a leaf buffer, 1,595 port
registers within 47.2 ps of the mean and none early by more than 30 ps,
278 hold buffers, 1,573 nets touched, and then every one of the 60,655
signal nets routed again from guides widened by the script of commit
f4716dd (5,038 at lane-pin edges, 1,194 at lane edges). Its detailed
route read 23,870 violations after the first iteration and 4,092 after
the second, 168 after the fourth, 35 after the fifth and 0 after the
sixth: no violation at a lane edge, where the route stage of the same
top, with the M7 guides not widened, ended at 4.

A partial sign-off of the round's result::

    signoff run -j 3 signoff/spl_top.toml -D result=eco \
        --only parasitics,slack,clocks,electrical,routing --out build/signoff/top-30-eco-timing

================ ========================================================
Check            Result
================ ========================================================
parasitics       pass
routing          every item passes; the check failed only on the pending
                 row of the route stage's 4 violations, which was then
                 removed
slack            setup -45.6 ps at SS (31 endpoints, from
                 ``u_sample.u_selector.load_valid`` into
                 ``u_lane3/rec_data[104]``); hold -17.1 ps at FF (10, from
                 the port ``rec_data[13]`` into
                 ``u_rec_in.u_slice0.slot_q[13]``) in both modes
electrical       16 pins over the 320 ps slew limit at SS, 369.3 ps worst
                 at the input of a lane-pin buffer of the round
                 (``eco_block_pin_buffer_11512281``); the clock leaf
                 ``clkbuf_leaf_86_core_clk_regs/A`` at 328.3 ps at TT and FF
clocks           14 of 16 pass; port skew 48.1 ps at SS on 2 and 48.4 ps
                 at FF on 3 of 1,607 port registers (47.6 allowed), late
                 record-input registers of ``u_rec_in.u_slice0``
                 (``slot_q[34]`` at 555.1 ps against a mean of 506.9 ps
                 at SS)
================ ========================================================

The round's own timing after repair read setup -56.7 ps (TNS -70.4 ps)
after it buffered 232 lane input pins over 80 ps of slew (771.5 ps the
worst); the setup miss on the record path into the lanes stands where it
stood before the round. The second round started at 19:05 UTC: on the
first round's extraction its port-register pass found the farthest port
register 48.4 ps from the mean and none early by more than 30 ps, so it
added no clock buffer there (it only delays early registers), and it
inserted 343 hold buffers before routing all 61,430 signal nets again. It
and the threshold-voltage swaps had not completed when this record was
written, and the full sign-off run was not made.

5. Layout
=========

``runs/top-30-routed.png`` is the finished top (variant ``base``) drawn by
``flow/scripts/save_layout.tcl`` with the placement density map.

6. Trial on the placed lane's views
===================================

Before the lane's views existed, the top was run through its tree stage
and into detailed route on views of the placed lane (``make lane-abstract``
and ``make top-route LANE_AS_BUILT=1`` at 4 and 5 threads). The tree stage
gave the same counts as the trial of the previous build (scan order 5,120
-> 944, 1,629 port registers), and its detailed route read 21,919
violations after the first iteration (40 min) before it was stopped for
the run above. Its figures are not those of any lane of record.
