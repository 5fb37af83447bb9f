.. ============================================================================
.. top-32-route.rst
.. The base top with split tree nets, capped wires and the late-leaf ECO, and its full sign-off run
.. ============================================================================

===========================================================================
Run top-32: the base top with split tree nets and capped wires, ECO rounds
===========================================================================

Run top-32 is the base top of commits 5950e06 and 8dd6ba3, made by the
closure target at 12 threads on the views of run lane-19, from the tree
stage on (synthesis, floorplan and placement were those of run top-31,
whose inputs had not changed)::

    make top-eco-vt NUM_CORES=12

It carries four changes against run top-31:

* the leaf balance's feed buffers stand at equal steps from their tap to
  their leaf (commit 9f66262);
* the tree stage moves the loads of an upper tree buffer that lie more than
  50 um from it onto a new buffer at their centroid
  (``top_clock_split.tcl``, commit 5950e06), against the leaf input slews
  of run top-31;
* the global route's repair cuts wires to at most 100 um
  (``top_grt_repair.tcl``, commit 5950e06), against the long lane-input
  wires of run top-31;
* the second ECO round first hangs late port-register leaves on a nearby
  leaf at the mean (``top_eco_late_ports.tcl``, commit 8dd6ba3), made after
  the partial sign-off of section 2;
* the first ECO round keeps its route off a lane's edge where the route
  stage met it (``top_eco_keepouts.tcl``, commit b229199), made after the
  first round's route of section 4.

The tree stage ran from 02:11 to 02:18 UTC, the global route to 03:08
(its hold repair alone about 25 minutes), the detailed route to 04:00, the
final report and GDS to 04:10.

1. Tree stage and global route
==============================

* Tree split: 11 nets, 59 loads moved onto new buffers, among them the 17
  leaves of ``clkbuf_4_9_0_core_clk_regs`` (new buffer 114.1 um from it)
  whose inputs run top-31 had at 448 ps of slew.
* Leaf balance (placement estimate): 52 of 95 port-register leaves more
  than 15 ps off the mean at SS (worst 84.7 ps) -> 7 (worst 22.2 ps), 176
  feed buffers (run top-31: 2, worst 32.9 ps, 135 buffers, stacked beside
  their taps).
* Lane trunk: top registers 555.3 ps, lane registers 554.0 ps at SS after
  one delay buffer. Port leaves: 1,629 port registers, 4 moved.
* Scan order: neighbours on different leaves 5,306 -> 874 (the fewest
  possible), 31 link buffers removed.
* Repair after the tree: setup to +0.13 ps; hold 2,237 endpoints, 2,637
  buffers (run top-31: 2,319 and 6,019).
* Global route: no overflow (M7 3.92% used), 932,834 um. Its repair: 40
  slew and 1 capacitance misses and 1,078 wires over 100 um, 1,355 buffers
  on 1,090 nets; hold from -55.4 ps (28,260.6 ps in all) to -23.0 ps
  (65.3 ps in all), where it stopped (RSZ-0064, at
  ``u_pair01.u_even.u_held.bits[328]``). After it, 4 SRAM clock pins got
  a branch of their own, and 3 clock pins read over 60 ps at SS (63.4 ps).
* Detailed route: 26,034 violations after the first iteration, 280 after
  the fourth, 1 after the last: a short on M6 between ``net4812`` and the
  obstruction of ``u_lane1`` at x = 37.1 um, y = 453.8 um, at the lane's
  west edge. 847,727 um of wire, 55,503 um on M7. Every ECO round routes
  all signal nets again.

2. Partial sign-off of the finished top (no ECO round)
======================================================

::

    signoff run -j 3 signoff/spl_top.toml -D result=base \
        --only parasitics,slack,clocks,electrical --out build/signoff/top-32-timing

