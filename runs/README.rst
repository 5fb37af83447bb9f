.. ============================================================================
.. README.rst
.. Implementation runs and their figures
.. ============================================================================

=====================================
Euphonia-SPL Runs
=====================================

1. Runs
=======

Every run below was made with ``make`` targets of ``flow/flow.mk`` at a
fixed thread count, with the RTL of the working tree at the time given in
its record. Timing is taken at SS (slow) for setup and FF (fast) for hold,
with scan flops, clock gates, 5% derates (10% on the SRAMs), uncertainty
and ideal clocks (propagated from run lane-04 on), on estimated placement
or global-route parasitics, with the functional SDC unless the row says
otherwise. Figures of the top rest on the lane views and the typical-only
SRAM views, so they are estimates. Routed runs (lane-05 on) give the
sign-off command's own figures, on its own extraction.

The table lists each run and the stage it reached.

============ ===== ================= ========== ======== ========= ========== === ========== =======
Run          Level Stage reached     WNS (ps)   TNS (ps) Hold (ps) Overflow   DRC Cell area  Cells
============ ===== ================= ========== ======== ========= ========== === ========== =======
lane-00      lane  floorplan, failed -          -        -         -          -   -          30,582
                                                                                             (synth)
lane-01      lane  placement         +29.7      0        -6.9      not read   -   5,007 um2, 30,265
                                                                                  53.6%
lane-02      lane  placement         +13.1      0        -6.6      0          -   5,034 um2, 30,492
                                                                                  53.7%
top-01       top   global placement, -885.7     -112,720 -         -          -   -          49,862
                   repair stopped                                                            (synth)
top-02       top   placement, no     -293.8     -53,141  -73.2     1,572 (M3, -   8,667 um2, 53,436
                   setup repair                                    10 rounds)     71.8%
top-03       top   setup repair,     -1,308.4   -        -         -          -   -          -
                   stopped           (flow SDC)
lane-03      lane  placement         +112.0     0        -10.8     0          -   5,121 um2, 30,596
                                                                                  54.1%
top-04       top   placement, setup  -13.0      -19.4    -67.8     0          -   8,795 um2, 56,194
                   repair                                                         71.9%
top-05       top   global route of   -          -        -         0 (M8      -   -          -
                   top-04, M8 empty                                empty)
lane-04      lane  trial clock tree  -7.3       -15.7    met       0          -   -          -
                   and global route  (scan_en)           (margin
                   of lane-03                            5 ps)
top-06       top   trial clock tree  -127.3     -        -18.6     0          -   -          -
                   and global route  (gate               after
                   of top-04         enable)             12,263
                                                         buffers
lane-05      lane  GDS, sign-off     +54.7      0        -8.2      0          0   6,001 um2, 38,281
                   FAIL (4 checks)                                                58.7%
top-07       top   clock tree,       -          -        -         -          -   -          -
                   stopped (hold
                   buffers)
lane-06      lane  ECO of lane-05,   -          -        -         -          -   -          -
                   stopped in
                   detailed route
top-08       top   global route      -383.0     -32,102  -36.4     0          -   -          -
                   (own lane         (scan_out,          (after
                   trunk)            old                 10,464
                                     budget)             buffers)
lane-07      lane  GDS, sign-off     +53.1      0        -4.0      0          0   6,010 um2, 38,428
                   FAIL (1 miss,                                                  58.7%
                   3 stale rows)
lane-08      lane  ECO of lane-07,   -          -        -         -          -   -          -
                   stopped in
                   detailed route
top-09       top   detailed route    -55.4      -15,202  -28.9     214        -   -          -
                   of a congested    (after              (after    (allowed)
                   global route,     tree)               9,552
                   stopped                               buffers)
lane-10      lane  detailed route,   +13.8      0        -         0          0   -          -
                   finish not        (global                       (DRT)
                   ended             route)
top-10       top   placement,        -          -        -         -          -   -          -
                   failed (DPL-0033
                   on 117 taps)
