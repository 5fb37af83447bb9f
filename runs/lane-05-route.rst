.. ============================================================================
.. lane-05-route.rst
.. First routed lane and its first full sign-off run
.. ============================================================================

==========================================
Run lane-05: lane to GDS and full sign-off
==========================================

The lane was built from a clean build folder with ``make lane-views`` on
8 threads with the flow of commit 27949c2 (the final supply connection of
commit 8940ad6 was in place when the finishing stage ran): synthesis, floorplan, placement with the scan
chains stitched after detailed placement, clock tree with the SRAM clock
pins hung on register leaves, global and detailed route, fill, GDS and
the three views. The stitch gave 8 chains of 1,042 and 1,043 flops
(13,440 um of chain wire). Hold repair after the tree inserted 5,709
buffers (area +3.4%), most of them on scan inputs::

    [INFO RSZ-0046] Found 3689 endpoints with hold violations.
        0 |  0 |    0 | 0 | +0.0% | -101.663 | -39677.891 | u_classify.u_tree_sram.level6_data[57]$_DFF_P_/SI
    final |  0 | 5709 | 0 | +3.4% |    5.001 |      0.000 | u_classify.u_tree_flops.u_level4.g_node[11].splitter[18]$_DFF_P_/SI

Global route had no overflow (18.1% of the resources used). Detailed
routing took about 50 minutes and ended clean::

    Completing 100% with 6328 violations.   (iteration 0)
    Completing 100% with 698 violations.    (iteration 1)
    Completing 100% with 398 violations.    (iteration 2)
    Completing 100% with 0 violations.

``signoff run signoff/spl_lane.toml`` (8 cores, 22 minutes) then gave
``SIGNOFF FAIL`` with four failing checks and every other check passed::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[1], ...
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.008157 ns (at least 0), u_store.u_state.stage_data[89]$_DFF_P_/QN
                 to u_store.u_staging.u_bank1.u_macro/wd_in[89]; 21 of 17646 endpoints miss
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 102.66 ps (at most 60), u_classify.word_data[681]$_DFF_P_/CLK; 9 of 8339 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.9597 % (at most 1), 12.3 mV at u_classify.u_tree_sram.u_level6.u_macro (99.78, 134.928)
            fail drop/VSS: 1.9127 % (at most 1), 12.1 mV at u_classify.u_tree_sram.u_level6.u_macro (99.78, 134.928)

The table gives the main figures of the run.

=============================== ==================================
Figure                          lane-05
=============================== ==================================
Setup slack, SS                 +54.7 ps (func), +5,421 ps (shift)
Hold slack, FF                  -8.2 ps, 21 SRAM data inputs
Clock latency, skew (SS)        327 ps, 71 ps
Port register skew              21 ps
Clock pin slew, TT              102.7 ps (limit 60)
Static IR drop, SS              1.96% VDD, 1.91% VSS (limit 1%)
Power, SS, workload             62.8 mW (50.1 mW SRAM, estimate)
Cells                           30,845 synthesized, 38,281 placed
Utilization                     58.7%
DRC, router                     0 violations
=============================== ==================================

Causes and fixes:

- The seven scan outputs are driven by the last flop of their chain, since
  the stitch removed the tie cell that stood there. ``flow/scripts/eco.tcl``
  puts a buffer on each such output port.
- The 21 hold misses are data inputs of one staging SRAM, whose typical-only
  view carries a 10% derate. The flow's own extraction read the worst of
  them 3 ps worse than sign-off (-11.3 ps), and the flow repaired hold with
  a 5 ps margin on placement parasitics. The ECO repairs hold again on the
  extracted parasitics.
- The nine clock pins are the far end of one register leaf. The ECO gives
  every register over 54 ps at TT a buffer of its own at the centre of its
  group.
- The drop is worst at the level 6 register file, in the middle of the
  north macro row, where the M5 straps over the macros are the only path
  from the M6 pins to the macros' M4 rails. This needs a stronger grid over
  the macros and a new lane run, and is open.

Not checked in this run: the DRC deck ran on 52 of the die's 256 windows,
as the command draws them.
