.. ============================================================================
.. implementation.rst
.. Floorplan, clocking, power grid and constraints
.. ============================================================================

=====================================
Euphonia-SPL Implementation
=====================================

1. Levels and outlines
======================

The lane partition ``spl_lane`` is hardened once and placed four times in
``spl_top`` (``u_lane0`` to ``u_lane3``). Both levels are built with
OpenROAD-flow-scripts on the ASAP7 PDK, with the team's own hooks for
synthesis, scan, macros, pins and the power grid. The flow is described in
section 6.

1.1 Lane outline
----------------

The lane core is square and sized for 55% utilization with the late change
included. The cell area comes from the first synthesis of the base
revision, to which the scan flops and the 8% of the late change are added.
The table shows the derivation.

=============================================== ============ ===========
Item                                            Count        Area (um2)
=============================================== ============ ===========
fakeram_256x128, 16.72 x 84.0 um                4            5,617.9
fakeregfile_64x64, 8.36 x 28.0 um               2            468.2
fakeram7_128x64, 16.72 x 21.6 um                1            361.2
fakeregfile_128x64, 8.36 x 33.6 um              1            280.9
Standard cells after synthesis                  30,582       4,430.4
Scan flops in place of plain flops (0.073 each) 8,096        590.2
Late change, 8% of the cell area                             401.6
Total                                                        12,150.4
Core at 55%                                                  22,092
Core chosen, 149.04 x 149.04 um                              22,213
=============================================== ============ ===========

The chosen core gives 54.7% with the late change. The first placement of
the base revision, with its repair buffers, reached 53.6% (run lane-01).
The pipelined revision with ``HEAVY_KEYS`` at 4 and a three-entry output
buffer has 30,845 cells (4,368 um2) after synthesis and reached 54.1% when
placed (run lane-03), so the outline still holds the late change. The
core side is a whole number of sites (0.054 um) and rows (0.27 um). The die adds
a margin of 1.08 um on every side for the pins, so the lane die is
150.12 x 150.12 um.

1.2 Top outline
---------------

The top stacks the four lanes in one column between a west and an east
column. The table gives the parts of the top core.

=========================== =========== ====================================
Part                        Size (um)   Contents
=========================== =========== ====================================
West column                 36.0        Input register slices, sampler
                                        SRAMs, sorter, selector, control
Lane column                 150.12      Four lanes
East column                 29.988      Pair arbiters, final arbiter,
                                        line output buffer
North band                  10.8        Host-clock logic, skew report
Channels between lanes      3 x 10.8    Lane-to-lane wiring
South band                  10.8        Scan port wiring
=========================== =========== ====================================

The top core is therefore 216.108 x 654.48 um and the die
218.268 x 656.64 um. The channels stay below the 12 um that the
specification allows.

2. Floorplan
============

2.1 Lane macros
---------------

Every macro has its signal pins on the west edge (M4), so a macro placed R0
faces west and one placed MY faces east. Each pair of macros is mirrored
about a 20 um channel that holds the logic between the two pin edges, and
the backs of neighbouring pairs abut. A 20 um channel keeps 16 um of rows
between the 2 um row halos, which is above the 14 um that a row needs to
receive a tap cell. The script ``flow/scripts/lane_macros.tcl`` finds the
macros by master name and places them as listed below (lower-left corner
in lane coordinates). Level 5 and level 6 face channel A, level 7 and the
state file face channel B, and the bank pairs (0, 1) and (2, 3) each face
their own channel. The north-row macros lie one M4 track (48 nm) or less
below the core top, because ``place_macro`` snaps their pins to tracks.

=============================== ================== ====== ======= =======
Macro (instance below u_macro)  Master             Orient x (um)  y (um)
=============================== ================== ====== ======= =======
u_classify.u_tree_sram.u_level5 fakeregfile_64x64  MY     67.240  121.008
u_classify.u_tree_sram.u_level6 fakeregfile_64x64  R0     95.600  121.008
u_classify.u_tree_sram.u_level7 fakeram7_128x64    MY     103.960 127.440
u_store.u_state.u_state_rf      fakeregfile_128x64 R0     140.680 115.440
u_store.u_staging.u_bank0       fakeram_256x128    MY     20.160  1.104
u_store.u_staging.u_bank1       fakeram_256x128    R0     56.880  1.104
u_store.u_staging.u_bank2       fakeram_256x128    MY     73.600  1.104
u_store.u_staging.u_bank3       fakeram_256x128    R0     110.320 1.104
=============================== ================== ====== ======= =======

