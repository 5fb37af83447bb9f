.. ============================================================================
.. top-27-tree.rst
.. What sets the top's late port registers, and tree-stage trials
.. ============================================================================

===================================================================
Run top-27: the top's port-register leaves and scan order, tree stage
===================================================================

Run top-26 needed 6,373 hold buffers after its clock tree, where run
top-25 had needed 318. Run top-27 reads run top-26's tree-stage database
to find why, and tries the fixes on run top-26's placement in a separate
build folder, tree stage only (``do-cts`` from a copy of ``3_place.odb``,
2 threads). No trial was routed. Figures are the flow's own: placement
parasitics with the clock wires on M5 (``cts_prepare.tcl``), the lane and
SRAM views, so they are estimates.

1. What run top-26's tree stage shows
======================================

Read on ``4_cts.odb`` of run top-26 (probe scripts outside the
repository), with the flow SDC read again and clock wires on M5:

* The 10,350 registers arrive at 552.6 ps (SS) and 308.8 ps (FF) on
  average. The 529 record-input port registers lie from -36.0 to +53.9 ps
  of that mean at SS (20 beyond the 47.6 ps that sign-off allows), and
  the 1,066 line-output ones from -10.2 to +69.4 ps (18 beyond: the read
  pointer copies ``u_line_out.read_entry``).
* The late record-input registers sit at the two ends of the west column.
  The south slice's leaves (y = 143 to 154 um) hang on a net that the
  builder's own wire repair (``-repair_clock_nets``) buffered after its
  balance: ``wire4550`` (BUFx16f) on the level-4 net of
  ``clkbuf_4_4_0_core_clk_regs`` at y = 260.6 um, 110 um away; those
  leaves arrive at 591 to 601 ps. The north slice's leaves (y = 464 to
  497 um) hang on ``clkbuf_4_14_0``/``4_15_0``, which the builder put
  130 um from their level-3 parent, 40 ps after the other level-4
  buffers. The north end of the column (``wire4554``) reaches 585 to
  635 ps, and the read pointer copies in the east column 605 to 622 ps
  through ``wire4548`` and ``wire4551``.
* The register tree spreads over 525 to 635 ps at SS: its root stands in
  the channel at the die's centre (x = 105 um), and its levels and leaves
  reach the registers of the west column, the channels and the east
  column through long wires around the lanes.
* Of the 8,733 hold buffers in that database, 4,338 sat on scan inputs,
  2,737 on record-input and ``line_ready`` paths, 905 on other register
  data inputs, 445 on SRAM inputs, 301 inside logic cones and 7 on scan
  ports. The scan class is the lane's old one (run lane-14): the top's
  chains were stitched at placement and never ordered by clock leaf, as
  ``SPL_SCAN_LEAF_ORDER`` was set for the lane only.

2. Trials
=========

Each trial ran the flow's tree stage on the same placement, with the
scripts of the working tree at the time:

===== ============================================= ==================================================
Trial Change                                        Result
===== ============================================= ==================================================
1     scan chains ordered by leaf (the lane's       stopped: a lane chain (scan input into a lane)
      script, unchanged)                            has no top flop
2     + first leaf balance                          stopped as 1; the host clock's leaves were
                                                    balanced against the core clock's mean
3     + chains into a block skipped, means per      stopped: chain 0 has a link buffer from
      clock                                         placement repair
4     + link buffers left driving nothing removed;  stopped: a reset synchronizer's first stage on
      feed delay 25.3 ps (the builder's own delay   chain 0; balance: 35 of 106 leaves off by more
      buffers)                                      than 15 ps (worst 41.3 ps) -> 9 (worst 37.7 ps)
5     + a synchronizer's first stage kept ahead of  chains: 5,112 -> 943 neighbours on different
      its second stage (commit 339ed41)             leaves (the fewest possible), wire 28.1 -> 34.5
                                                    mm, 54 link buffers removed; 3,835 hold buffers
                                                    after the tree (6,373); port registers: record
                                                    input -37.4 to +48.0 ps (1 beyond 47.6 ps), line
                                                    output up to +68.6 ps (18 beyond); worst hold
                                                    +3.1 ps, setup -12.4 ps after repair