top-11       top   placement         -135.2     -6,394   -         -          -   -          -
lane-11      lane  GDS, sign-off     +40.1      0        -0.5      0          0   6,011 um2, 38,444
                   OPEN (1 hold                                                   58.7%
                   miss), ECO
                   stopped
top-12       top   placement read,   -137.2     -20,279  -69.2     526        -   7,941 um2, 49,654
                   tree stopped                                    (trial)        71.3%
top-13       top   placement, skew   -138.2     -733     -69.1     -          -   -          -
                   pins moved
top-14       top   GDS, sign-off     -217.3     -        -54.3     0          0   9,354 um2, 65,027
                   FAIL (6 checks)                                                72.6%
top-15       top   detailed route,   -50.5      -16,273  -17.6     0          -   -          -
                   stopped (out of   (after              (after
                   memory)           tree)               10,711
                                                         buffers)
lane-12      lane  GDS, sign-off     +40.8      0        +2.0      0          0   6,011 um2  38,448
                   PASS (ECO)
top-16       top   GDS, sign-off     -79.4      -1,008   +10.4     0          0   9,840 um2, 71,551
                   FAIL (3 open                                                   71.4%
                   checks)
top-17       top   global route,     +0.1       0        -48.6     0          -   -          -
                   stopped           (after              (after
                                     tree)               global
                                                         route)
top-18       top   ECO on top-16,    -40.7      -362     -9.3      0          -   -          73,436
                   sign-off stopped                      (FF)
                   (2 checks fail)
top-19       top   second ECO,       -24.0      -55      -4.1      0          -   -          75,079
                   sign-off FAIL                         (FF)
                   (slack only)
top-20       top   VT swaps, GDS,    +6.3       0        +1.4      0          0   10,158 um2 75,079
                   sign-off PASS
lane-keyx-01 lane  detailed route,   +6.1       0        +4.9      0          0   -          44,785
                   finish not run    (global             (global
                                     route)              route)
lane-keyx-02 lane  first keyx ECO,   +41.1      0        -1.9      0          0   6,431 um2  -
                   sign-off FAIL
lane-keyx-03 lane  keyx ECO at own   +42.4      0        -0.8      0          0   6,446 um2  41,120
                   margins, FAIL
lane-keyx-04 lane  second keyx ECO,  +41.2      0        +5.6      0          0   6,511 um2, 42,011
                   sign-off PASS                                                  61.0%
top-keyx-01  top   keyx top, first   -50.3      -1,175   -23.8     0          0   10,132 um2 71,414
                   ECO round,                            (FF)
                   sign-off FAIL
lane-13      lane  rebuilt by make   +40.8      0        +2.0      0          0   6,011 um2  38,448
                   from an empty
                   build, sign-off
                   PASS
top-21       top   rebuilt by make,  -80.8      -839     -19.9     0          0   -          -
                   first ECO round,                      (FF)
                   timing checks
                   FAIL
lane-keyx-05 lane  rebuilt by make,  +42.4      0        -0.8      0          0   -          -
                   first ECO round;
                   second stopped
lane-14      lane  tree stage trial, -          -        +5.0      -          -   -          -
                   scan chains by                        (FF,
                   clock leaf                            after
                                                         repair)
lane-15      lane  rebuilt by make   +40.8      0        +2.0      0          0   6,011 um2  38,448
                   again, sign-off
                   PASS
top-22       top   rebuilt by make,  -9.3       -33.6    -6.2      0          0   -          78,227
                   two ECO rounds    (SS)                (FF)
                   and swaps,
                   sign-off FAIL
top-23       top   global-route      -          -        -         0          -   -          -
                   trial, M7 as top
                   layer
top-24       top   tree stage        -          -        -         -          -   -          -
top-25       top   rebuilt, gate     -14.9      -1,800   -11.3     0          15  -          -
                   clusters 25 um,   (global             (global
                   route stopped at  route)              route
                   15 violations                         repair)
                   trial, gate
                   clusters
lane-keyx-06 lane  keyx rebuilt by   +41.2      0        +5.6      0          0   -          -
                   make, sign-off
                   PASS
