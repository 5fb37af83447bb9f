.. ============================================================================
.. top-31-route.rst
.. The base top with four load_valid copies, by make top-eco-vt
.. ============================================================================

=======================================================================
Run top-31: the base top with four load_valid copies, routed, ECO round
=======================================================================

Run top-31 is the base top of commit d03cd4a (the selector's
``load_valid`` kept as four copies, one for each record slice), made from
an empty build folder on the views of run lane-19 by the closure target at
12 threads::

    make top-eco-vt NUM_CORES=12

Floorplan to finish ran from 22:00 to 23:27 UTC: placement 6 minutes, the
tree stage 6, global route 27, detailed route 37 (23.6 GB at its peak)
and the final report 6. Figures are the flow's stage reports and partial
sign-off runs; no full sign-off run was made.

1. Tree stage and global route
==============================

* Leaf balance (placement estimate): 43 of 95 port-register leaves more
  than 15 ps off the mean at SS (worst 80.9 ps) -> 2 (worst 32.9 ps), with
  135 feed buffers (run top-30: 7, worst 40.3 ps, 84 buffers).
* Lane trunk: top registers 546.1 ps, lane registers 554.0 ps at SS after
  one delay buffer. Port leaves: 1,629 port registers, 1 moved.
* Scan order: neighbours on different leaves 5,304 -> 873 (the fewest
  possible), 31 link buffers removed.
* Repair after the tree: setup to +0.08 ps; hold 2,319 endpoints, 6,019
  buffers (run top-30: 1,763 and 2,605).
* Global route: no overflow (M7 4.05% used), 931,823 um. Its repair: 38
  slew misses, 54 buffers; hold 2,295 endpoints, of which it left the
  worst at -41.5 ps (``line_ready`` into ``u_line_out.read_entry[9]``,
  RSZ-0064) with 12 buffers. The stage report reads setup -95.6 ps at SS,
  from ``u_line_out.read_entry[11]`` to the port ``line_data[373]``.

The selector's ``load_valid`` no longer starts a failing path at any
stage.

2. Why the read pointer copies came late at global route
=========================================================

The failing output path starts at a register that the tree stage had at
537.8 ps (SS, placement estimate with clock wires on M5), 8 ps before the
mean, and that the global route's estimate put at 640.4 ps, 102.6 ps
later. Its leaf
hangs on ``wire5431``, a repeater that the tree builder's wire repair put
at x = 189.4 um, east of the lanes, on the level-4 net of
``clkbuf_4_5_0_core_clk_regs`` at x = 33.4 um in the west column, both at
y = 267.6 um. That line crosses lane 2 (y = 172.8 to 322.9 um). Read on
the global route's guides, the net runs north to y = 323 um, east on M4
through the 10.8 um channel between lanes 1 and 2 for 152 um, and south
again on M5 to the repeater: 260 um in place of 156. The lanes block M1 to
M6, and M7 runs north-south only, so no layer crosses a lane from east to
west. The net's wire delay was 38 ps (118 ps of slew at the repeater) on
the placement estimate and 110 ps (332 ps of slew) on the global route.