The 22 um east column beside the bank holds the line output register next
to the line pins. The flop tree sits in the west third, and the state and
drain logic in the band between the tree row and the bank.

2.2 Lane pins
-------------

Pins are placed by ``flow/scripts/lane_pins.tcl`` in the regions below,
counted from the south-west corner of the die. Horizontal pins are on M4
and vertical pins on M5.

==================================== ====== ====================================
Pins                                 Edge   Region (um)
==================================== ====== ====================================
core_clk                             west   middle of the edge, 1 um window
rec_valid, rec_cfg, rec_ready,       west   1 to 31 above the middle, in order
rec_data[127:0]
core_rst_n                           west   1 to 6 below the middle
scan_en, scan_in[7:0], scan_out[7:0] west   5 to 30
line_valid, line_ready,              east   2 to 62, in order
line_data[511:0], line_bucket[7:0],
line_fill[1:0]
skew_valid, skew_bucket[7:0],        north  20 to 50
skew_heavy
==================================== ====== ====================================

Because lanes 1 and 3 are mirrored about the x axis in the top, the line
pins of each pair of lanes face the channel between the two lanes.

2.3 Top placement
-----------------

``flow/scripts/top_macros.tcl`` places lane 0 at the north, below the north
band, and the other lanes below it with a 10.8 um channel each. Lanes 0
and 2 are placed R0 and lanes 1 and 3 MX. Each sampler SRAM
(fakeram_256x64) is placed MY against the west edge of the core, beside the
lane whose record slot feeds it, in the half of the lane's height away from
the lane's record pins. Between the SRAM and the lane 15 um of rows remain.

The top pins are placed by ``flow/scripts/top_pins.tcl``. The record data
pins of slot p lie on the west edge within the height of lane p, the clock,
reset and record control pins at the middle of the west edge (the channel
between lanes 1 and 2), the line pins within 35 um of the middle of the
east edge, the host clock, the skew port and the host scan chain's pins in
the middle of the north edge, and the other scan pins along the south edge.

3. Clocking
===========

The clocks are listed below. The SDC clock names equal the port names in
both modes.

========== ========= ============ ============= ==========================
Clock      Period    Shift mode   Uncertainty   Entry
========== ========= ============ ============= ==========================
core_clk   952 ps    10,000 ps    30 ps, 8 ps   top west edge, middle;
                                                lane west edge, middle
host_clk   2,500 ps  10,000 ps    75 ps, 8 ps   top north edge
========== ========= ============ ============= ==========================

Every clock gate is the wrapper ``spl_clock_gate``, which synthesis maps to
ICGx1_ASAP7_75t_R (``ENA`` from ``enable``, ``SE`` from ``test_enable``).
Synthesis gives 45 gates in the lane and 28 in the top. The clock
tree is not built yet, so the placement figures of the runs are taken with
ideal clocks.

4. Power grid
=============

The lane grid runs from M1 to M6 and the top grid to M7. The table gives
the straps.

====== ========== ========= ========= ========= ===============================
Layer  Direction  Width     Pitch     Level     Use
====== ========== ========= ========= ========= ===============================
M1     horizontal 0.018 um  0.54 um   both      cell rails
M2     horizontal 0.018 um  0.54 um   both      cell rails
M5     vertical   0.12 um   5.4 um    both      over the SRAMs, onto their M4
                                                rails
M6     horizontal 0.288 um  5.4 um    both      lane supply pins
M7     vertical   0.544 um  10.8 um   top       across the lanes, onto their
                                                M6 pins
====== ========== ========= ========= ========= ===============================

The M5 straps run over every SRAM and connect to its M4 supply rails with
a 2 um halo. The top's M5 and M6 straps stop at the lane edges, so only
M7 crosses a lane. The M6 to M7 vias use a cut pitch of 0.08 um, because
the default pitch of pdngen leaves 34 nm between cuts where the PDK asks
for 45 nm. The static IR-drop limit of 3% per rail is shared as 1% in the
lane and 2% in the top.

5. Constraints
==============

5.1 Files and modes
-------------------

