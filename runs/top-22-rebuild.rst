.. ============================================================================
.. top-22-rebuild.rst
.. The base top made again from an empty build, closure stages
.. ============================================================================

==================================================================
Run top-22: base top from an empty build by make, closure stages
==================================================================

With the build folder empty again, the base top was made from the
committed files (commit 1f07564) on the lane views of run lane-15, at 11
threads::

    make top-eco-vt LANE_AS_BUILT=1 NUM_CORES=11

1. Stages
=========

Every stage through the first ECO round gave the figures of run top-21
to the digit, at 11 threads where run top-21 ran at 9: the register tree
at 742.4 ps at SS (the cause is in run top-24), hold -26.869 ps after the
global-route repair on ``u_line_out.read_entry[15]``, and in the first
round 52 port-register clock buffers (85.9 ps from the mean before, 43.5
ps after), 277 lane input pins buffered (760.7 ps worst before), setup
-13.1 ps and hold -15.0 ps by the round's own timing. The detailed routes
ended at 1 violation (the route stage) and 0 violations (the first
round, 56 minutes, 30.4 GB at the peak).

2. Second round and swaps
=========================

The second round (margins hold 8 ps, setup 10 ps, design 20%) read
sign-off's extraction of the first round and gave run top-21's own
figures again: 15 port-register clock buffers (39.8 ps from the mean
before, 39.0 ps after), 3 lane input pins buffered (93.5 ps worst before),
setup +2.9 ps (RSZ-0062) and hold -11.7 ps on
``u_line_out.read_entry[15]`` (RSZ-0064). Its detailed route of every one
of the 77,635 signal nets ended at 0 violations (46 minutes, 30.7 GB at
the peak). The threshold-voltage swaps on sign-off's extraction of that
result then read::

    [INFO FLW-0987] eco_vt: setup pass 1, worst setup -9.4 ps, worst hold -5.7 ps
    [INFO FLW-0987] eco_vt: setup pass 2, worst setup -9.3 ps, worst hold -5.7 ps
    [INFO FLW-0985] eco_vt: u_line_out.read_entry[15]$_SDFFE_PN0P_, clock buffer clkbuf_leaf_157_core_clk_regs to SL taken back
    [INFO FLW-0988] eco_vt: 68 cells to SL for setup, 5 cells to R for hold; worst setup -9.3 ps, worst hold -3.1 ps

The capture-clock swap on the read pointer's leaf was taken back because
it cost more setup than it gained hold.

The routed top after the swaps, placement density (``runs/top-22-routed.png``,
``flow/scripts/save_layout.tcl`` on the final database):

.. image:: top-22-routed.png

3. Sign-off
===========

``signoff run -j 8 signoff/spl_top.toml --out build/signoff/spl_top-eco-vt``
on the result of the swaps (flow of commit 1f07564, sign-off at commit
2b816e7)::

    FAIL  slack        33 of 36 items passed
          fail setup/func/SS: -0.009336 ns, u_sample.u_selector.load_valid$_SDFF_PN0_/QN to u_lane3/rec_data[124]; 7 of 21591 endpoints miss
          fail hold/func/FF: -0.006167 ns, line_ready to u_line_out.read_entry[15]$_SDFFE_PN0P_/D; 7 of 21576 endpoints miss
          fail hold/shift/FF: -0.006167 ns, line_ready to u_line_out.read_entry[15]$_SDFFE_PN0P_/D
    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/FF/core_clk: 0.052492 ns (at most 0.0476), u_pair23.u_odd.u_held.bits[18]$_DFF_P_/CLK at 0.5125, mean 0.46; 7 of 1606 port registers over

The table gives each violation class before the first round (run top-21,
same database), after it (run top-21, same figures by the round's own
timing in this run) and at the end of this run.

==================== ================== ================== ==================
Class                Before the rounds  After the first    After the second
                                        round              round and swaps
==================== ================== ================== ==================
Setup, SS            -71.8 ps (29)      -80.8 ps (40)      -9.3 ps (7)
Hold, FF             -37.8 ps (322)     -19.9 ps (127)     -6.2 ps (7)
Port skew, FF        80.5 ps            48.1 ps (1 over)   52.5 ps (7 over)
Clock pin slew, TT   61.7 ps (2 over)   49.4 ps            passes
Slew over 320 ps, SS 66 pins            14 pins            none
==================== ================== ================== ==================

Every other check passed: electrical, parasitics, corners, macros, lvs
(the 3 shorts of run top-16 are gone on a top built on the views it is
signed off with), power, ir, routing, gatesim, rtl, mutants, equiv,
bench, coverage, sdc, constrained and exceptions.

4. Causes of what is left
=========================

The hold misses are the ``line_ready`` paths into the read pointer
copies. Their window is closed by the derates of the 742 ps register
tree, since the port budgets count from one register near the mean
arrival and the clock paths part at the root (run top-24: setup plus hold
-26.5 ps before repair). The flow now builds the gates' tree with 50 um
clusters (commit 091a122), which gave 557.8 ps and a window of +6.3 ps in
the tree-stage trial.

The setup miss is the selector's ``load_valid`` broadcast into lane 3,
the lane farthest from the sampler: 836 ps of data path through 16
repeaters, the last 327 ps from the record slice's AO21 across the long
wire to an ECO round's buffer at the lane pin. That buffer keeps the
pin's slew inside the lane views' axis, but it sits at the far end of the
wire, which the small AO21 then drives alone.

The port skew misses are 7 line-pair registers at FF, 52.5 ps against the
mean where 47.6 ps is allowed. The second round's own balance, which only
delays early registers, had them at 39.0 ps before its route.

A third round with a new route (about 75 minutes) did not fit in the
session after these results.