The tree builder and the leaf balance both work on the placement
estimate, which draws such nets straight across the lanes. The picture
``top-31-clocks.png`` (the flow's final report) shows the top's clock nets:
the west and east columns and the nets that join them through the
channels between the lanes.

Trial (not kept): the leaf balance measured on a global route of the
whole design, routed again after each pass, on this run's placement in a
separate build folder at 3 threads (tree stage only). On the global route
the port-register leaves were 44 of 95 more than 15 ps off the mean at SS
(worst 102.9 ps), and 10 (worst 63.1 ps) after the balance with 151 feed
buffers. The rest of the stage repairs on the placement estimate, whose
mean lies 29 ps earlier (555 ps against 584.5 ps): its hold repair met
-106.4 ps on record-input registers and stopped at -56.4 ps (RSZ-0064),
where this run's reached +5.0 ps. Balancing in one estimate and repairing
in another does not serve, so the change was taken out. The balance of the
port-register leaves and repeaters on clock nets that run through the
channels belong where the global route is known, ahead of that stage's
repair; that was not tried.

3. Partial sign-off of the finished top (no ECO round)
======================================================

::

    signoff run -j 3 signoff/spl_top.toml -D result=base \
        --only parasitics,slack,clocks,electrical,routing --out build/signoff/top-31-timing

================ ========================================================
Check            Result
================ ========================================================
parasitics       pass
routing          pass (0 violations)
slack            setup -71.0 ps at SS (44 endpoints, from
                 ``u_rec_in.slice[3].u_slice.cfg_q`` into
                 ``u_lane3/rec_data[2]``, which its last buffer reaches at
                 494 ps of slew), output setup -28.9 ps (194 of 593, from
                 ``u_line_out.read_entry[1]`` into ``line_data[46]``); hold
                 -21.0 ps at TT (14), -40.4 ps at FF (145, from
                 ``rec_data[486]`` into
                 ``u_rec_in.slice[3].u_slice.slot_q[102]``) in both modes
clocks           13 of 16 pass; port skew 60.5 ps at SS, 62.7 ps at TT and
                 61.8 ps at FF (47.6 allowed), 57 of 1,611 port registers,
                 the worst ``u_rec_in.slice[3].u_slice.slot_q[46]`` at
                 557.5 ps against a mean of 497.0 ps at SS
electrical       82 pins over the 320 ps slew limit at SS (451.4 ps worst,
                 at ``_55918_/Y``), 17 at TT and FF; among them clock leaf
                 inputs (``clkbuf_leaf_132_core_clk_regs/A`` at 419.6 ps
                 at SS, 451.6 ps at FF)
================ ========================================================

Read on the finished database and the sign-off reports: the hold path
into ``u_rec_in.slice[3].u_slice.slot_q[102]`` at FF is clocked through
``clkbuf_leaf_2_core_clk_regs`` (x = 3.2 um, y = 157.9 um), which the
tree stage's leaf balance feeds from ``spl_leaf_feed_276``. The two feed
buffers stand beside their tap, ``clkbuf_2_3_1_core_clk_regs`` at
y = 342 um, so the last one drives 198 um of wire (41.9 fF) to the leaf,
which then takes 143 ps at FF where its neighbours take about 20 ps. The
balance's delay model counts 0.3 ps a micron, the figure of the builder's
buffered M5 wires. The clock leaf inputs over the slew limit,
``clkbuf_leaf_132`` and ``clkbuf_leaf_109_core_clk_regs`` (y = 516 to
518 um), are driven by the builder's own ``clkbuf_4_9_0_core_clk_regs``
at y = 390 um, 126 um away. The late registers of slice 2 were not read.

Trial 2 (kept, commit 9f66262): the leaf balance places each feed
buffer at an equal step on the line from its tap's driver to its leaf,
instead of beside the tap. The tree stage alone, on this run's placement
in a separate build folder at 3 threads: 43 of 95 port-register leaves
more than 15 ps off the mean at SS (worst 80.9 ps) -> 13 (worst 31.8 ps),
176 feed buffers (this run: 2, worst 32.9 ps, 135 buffers); setup +0.07 ps
and hold +5.0 ps after repair with 5,629 hold buffers (this run: 6,019).
The leaf of slice 3 is fed from ``clkbuf_3_1_0_core_clk_regs`` through
four feeds about 20 um apart, and 4 feed buffers drive a load more than
100 um away, against 26 in this run. All of these are placement-estimate
figures: the trial was not routed, so its effect on the routed clock
arrivals is not known.

Own checks on the finish-stage netlist of this run with run lane-19's:
``make check-vt`` passes (8.6% SLVT of 61,016 top cells).
``make check-scan-shift`` passes (41 top chains of 48 to 1,289 flops, 200
bits each returned, with run lane-19's netlist in each lane).
``make check-flat-timing`` fails: setup -177.1 ps at SS from
``u_rec_in.slice[3].u_slice.cfg_q`` into lane 3's ``word_data[2]``, hold
-0.7 ps at SS and -41.3 ps at FF in the functional mode (from
``rec_data[486]`` into ``slot_q[102]`` of slice 3) and -34.0 ps at FF in
the shift mode (a scan link inside slice 3).

The finish-stage netlist has 61,016 cells (the count of ``make
check-vt``); the flow's final report counts 72,974 instances with the tap
cells, and 9,485 um2 of standard-cell area.

4. First ECO round
==================

The round (variant ``eco``) ran on sign-off's extraction of the finished
top: 3 clock pins over 54 ps at TT given a leaf buffer; port registers
farthest 62.7 ps from the mean, 25 early by more than 30 ps, which one
clock buffer delayed (the pass only delays early registers); 226 lane
input pins over 80 ps of slew given a buffer beside the pin (557.6 ps the
worst before); 223 buffers on 146 nets by the slew and capacitance repair;
27 buffers and 188 resized cells by the setup repair; 101 hold buffers.
Its own timing after the repairs read +3.0 ps of setup and hold. Every one
of the 62,499 signal nets was routed again: 26,999 violations after the
first iteration, 5,286 after the second, 218 after the fourth, 4 after the
sixth and 0 after the seventh.

A partial sign-off of the round's result::

    signoff run -j 3 signoff/spl_top.toml -D result=eco \
        --only parasitics,slack,clocks,electrical,routing --out build/signoff/top-31-eco-timing

================ ========================================================
Check            Result
================ ========================================================
parasitics       pass
routing          pass (0 violations)
slack            setup -55.4 ps at SS (15 endpoints, 138.7 ps in all,
                 from ``u_rec_in.u_slice0.slot_q[9]``, the configuration
                 word that every lane takes, into ``u_lane3/rec_data[9]``);
                 hold -1.5 ps at SS, -4.3 ps at TT and -5.9 ps at FF (5
                 endpoints, from the port ``scan_in[3]`` into
                 ``u_sample.reservoir[3].u_sampler.high_sum[6]/SI``) in
                 both modes
electrical       41 pins over the 320 ps slew limit at SS, 426.9 ps worst
                 at the input of a lane-pin buffer of the round
                 (``eco_block_pin_buffer_11914742``), 27 at TT and 26 at
                 FF, the worst clock leaf inputs
                 (``clkbuf_leaf_132_core_clk_regs/A`` at 448.2 ps at FF)
clocks           13 of 16 pass; port skew 59.1 ps at SS (79 of 1,611
                 port registers), 61.4 ps at TT and 63.7 ps at FF (57),
                 late record-input registers of slices 2 and 3
                 (``u_rec_in.slice[3].u_slice.slot_q[46]`` at 558.3 ps
                 against a mean of 499.2 ps at SS)
================ ========================================================

The round closed most hold misses (145 endpoints at FF to 5) and halved
the slew misses at SS, but neither the clock leaf inputs on the channel
nets nor the late port registers: the round repairs data nets only, and
its port pass only delays early registers. The lane-pin buffers sit at the
far end of long wires from the west column into lane 3 and the worst of
them see 427 ps at their input, as in run top-30.

``make check-flat-timing`` on the round's netlist and SPEF with run
lane-19's fails: setup -81.3 ps at SS from ``u_rec_in.u_slice0.slot_q[9]``
into lane 3's ``word_data[9]``, hold -1.5 ps at SS (``scan_in[3]`` into
``u_sample.reservoir[3].u_sampler.high_sum[6]/SI``) and -8.2 ps at FF in
both modes, from ``u_reset_lane2/stage`` into lane 2's
``word_config[2]``, a path that sign-off on the lane views does not read
as failing.

Trial (not kept): a port-register pass for late registers, which moves
the late registers of a leaf onto a new buffer fed from the net above
their leaf buffer (``insert_buffer`` with loads on another net), was tried
on run lane-19's tree-stage database with the threshold lowered to 5 and
12 ps (probe script outside the repository, placement estimate). The
moved registers came later, not earlier (mean 418.5 -> 427.7 ps at SS for
347 registers; 421.2 -> 429.5 ps for 72), since each new buffer loads the
upper net and draws its wire back to the registers, and each pass found
more late registers than the one before. Made with odb instead, the
moves read earlier, but a later ``insert_buffer`` then stopped on
inconsistent parasitics (EST-0104), so that reading was not trusted.

5. Second ECO round
===================

The second ECO round started at 00:21 UTC on the first round's
extraction: no clock pin over 54 ps at TT; port registers farthest 63.7 ps
from the mean, 13 early ones delayed by 2 clock buffers; 1 lane input pin
over 80 ps given a buffer; 318 hold buffers; its own timing after the
repairs read +10.1 ps of setup and +8.0 ps of hold. Its detailed route
read 28,806 violations after the first iteration, 237 after the fourth, 8
after the sixth and 0 after the seventh (01:27 UTC). Its GDS, the
threshold-voltage swaps and a full sign-off run were not made: the flow
then carried trial 2 (section 2), so ``make`` built the top again from its
tree stage (run top-32).

A partial sign-off of the round's database was run in the next session,
from the final report's database::

    signoff run -j 3 signoff/spl_top.toml -D result=eco2 \
        --only parasitics,slack,clocks,electrical --out build/signoff/top-31-eco2-timing

================ ========================================================
Check            Result
================ ========================================================
parasitics       pass
slack            setup -14.4 ps at SS (4 endpoints, from the port
                 ``rec_data[359]`` into
                 ``u_rec_in.slice[2].u_slice.slot_q[103]``); hold -4.5 ps
                 at FF (8 endpoints, from ``rec_data[2]`` into
                 ``u_rec_in.u_slice0.slot_q[2]``) in both modes
electrical       18 pins over the 320 ps slew limit at SS and TT, 17 at
                 FF, nearly all clock leaf inputs on the net of
                 ``clkbuf_4_9_0_core_clk_regs`` (449.5 ps at FF at
                 ``clkbuf_leaf_132_core_clk_regs/A``)
clocks           13 of 16 pass; port skew 61.4 ps at SS (56 of 1,611 port
                 registers), 63.5 ps at TT (78) and 62.6 ps at FF (57),
                 the worst ``u_rec_in.slice[3].u_slice.slot_q[46]``
================ ========================================================

The second round took setup from -55.4 to -14.4 ps and the lane-pin
buffers' input slews under the limit; what remained were the clock leaf
inputs and the late port registers, which no ECO round of this flow
changed.