6     balance of the clock gates first, then of     gates: 8 of 33 off -> 0; leaves: 155 of 592 off
      every leaf, the builder's dummy loads allowed (worst 87.7 ps) -> 26 (worst 71.1 ps) with 513
      on a leaf                                     feed buffers; 5,898 hold buffers (worse)
7     port-register leaves only, fed from nets on   14 of 100 port-register leaves off; 4,116 hold
      their own path to the root                    buffers; record input -10.5 to +58.7 ps (50
                                                    beyond 47.6 ps), worse than trial 5
8     port-register leaves only, any net of the     42 of 100 port-register leaves off by more than
      branch within 250 um (commit 0100d3a)         15 ps (worst 67.8 ps) -> 7 (worst 40.3 ps) with
                                                    84 feed buffers; record input -39.9 to +45.6 ps
                                                    at SS, -22.4 to +34.7 ps at FF, line output
                                                    -14.3 to +19.2 ps at SS, none beyond 47.6 ps;
                                                    2,613 hold buffers after the tree; worst hold
                                                    +5.0 ps, setup -15.7 ps (TNS -25.9 ps) after
                                                    repair
===== ============================================= ==================================================

The leaf balance of trials 1 to 5 counted as leaves only the buffers
whose loads were all registers; the builder hangs a dummy load (an
inverter with its output open) on most leaves, so it saw 106 of about 600
leaves and missed most of the record-input ones and the read pointer
copies. Trial 6 counted them all and fed 251 leaves from taps anywhere
in their branch: the registers came nearer the mean, but hold buffers
rose by 2,063. A leaf fed from a distant tap shares less of its clock
path with its neighbours, and the timer's reconvergence credit shrinks
with it, so the 5% derates count on more of each path; the balance of
the whole tree was therefore dropped. Trial 7 kept each port-register
leaf on its own path to the root, which keeps that credit, but the nets
on those paths lie too far from the leaves or too early to fit: 50
record-input registers ended beyond the limit. Trial 8 feeds only the
port registers' leaves (about 40 of 600), from any net of their branch
within 250 um, which reaches the read pointer copies in the east column
from the west column's trunk.

Hold buffers after the tree, by the endpoint of their chain, where read:

=================================== ============== ============
Endpoint class                      top-26         trial 5
=================================== ============== ============
scan input of a register            4,338          778
record input and ``line_ready``     2,737          2,468
other register data input           905            1,220
SRAM input                          445            432
inside a logic cone                 301            299
scan port                           7              15
all (tree and placement repair)     8,733          5,212
=================================== ============== ============

Trial 8's classes were not read.

3. What stands
==============

Commit 0100d3a is trial 8: the top orders its scan chains by clock leaf
(from commit 339ed41, trial 5), and ``top_leaf_balance.tcl`` feeds the
leaves of the record-input and line-output port registers. On run
top-26's placement that takes every port register within the limit at
SS and FF and cuts the hold buffers after the tree from 6,373 to 2,613.
Run top-29 builds the top with it.

Not done: no trial was routed, and none was run on another placement.
The skew inside the register tree outside the port registers (525 to
635 ps at SS) is left as the builder made it; the ``line_ready`` path
was not read. The lane's own scan order is unchanged by the script's new
cases (its chains have no block, link buffer or synchronizer), but the
script is an input of the lane's tree stage, so the lane's stages from
the tree on run again at the next ``make lane-views``.

4. Run top-28
=============

Run top-28 built the top again at commit 339ed41 (trial 5's scripts),
``make top-eco-vt NUM_CORES=8 LANE_AS_BUILT=1``, from synthesis, since
the top's configuration had changed. Its tree stage balanced 27 leaves
but not the record-input ones, which carry the builder's dummy loads:
hold repair after the tree started at -95.6 ps on
``u_rec_in.slice[3].u_slice.slot_q[28]`` and ended at -42.7 ps (TNS
-3,045 ps) on the write data of the SRAM ``u_sample.bank[3]``, while
setup repair went from -104.5 ps (the enable of ``u_pair01.u_out.u_gate``)
to +0.008 ps. Global route had no overflow. The run was stopped in the first iteration of its detailed
route, once commit 0100d3a replaced the balance; run top-29 starts from
its placement.