lane-16      lane  scan chains by    +47.9      0        -0.6      0          0   5,794 um2  -
                   clock leaf, first                     (FF)
                   ECO round,
                   sign-off FAIL
lane-17      lane  rebuilt by make,  +43.7      0        +0.06     0          0   5,796 um2  35,488
                   second ECO round,                     (FF)
                   sign-off PASS
top-26       top   rebuilt on        -23.8      -324.8   -27.3     0          -   -          -
                   lane-17's views,  (global             (FF,
                   lane-pin guides   route)              global
                   widened                               route)
top-27       top   tree stage        -15.7      -25.9    +5.0      -          -   -          -
                   trials on         (trial 8)           (trial 8,
                   top-26's                              2,613
                   placement                             buffers)
top-28       top   rebuilt with the  -          -        -         0          -   -          -
                   first leaf
                   balance (commit
                   339ed41), stopped
                   in detailed route
top-29       top   port-register     -41.5      -411.8   -34.4     0          4   -          -
                   leaves balanced,  (SS)                (FF)                     DRT
                   routed, partial
                   sign-off, no ECO
                   round
lane-18      lane  rebuilt from an   +43.7      0        +0.06     0          0   5,796 um2  35,488
                   empty build by                        (FF)
                   make, sign-off
                   PASS
top-30       top   make top-eco-vt   -45.5      -345.7   -43.6     0          4   9,320 um2  70,938
                   on lane-18's      (SS)                (FF)                     DRT
                   views, routed,
                   partial sign-off
                   before the ECO
                   rounds
lane-19      lane  rebuilt from an   +43.7      0        +0.06     0          0   5,796 um2  35,488
                   empty build by                        (FF)
                   make, sign-off
                   PASS
top-31       top   make top-eco-vt   -71.0      -977.6   -40.4     0          0   9,485 um2  61,016
                   with four         (SS)                (FF)
                   load_valid
                   copies, routed,
                   partial sign-off
                   before the ECO
                   rounds
top-32       top   make top-eco-vt   +3.0       0        -9.8      0          0   9,588 um2  64,182
                   from the tree     (SS)                (FF)
                   stage, split
                   tree nets,
                   capped wires,
                   both ECO rounds
                   and swaps, full
                   sign-off FAIL
                   (sampler logic
                   changed at the
                   tree stage)
top-33       top   make top-eco-vt   -          -        -         0          1   -          -
                   from the tree                                              DRT
                   stage with the
                   scan reorder
                   mended; routed,
                   extracted; first
                   ECO round not
                   finished
lane-keyx-08 lane  keyx lane in run  -          -        -         -          -   -          -
                   lane-19's
                   floorplan to
                   global route,
                   stopped in its
                   detailed route
lane-20      lane  make lane-views   -          -        -         0          0   -          -
                   from the tree
                   stage with the
                   scan reorder
                   mended; first
                   ECO round,
                   counts equal to
                   lane-19's;
                   second not
                   finished
============ ===== ================= ========== ======== ========= ========== === ========== =======

Cells exclude tap cells and macros. Cell area is the standard-cell area,
and the percentage the utilization of the core with the macros. On
placement rows hold is shown before any clock tree and has not been
repaired; rows that reach sign-off give its worst hold (FF for the lane,
SS for the top). The overflow of run top-12 is that of a trial global
route of ten rounds.

2. Records
==========

The records below explain each run that decided something.

================ ==============================================================
Record           Subject
================ ==============================================================
lane-00-macros   place_macro pushes north-row macros out of the core
lane-01-place    first lane placement, outline and worst paths
lane-01-abstract lane views need a trial clock tree
lane-02-place    scan enable timed in the flow and buffered
top-01-place     RSZ-2008 in timing-driven placement, test_mode in the flow SDC
top-02-place     top placed without setup repair, RTL paths, congestion
top-03-place     setup repair stalls on the scan enable at the core period
lane-03-place    lane on the pipelined RTL, views for the top
top-04-place     top with setup repair, scan enable to the host clock, M7
                 over the lanes