================ ========================================================
Check            Result
================ ========================================================
parasitics       pass
slack            setup -72.8 ps at SS (109 endpoints, from
                 ``u_pair01.u_even.held_q`` into
                 ``u_pair01.u_out.bits[178]``), output setup -33.8 ps
                 (218 of 593, from ``u_line_out.read_entry[0]`` into
                 ``line_data[23]``); hold -12.8 ps at SS, -11.9 ps at TT
                 (``scan_in[2]`` into a sampler register's scan input) and
                 -27.5 ps at FF (63 endpoints, inside
                 ``u_sample.reservoir[2].u_sampler``) in both modes
electrical       14 pins over the 320 ps slew limit at SS (344.6 ps worst,
                 at ``u_line_out.u_north.u_held.bits[412]/SI``), none at
                 TT or FF; no clock pin among them (run top-31: 82 at SS,
                 17 at FF, the worst the clock leaf inputs at 451.6 ps)
clocks           11 of 16 pass; port skew 55.4 ps at SS, 67.0 ps at TT and
                 71.5 ps at FF (47.6 allowed) on 4 of 1,611 port
                 registers (run top-31: 57), the worst
                 ``u_rec_in.u_slice0.slot_q[12]`` at 570.9 ps against a
                 mean of 515.4 ps at SS; clock pin slew 63.3 ps at TT on 3
                 pins (60 allowed), at
                 ``u_pair23.u_odd.u_held.bits[91]``
================ ========================================================

Own checks on the finish-stage netlist with run lane-19's:
``make check-scan-shift`` (with ``SCAN_TOP_NETLIST`` naming the finish
stage's netlist) passes: 41 top chains of 48 to 1,289 flops, 200 bits each
returned (533 s). ``check_vt.py`` on the same netlist passes: 8.5% SLVT of
63,310 cells. ``make check-flat-timing`` (with ``TOP_FINAL_RESULTS``
naming the finish stage) fails: setup -104.7 ps at SS from
``u_rec_in.slice[3].u_slice.cfg_q`` into lane 3's ``word_data[5]``, hold
-12.7 ps at SS (``scan_in[2]`` into a sampler scan input) and -27.5 ps at
FF in both modes (inside ``u_sample.reservoir[2].u_sampler``); lane-internal
hold flat equals the lane alone within 0.5 ps.

3. The late port registers
==========================

Read with sign-off's FF extraction in a session of its own (probe script
outside the repository): the registers of ``clkbuf_leaf_71_core_clk_regs``
(x = 21.1 um, y = 423.1 um, west column, 15 record-input registers of
slice 0) come at 434.1 ps at FF, where the rest of slice 0 comes at 382 to
389 ps. The leaf balance had fed that leaf from
``clkbuf_leaf_5_core_clk`` (x = 196.9 um, in the east column) through two
feed buffers. Placed at equal steps on the straight line, the first landed
over lane 0 and was legalized into the channel between lanes 0 and 1
(x = 138.3 um, y = 486.3 um); it drives 39.6 fF to the second
(x = 33.4 um), which then takes 103.4 ps at FF. The balance judged the tap
on the placement estimate, which draws that wire straight across the
lane. The ECO rounds' port-register pass only delays early registers.

Commit 8dd6ba3 makes the second ECO round hang each leaf with a port
register more than 30 ps late at some corner on the input net of the
nearest leaf within 40 um, under the same clock gate, whose registers lie
within 10 ps of the mean at every corner. Tried on this run's finished top
with sign-off's extraction, stopping before the detailed route: 6 of 7 late
leaves moved, 7 feed buffers removed, and the ECO's port pass then read
the farthest port register 37.1 ps from the mean (71.5 ps before); slice
0's ``slot_q[10]`` came to 514.6 ps at SS against a mean of 514.7 ps. A
first version without the clock-gate rule hung one leaf on a gated clock
net, which would have changed the function; the rule came in before the
round ran.

4. First ECO round
==================

The first round started at 04:12 UTC. A helper script meant to restart the
closure before the second round matched the lane's stamp of the same name
and stopped it at 04:55, in its detailed route; it was started again at
once and repeated the same figures: 3 clock pins over 54 ps at TT given a
leaf buffer; port registers farthest 71.5 ps from the mean, none early by
more than 30 ps, so no port-register buffer; 152 lane input pins over
80 ps of slew given a buffer (358.9 ps the worst before); setup repair on
381 endpoints (44 buffers, 234 resized cells); 117 hold endpoints, 97 hold
buffers, and RSZ-0064 at the margin; its own timing after the repairs read
+3.1 ps of setup and +1.1 ps of hold. Every one of the 65,021 signal nets
was routed again: 26,602 violations after the first iteration, 5,388 after
the second, 246 after the fourth and 1 at the end, the same M6 short on
``net4812`` against lane 1's west edge as after the route stage
(y = 452.6 um). The round's route check stopped the closure there
(05:55 UTC).

``net4812`` runs from the repeater ``wire4813`` (``BUFx12f``, placed by the
global route's 100 um wire cap, x = 34.8 um, 2.3 um west of lane 1) north
along the lane's edge to ``_61010_`` in the channel between lanes 0 and 1.

A mend was tried and not kept (commit 25df1cb, taken out by b229199): the
net's wires destroyed, M6 obstructed in a strip 1.3 um wide outside the
lane edge (15 um either side of the short), and the detailed router run on
the round's database with every other wire in place. It swept the whole top
in each iteration (12 minutes each), read 239 violations after the first
and 230 after the second, and then stopped on a scan-enable pin without an
access point (DRT-1231), ``u_skew.u_fifo.entry[4].data[16]/SE``, on a net
it had not touched.

Commit b229199 puts the same strip in place before the round's own route,
from the route stage's report (``top_eco_keepouts.tcl``, the first round's
patch); the strip stays in the database as a routing obstruction, so the
second round keeps clear of it too. The first round was started again with
it at 06:51 UTC.

5. First ECO round with the keep-out
====================================

The round ran again from 06:51 to 07:55 UTC with commit b229199: one M6
strip west of lane 1 (x = 35.8 to 37.1 um, y = 438.8 to 468.8 um); then the
same repairs as before (3 clock pins given a leaf buffer; port registers
farthest 71.5 ps from the mean, none early; 152 lane input pins given a
buffer, 358.9 ps the worst before; 49 buffers on 36 nets for slew; setup
repair on 381 endpoints with 44 buffers and 234 resized cells; 97 hold
buffers for 117 endpoints; its own timing +3.1 ps of setup and +1.1 ps of
hold). Its route of all 65,021 signal nets read 26,611 violations after
the first iteration, 230 after the fourth, 10 from the seventh to the
sixteenth, 3 from the eighteenth and 0 after the last: the keep-out took
the short away. The final report and GDS followed; the closure was then
stopped before the second round, so that the round's sign-off could be read
in the time left.

::

    signoff run -j 10 signoff/spl_top.toml -D result=eco \
        --only parasitics,slack,clocks,electrical,routing --out build/signoff/top-32-eco-timing

================ ========================================================
Check            Result
================ ========================================================
parasitics       pass
routing          pass (6 of 6)
slack            setup -56.2 ps at SS (18 endpoints, 199.2 ps in all,
                 from ``u_rec_in.u_slice0.slot_q[124]`` into
                 ``u_lane3/rec_data[124]``), output setup -10.5 ps (2 of
                 593, from ``u_line_out.read_entry[0]``); hold -9.6 ps at
                 FF (25 endpoints, from ``u_skew.u_maps.delivered[13]``
                 into ``u_skew.u_maps.sent[13]``) in both modes; TT and
                 SS hold pass
electrical       9 pins over the 320 ps slew limit at SS, none at TT or FF;
                 the worst the inputs of the round's lane-pin buffers
                 (``eco_block_pin_buffer_6916956/A`` at 414.3 ps)
clocks           13 of 16 pass; clock pin slew passes (39.1 ps at TT);
                 port skew 61.6 ps at SS, 70.9 ps at TT and 73.6 ps at FF
                 on 4 of 1,611 port registers (47.6 allowed), the worst
                 ``u_rec_in.slice[1].u_slice.slot_q[52]`` at 576.7 ps
                 against a mean of 515.1 ps at SS; clock latency 515.1 ps
                 and skew 226.4 ps at SS
================ ========================================================

849.6 mm of wire, 57.7 mm on M7. ``make check-flat-timing`` on the round's
netlist and SPEF fails: setup -80.7 ps at SS from
``u_rec_in.u_slice0.slot_q[124]`` into lane 3's ``word_data[124]``, hold
-9.6 ps at FF in both modes (``u_skew.u_maps.delivered[13]`` into
``sent[13]``), SS hold passes.

What was left after the first round: the record inputs into lane 3 from the
west column, as in run top-31 (the 100 um wire cap did not remove them:
the round's lane-pin buffers again stand at the far end of a long wire,
414 ps at their inputs, on its placement estimate); 4 late port registers,
which the first round cannot move (its port pass only delays early
registers) and which the second round's late-leaf patch is meant for; and
small hold misses at FF that the second round's wider margin is meant for.

6. Second ECO round
===================

The closure was resumed at commit 1b1777f (09:01 UTC of the next session)::

    make top-eco-vt NUM_CORES=12

Its late-port patch hung 6 of 7 late port-register leaves on a nearby leaf
and removed 7 feed buffers (``clkbuf_leaf_154_core_clk_regs`` found no leaf
within 10 ps of the mean); the port pass then read the farthest port
register 36.2 ps from the mean. The round's route ended at its 64th
iteration with 3 shorts, all on ``net4812`` against lane 1: a stack of vias
from M4 to M7 at x = 37.26 um, y = 460.6 um, 0.16 um inside the lane's
west edge and beside the first round's M6 keep-out, from where the net ran
north on M7 over the lane's edge. Its guides were the route stage's, since
no round had touched the net, and the route stage and the first round
without keep-out had shorted it at the same edge. The round's route check
stopped the closure.

Commit 1884670 adds a patch to the second round
(``top_eco_edge_nets.tcl``, through ``top_eco_round2.tcl``): each two-pin
net that the route stage's report shows shorted against a lane gets a
buffer at the corner of its bounding box that lies outside every lane, so
that both parts get new guides. ``net4812`` got one at (34.76, 486.40) um,
north-west of lane 1. The round ran again from 10:13 to 10:59 UTC: 13 lane
input pins given a buffer (106.2 ps the worst before), 153 buffers on 92
nets for slew, setup repair on 151 endpoints (11 buffers, 122 resized
cells), 319 hold buffers for 315 endpoints and RSZ-0064 at the margin; its
own timing read +10.0 ps of setup and -3.2 ps of hold. Its route of all
65,475 signal nets read 26,932 violations after the first iteration, 5
from the sixth to the sixteenth and 0 after the eighteenth.

7. Threshold-voltage swaps
==========================

On sign-off's extraction of the second round the swaps read setup -2.0 ps
and hold -16.5 ps, took 23 cells to SLVT for setup, 53 to RVT for hold and
3 capture clock buffers to SLVT, and left setup +1.3 ps and hold -10.9 ps
on their own reading (11:27 UTC).

8. Full sign-off of the closed top
==================================

::

    make signoff-top NUM_CORES=12 SIGNOFF_CORES=8

``SIGNOFF FAIL`` (11:28 to 12:16 UTC): 21 checks passed; failed gatesim,
equiv, rtl, power, ir, clocks and electrical; open slack and record.

================ ========================================================
Check            Result
================ ========================================================
slack            setup +3.0 ps at SS; hold -9.8 ps at FF in both modes
                 (11 endpoints, 44.8 ps in all), from
                 ``u_rec_in.slice[3].u_slice.slot_q[52]`` into the scan
                 input of ``slot_q[113]``: the launch leaf
                 (``clkbuf_leaf_5``) comes at 303.5 ps and the capture
                 leaf (``clkbuf_leaf_6``, whose feed buffer the late-port
                 patch also gave ``clkbuf_leaf_7``) at 387.8 ps at FF;
                 hold +16.2 ps at SS and +9.1 ps at TT
clocks           port skew 34.8 ps (47.6 allowed), clock pin slew 39.2 ps
                 at TT, latency 516.8 ps and skew 215.8 ps at SS; the one
                 failing item is the pending row, which sign-off says to
                 remove
electrical       passes; the one failing item is the pending row, which
                 sign-off says to remove
routing, drc,    pass (drc on 291 of 1,452 windows, 0 violations)
lvs
equiv, rtl       fail: the next states of 9 registers of
                 ``u_sample.reservoir[3].u_sampler`` (``write_slot[0..7]``
                 and ``write_valid``) differ from the synthesized netlist,
                 and 12 from the RTL
gatesim          the workload test fails on the final netlist at cycle
                 94,873 (lane 3, bucket 218 gets a record of bucket 217),
                 from every seed; power and ir stop on the same test
record           cell area 9,587.9 um2 against 10,158 recorded (run
                 top-20), power not measured
================ ========================================================

849.1 mm of wire, 58.1 mm on M7. The placement density of the closed top,
``runs/top-32-routed.png``, was drawn by ``flow/scripts/save_layout.tcl``
(``SPL_DB`` the closed top's ``6_final.odb``, ``SPL_PNG_HEIGHT=1200``,
``SPL_PNG_DENSITY=1``) and reduced to 16 colours with ``convert``, as
``make top-report`` does for the placed top. ``make check-flat-timing`` on the closed
top fails: setup -19.8 ps at SS from ``u_rec_in.slice[3].u_slice.cfg_q``
into lane 3's ``word_data[102]``, hold -9.8 ps at FF in both modes (the
path above). ``check_vt.py`` passes: 8.8% SLVT of 64,182 cells.
``check-scan-shift`` was not run on the closed top.