Each level has one SDC file per mode. The functional mode holds
``scan_en`` (and at the top ``test_mode``) at 0 by case analysis, and the
shift mode holds them at 1 with both clocks at 10 ns. The flow reads a
third file that sources the functional one and times ``scan_en`` as an
input with a 400 ps delay, because repair leaves a constant net without
buffers and the scan paths need hold repair. At the top these paths get
ten core cycles, because a tree across the 650 um die cannot reach 11,000
scan flops in one. Its paths to the host-clock flops get the same bound
through a ``set_max_delay`` from the port, which overrides the core-to-host
bound of the functional SDC. ``test_mode`` stays at 0 in the flow, since it never
switches at speed.

=========== ============================== ============================== ==============================
Level       Functional                     Shift                          Flow
=========== ============================== ============================== ==============================
spl_lane    constraints/spl_lane_func.sdc  constraints/spl_lane_shift.sdc constraints/spl_lane_flow.sdc
spl_top     constraints/spl_top_func.sdc   constraints/spl_top_shift.sdc  constraints/spl_top_flow.sdc
=========== ============================== ============================== ==============================

Every port has a BUFx2_ASAP7_75t_R driver and every output a 5 fF load.
Cell and net delays carry a 5% derate, early and late. The SRAM views are
typical only, so their cell delays carry 10%. Port delays count from the
mean clock arrival at the registers (``at_mean_arrival``).

5.2 Top port budgets
--------------------

The budgets of the record, line and skew ports are the specification's
and apply as input and output delay, with a minimum of 0. The scan ports
carry data only in shift mode, where every port has 4 ns at the 10 ns
shift clock. In the functional mode the core scan ports keep their paths
with a nominal outside budget of 50 ps, because a lane's chains end at its
west pins up to 600 um from the south edge (run top-08).

========================================= ========= ==========
Ports                                     Clock     Budget
========================================= ========= ==========
rec_valid, rec_data, rec_keep, rec_cfg,   core_clk  430 ps
rec_ready
line_valid, line_ready, line_data,        core_clk  620 ps
line_bucket, line_lane, line_fill
skew_valid, skew_ready, skew_data         host_clk  1,250 ps
scan_in, scan_out (core chains)           core_clk  50 ps
scan_in[8], scan_out[8] (host chain)      host_clk  1,000 ps
========================================= ========= ==========

``line_ready`` leaves 302 ps after the budget and the setup uncertainty to
reach the valid flags and the read pointer of the output buffer, and ``skew_ready``
leaves 1,175 ps to reach the host output register.

5.3 Lane port budgets
---------------------

Every lane port is registered inside the lane except ``line_ready``, and
the top registers each lane port in a unit next to it, so each budget
splits one register-to-register path of 922 ps (the period less the setup
uncertainty). The external part, which the top must meet, is the delay in
the lane SDC.

============================ ===== ========= ========= ==========================
Ports                        Dir   Top side  Lane side Top end of the path
============================ ===== ========= ========= ==========================
rec_valid, rec_cfg,          in    400 ps    522 ps    input register slice in
rec_data                                               the west column, facing
                                                       the lane
rec_ready                    out   600 ps    322 ps    ready collection and the
                                                       rec_ready register at mid-
                                                       height, up to 320 um away
line_valid, line_data,       out   500 ps    422 ps    pair arbiter in the east
line_bucket, line_fill                                 column at the pair's
                                                       channel
line_ready                   in    300 ps    622 ps    pair arbiter register;
                                                       inside, the pop of the
                                                       two-entry output buffer
skew_valid, skew_bucket,     out   600 ps    322 ps    skew maps at the north
skew_heavy                                             end, up to 480 um away
core_rst_n                   in    400 ps    522 ps    core reset synchronizer,
                                                       then the lane's reset
                                                       fan-out
scan_in, scan_out            both  400 ps    522 ps    scan wiring in the west
                                                       column
============================ ===== ========= ========= ==========================

In the shift mode every lane port has 4,000 ps of the 10,000 ps period
outside the lane.

5.4 Exceptions
--------------

The design has no clock groups and no blanket false paths. The
exceptions are listed below, each with its reason beside it in the SDC.

======================================= ============================== ======================
Exception                               Paths                          Bound
======================================= ============================== ======================
``set_max_delay -ignore_clock_latency`` core_rst_n to its synchronizer 952 ps (shift 10 ns)
and ``set_false_path -hold``
same                                    host_rst_n to its synchronizer 2,500 ps (shift 10 ns)
same                                    core_clk to host_clk and back  952 ps (shift 10 ns)
                                        (skew FIFO pointers, reset
                                        handshake)