top-05-groute    top global route held to M2 to M7 with no overflow
lane-04-cts      hold margin and SRAM clock pins on the lane's clock tree
top-06-cts       top clock tree against the lane views, gate enable from
                 line_ready
lane-05-route    first routed lane and its sign-off run
top-07-cts       the top's tree balanced to the lanes, and an own lane trunk
top-08-cts       top tree with the lane trunk, global route, partial sign-off
lane-06-eco      first ECO round on the routed lane, DRT-1231 in the router
lane-07-route    lane rebuilt with the macro grid, its sign-off run
lane-08-eco      ECO on lane-07, DRT-1231 retry read from the log
top-09-route     top on the routed lane's views, global route overflow
lane-10-route    lane routed with the scan-input hold margin
top-10-place     hard channel blockages fail placement on taps
top-11-place     soft channel blockages, placement passes
top-12-place     setup misses of the placed top read: skew FIFO far from the
                 maps, stitched nets without repair
top-13-place     skew pins at the west end, repair after the stitch
lane-11-route    lane rebuilt and signed off OPEN, ECO margin
top-14-route     first routed top, GDS and full sign-off run
top-15-route     top on the routed lane's views, route stopped
lane-12-eco      ECO routed again from the guides, lane signed off
top-16-route     read-pointer copies, trunk fix, routed top and its sign-off
top-17-groute    head-flag change, port-register lists found every register,
                 stopped at global route
top-18-eco       first ECO round on the routed top of run top-16
top-19-eco       second ECO round, every check but slack passes
top-20-vt        threshold-voltage swaps, top signed off
lane-keyx-01     keyx lane in the base's floorplan, routed, finish not run
lane-keyx-02     keyx lane finished, first ECO at the base's margins, sign-off FAIL
lane-keyx-03     keyx lane ECO at its own margins, sign-off FAIL on 0.8 ps hold
lane-keyx-04     keyx lane second ECO round, signed off
top-keyx-01      keyx top from the base top's floorplan, routed, first ECO round
lane-13-rebuild  base lane made again from an empty build by make, signed off;
                 lane views without the clock port's driving cell
top-21-rebuild   base top made again from an empty build on the corrected views,
                 first ECO round, sign-off's timing checks
lane-keyx-05     keyx lane made again, first ECO round as run lane-keyx-03,
                 second round stopped for memory
lane-14-scan     scan chains ordered by clock leaf after the tree, trial
lane-15-rebuild  base lane made again from an empty build, signed off
top-22-rebuild   base top made again from an empty build, closure stages
top-23-layers    why the global router gave M7 no capacity over the lanes
top-24-tree      why the register tree came out at 742 ps
lane-keyx-06     keyx lane made again from an empty build, signed off
top-25-tree      gate clusters of 25 um; top routed to 15 violations at the lane pins
lane-17-eco2     base lane with scan chains by clock leaf and two ECO rounds, signed off
top-26-route     top on run lane-17's views; guides at the lane pins widened
top-27-tree      what makes the top's port registers late; scan order and leaf
                 balance trials at the tree stage
top-29-route     top with its port-register leaves balanced, routed to 4
                 violations, partial sign-off
lane-18-rebuild  base lane made again from an empty build, signed off
top-30-route     base top by make top-eco-vt, routed to 4 violations at lane
                 edges, partial sign-off, M7 guides widened for its ECO round
lane-19-rebuild  base lane made again from an empty build, signed off
top-31-route     base top with four load_valid copies; clock nets through the
                 channels between lanes; both ECO rounds, partial sign-off
top-32-route     base top with split tree nets and wires capped at 100 um;
                 late port-register leaf; M6 short at a lane edge, keep-out;
                 both ECO rounds, corner buffer, full sign-off; the scan
                 reorder that changed the sampler's logic
top-33-rebuild   base top and lane made again from the tree stage with the
                 scan reorder mended
release-1.0      release runs of both revisions
================ ==============================================================