9. The sampler's changed logic
==============================

Sign-off's equiv check alone (``signoff run --only equiv`` with
``stage`` set) passes on the floorplan and placement databases of the run
and fails on its tree stage and every later one with the same 9
registers. A comparison of the placement and tree-stage databases, pin by
pin through buffers, found two changes: a commutative pin swap on an AND2
with its clone (equivalent), and pin B of the XNOR ``_55348_`` of sampler 3,
fed from ``upper_sum[5]`` before the tree stage and from ``upper_carry[5]``
after it. Placement repair had put ``load_slew5247`` on ``upper_sum[5]``'s
output, and that buffer fed both the XNOR and the buffer of ``scan_out[3]``;
the tree stage's scan reorder (``scan_leaf_order.tcl``) made
``upper_carry[5]`` the last flop of chain 3 and moved the first pin on the
way to the port, the input of ``load_slew5247``, onto its net. Run top-31
had the same placement and reorder; its sign-off runs were limited to
parasitics, slack, clocks, electrical and routing, so equiv was not run on
it.

Commit f6c5777 makes the reorder move the input of the first buffer behind
which every net serves the port alone. On the placed databases it picks the
same pin as before on every chain of the lane and of the keyx lane, and
``wire5246/A`` (the port's buffer) on chain 3 of the top. The top is built
again from the tree stage with it as run top-33 (``runs/top-33-rebuild.rst``);
its tree stage passes equiv.