======================================= ============================== ======================

6. Flow
=======

The flow is run by ``make`` targets in ``flow/flow.mk`` (``lane-synth``,
``lane-floorplan``, ``lane-place``, ``lane-cts``, ``lane-route``,
``lane-finish``, ``lane-views`` and the same stages of ``top-``), each of
which calls OpenROAD-flow-scripts with the level's ``flow/LEVEL/config.mk``.
Every stage saves its database under ``build/flow/LEVEL/results``, and a
later stage restarts from the saved one. A stage runs again only when the
content of one of its inputs, or the stamp of an earlier stage, has changed
(``flow/stage.sh``), because a fresh checkout gives every file a new date.
The stamp also covers the command line, so a run at another thread count
starts again. ``LANE_AS_BUILT=1`` runs the top's stages on the lane views
as they stand, without bringing the lane's stages up to date first.
The thread count is fixed by ``NUM_CORES`` (8 unless given). The settings
that differ from the platform's are listed below by stage.

============ ============================================ =====================
Stage        Setting                                      Reason
============ ============================================ =====================
synthesis    CORNER = WC, SYNTH_ARGS = -noabc, empty      fast adders and
             ADDER_MAP_FILE, ASAP7_USE_VT = LVT RVT SLVT  paths at SS
synthesis    DONT_USE_CELLS adds DFFHQx4 (command line)   no scan twin
synthesis    SYNTH_CANONICALIZE_TCL maps spl_clock_gate   gates seen by the
             to ICGx1 (flow/cells/spl_clock_gate_map.v)   clock tree
synthesis    top: SYNTH_BLACKBOXES = spl_lane             netlist without the
                                                          lane views
floorplan    POST_FLOORPLAN_TCL = scan_swap.tcl           scan cost from the
                                                          first placement
floorplan    MACRO_PLACEMENT_TCL, IO_CONSTRAINTS, PDN_TCL sections 2 and 4
placement    CORNERS = slow fast, PLACE_DENSITY = 0.60    both corners timed
placement    POST_RESIZE_TCL = place_repair.tcl           setup repair before
                                                          legalization
placement    top: GPL_TIMING_DRIVEN = 0                   RSZ-2008 on scan_en
                                                          (run top-01)
placement    POST_DETAIL_PLACE_TCL = detail_place_done    chains by location,
             .tcl (scan_stitch.tcl, supply_connect.tcl)   new buffers on the
                                                          supplies
clock tree   PRE_CTS_TCL = cts_prepare.tcl                SRAM clock pins off
                                                          the macro tree
clock tree   SKIP_CTS_REPAIR_TIMING = 1, POST_CTS_TCL =   port budgets from
             cts_repair.tcl (port_leaves.tcl)             the built tree
clock tree   HOLD_SLACK_MARGIN = 5                        over the 8 ps hold
                                                          uncertainty (run
                                                          lane-04)
clock tree   top: CTS_ARGS with                           gate tree short,
             -macro_clustering_max_diameter 25            gated and ungated
                                                          registers balanced
                                                          (runs top-24,
                                                          top-25)
clock tree   SPL_SCAN_LEAF_ORDER = 1                      chains by clock leaf
             (scan_leaf_order.tcl)                        (runs lane-14,
                                                          top-27)
clock tree   top: POST_CTS_TCL = top_cts_repair.tcl       port registers near
             (top_leaf_balance.tcl, then cts_repair.tcl)  the mean (run
                                                          top-27)
routing      top: MAX_ROUTING_LAYER = M7, FASTROUTE_TCL   M7 usable over the
             and PRE_GLOBAL_ROUTE_TCL = top_fastroute.tcl lanes (run top-23)
routing      top: PRE_DETAIL_ROUTE_TCL =                  no signal above M7;
             top_detail_route.tcl (M2 to M7, lane-pin     lane pins reached
             guides widened at the lane edges)            from outside the
                                                          lane (run top-26)
============ ============================================ =====================

The top routes signals on M2 to M7, as its limit requires. The lanes hold
M1 to M6, so a top net crosses a lane only vertically on M7 and turns in
the channels and bands. The global router copies a block's obstructions
on the layer below its top layer onto the top layer, so the lanes' M6
obstruction left M7 without capacity over the lanes (run top-23).
``flow/scripts/top_fastroute.tcl`` therefore shows the lane master to the
global router as a standard cell for the length of each global route. Its
M1 to M6 obstructions still hold, and M7 keeps its capacity over the
lanes. Taken for a standard cell, though, a lane gets via stacks from its
M4 pins up to M7 inside the routing cell that straddles its edge, where
only 54 nm lie outside its obstruction, and the detailed router left
spacing violations there (run top-26, section 1).
``flow/scripts/top_detail_route.tcl`` therefore widens every guide of a
lane-pin net that crosses the lane edge beside the pin by one routing cell
away from the lane, and holds the detailed router to M7 as well.

The scan swap replaces every DFFHQN flop by the SDFH flop of the same
drive, in odb, because ``scan_replace`` crashes on ASAP7. After detailed
placement, ``flow/scripts/scan_stitch.tcl`` stitches the flops of each
clock domain into chains of equal length by location. The domain of a flop
is found by tracing its clock back through clock gates and buffers to the
clock port. The flops of a domain are cut into strips along the die edge
that holds the domain's scan pins (the top's host chain has its pins on the
north edge, beside the host logic), and each chain runs out along one half of its strip and
back along the other. A synchronizer's first stage is always followed by
its own second stage, so the first stage drives nothing else. The tie cell
that held each ``scan_out`` low is removed.

The clock tree is built by the flow's ``clock_tree_synthesis`` on M5 wire
estimates. The tree builder would put the SRAM clock pins on a macro tree
of their own and clock them well ahead of their registers, so
``cts_prepare.tcl`` takes each SRAM clock pin off its net and
``cts_repair.tcl`` hangs it on the leaf of its nearest register once the
tree is built. The flow SDC is then read again, so that the port budgets
count from the mean register arrival of the built tree. ``port_leaves.tcl``
moves every register on a port path whose arrival lies more than 15 ps
from that mean, at either corner, to the leaf of its own branch that lies
nearest the mean. Setup and hold are then repaired at both corners. The
lanes stay on the top's tree, whose builder balances them with the
insertion delay that their views give.

At the top, the builder's own repair of long clock wires, made after its
balance, leaves the leaves at the ends of the west column and the read
pointer copies in the east column up to 70 ps after the mean at SS (run
top-27). Before the steps above, ``top_leaf_balance.tcl`` feeds each leaf
that clocks a record-input or line-output port register and lies more
than 15 ps off its clock's mean from a short chain of BUFx24 feed buffers
beside a tap net of its own branch (the same clock gate, or the free
tree), chosen with a delay model (25.3 ps a feed buffer, 0.3 ps a micron
of wire) and corrected over four passes by the error measured on the leaf.
A leaf that ends worse than a state it had goes back to that state. Only
these leaves are fed: a leaf fed from a distant tap shares less clock path
with its neighbours, and the timer's reconvergence credit shrinks with
it, so a balance of every leaf raised the hold buffers.

``scan_leaf_order.tcl`` then orders each chain by clock leaf: the leaves
of a chain are visited by nearest neighbour from the scan input and the
path is shortened by 2-opt with the scan output as its end, so that
neighbours in a chain share a leaf wherever they can. At the top it skips
the chains that enter a lane (the lane's own), keeps each synchronizer's
first stage right ahead of its second stage, and removes the link buffers
of placement repair that the new order leaves driving nothing. At a scan
output it moves the input of the first buffer behind which every net serves
the port alone, so that a repair buffer that also feeds logic keeps its
source (run top-32 moved such a buffer and changed a sampler's logic;
``make check-scan-order`` holds the case).

The lane views for the top (``make lane-views``) are written from the
routed lane and its own parasitics, in one session per corner (slow, fast,
typical), because a session with several corners loaded gives the fast
view the slow clock-to-output. The views are written without a driving
cell on the clock port, since ``write_timing_model`` would fold it into
every arc. Continuous integration writes the views from the placed lane
instead, with a trial clock tree built in the session and not saved, since
the single clock net of the placed lane would otherwise give the model a
clock insertion of 5 to 9 ns. Top figures that rest on those views are
estimates.

The continuous integration step ``make ci-flow`` synthesizes and places
the lane from a clean build, then fails on an unconstrained endpoint, an
SDC object that matches nothing, a macro that is not fixed, not R0 or MY,
off the grid, outside the core or overlapping another, a placement
violation, or an unconnected supply pin or grid
(``flow/scripts/check_placed.tcl``). It then writes the lane views,
synthesizes the top, and runs the early sign-off checks on the placed
lane and on the top's netlist.
