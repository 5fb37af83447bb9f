# ============================================================================
# config.mk
# ORFS settings for the spl_top level
# ============================================================================

SPL_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export SPL_ROOT

export PLATFORM    = asap7
export DESIGN_NAME = spl_top

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The lane RTL is read for its ports only and kept as a black box, so the
# top's netlist does not wait for the lane's views. Placement then takes
# the lane from its LEF and Liberty views.
export VERILOG_FILES ?= $(sort $(wildcard $(SPL_ROOT)/rtl/top/*.v)) \
                        $(sort $(wildcard $(SPL_ROOT)/rtl/lane/*.v)) \
                        $(sort $(wildcard $(SPL_ROOT)/rtl/common/*.v))
export SYNTH_BLACKBOXES       = spl_lane
export SDC_FILE               = $(SPL_ROOT)/constraints/spl_top_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 952

LANE_VIEWS  = $(SPL_ROOT)/build/flow/views
SRAM_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
LANE_MACROS = fakeregfile_64x64 fakeram7_128x64 fakeregfile_128x64 fakeram_256x128

# The lane's own macros are read in synthesis only, so that the lane RTL
# elaborates before it is made a black box.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(LANE_VIEWS)/spl_lane.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(foreach m,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Corners and cells
# ----------------------------------------------------------------------------

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/spl_lane_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/spl_lane_fast.lib
export ASAP7_USE_VT    = LVT RVT SLVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export SYNTH_CANONICALIZE_TCL = $(SPL_ROOT)/flow/scripts/synth_clock_gates.tcl
export SPL_CLOCK_GATE_MAP     = $(SPL_ROOT)/flow/cells/spl_clock_gate_map.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DIE_AREA             = 0 0 218.268 656.64
export CORE_AREA            = 1.08 1.08 217.188 655.56
export MACRO_PLACEMENT_TCL  = $(SPL_ROOT)/flow/scripts/top_macros.tcl
export IO_CONSTRAINTS       = $(SPL_ROOT)/flow/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL   = $(SPL_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export PDN_TCL              = $(SPL_ROOT)/flow/scripts/top_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The top's cells fill about a fifth of the area outside the lanes, but at a
# target density of 0.60 the placer packed them into clusters at 60%, and
# hold repair then put 10,900 buffers among them (run top-09, 9,140 um2 of
# cells after the clock tree). The detailed router ended its first pass
# with 27,230 violations, most of them on M2 and M3. A target of 0.40
# leaves room for the hold buffers beside their registers.
export PLACE_DENSITY         = 0.40

# Timing-driven global placement stops with RSZ-2008 (wire step options
# empty) while it buffers the scan_en net, whose 11,000 loads include the
# lane pins. The top is placed for wire length, and repair after global
# placement buffers that net without trouble.
export GPL_TIMING_DRIVEN     = 0
export POST_RESIZE_TCL       = $(SPL_ROOT)/flow/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(SPL_ROOT)/flow/scripts/top_place_done.tcl
export SETUP_SLACK_MARGIN    = 0
export HOLD_SLACK_MARGIN     = 5
export SKIP_REPORT_METRICS  ?= 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The lanes stay on the core tree, whose builder reads their insertion delay
# from the lane Liberty views. Timing is repaired in POST_CTS_TCL once the
# SDC is read again with the built tree; the top's hook first takes the
# tree's off-mean leaves to the mean (top_leaf_balance.tcl).
export PRE_CTS_TCL            = $(SPL_ROOT)/flow/scripts/cts_prepare.tcl
export POST_CTS_TCL           = $(SPL_ROOT)/flow/scripts/top_cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SPL_FLOW_SDC           = $(SDC_FILE)

# The 32 clock gates get a tree of their own, for which the tree builder
# chose a cluster diameter of 300.2 um in run top-21. That tree came out
# with 610 um of average sink wire, and the latency balance put eight delay
# buffers ahead of the register tree to match it (742 ps of insertion at
# SS). Clusters of at most 50 um brought the registers to 558 ps on that
# placement (run top-24), but on the placement of run top-25 (lane views of
# run lane-16) the same setting gave 720 ps, 40 delay buffers and gated
# registers 66 ps (SS) and 54 ps (FF) later on average than ungated ones,
# with scan-input hold at -99.9 ps at FF that repair after the tree could
# not mend. On that placement, tree stage only: 25 um gave 530 ps, gated
# less ungated +14.4 ps (SS) and -0.3 ps (FF), gated registers within
# 508-576 ps at SS; 100 um gave 564 ps and +58.0/+33.7 ps. The builder's
# tree for the gates thus varies with the placement, and the setting is
# checked on each new placement (runs/top-25-tree.rst).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -macro_clustering_max_diameter 25

# Placement stitches the chains before the tree exists: of the 8,733 hold
# buffers in the tree stage's database of run top-26, 4,338 sat on scan
# inputs between neighbours on different leaves, as on the lane (run
# lane-14). Each top chain is ordered by clock leaf once the tree is built
# (the lane chains are the lanes' own).
export SPL_SCAN_LEAF_ORDER    = 1

# Hold repair after the tree needed more than the default fifth of the
# instance count in buffers (RSZ-0060 at 12,619 in run top-07).
export SPL_REPAIR_ARGS        = -max_buffer_percent 30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The global router takes the lanes' M6 obstructions onto its top layer, so
# top_fastroute.tcl shows the lane master to it as a cell (M7 over the lanes).
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export FASTROUTE_TCL        = $(SPL_ROOT)/flow/scripts/top_fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(SPL_ROOT)/flow/scripts/top_fastroute.tcl

# With the routed lane's abstract, global route left 214 overflows in the
# channel between lanes 0 and 1, where the placer put the line-pair logic,
# and along the lanes' east edges (run top-09). The detailed router is left
# to clear them, since it sees the layers' full capacity.
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
                             -allow_congestion

# Repair after global route took 57 minutes at the top (run top-08), and
# the top's remaining misses are listed from its sign-off run instead.
export SKIP_INCREMENTAL_REPAIR = 1

# Slew and capacitance are still repaired after global route, without
# timing repair, for the 334 slew misses that sign-off read on run top-14.
export POST_GLOBAL_ROUTE_TCL   = $(SPL_ROOT)/flow/scripts/top_grt_repair.tcl

# The flow's parasitic estimate is optimistic on the long wires of the east
# column: repair after global route of run top-15 found 5 slew misses,
# where sign-off of the routed run top-14 read 334 (0.46 ns against 0.32).
# Slew and capacitance are repaired to 80% of their limits.
export SLEW_MARGIN             = 20
export CAP_MARGIN              = 20

# The detailed router takes its layers from set_routing_layers, since its
# own layer options are deprecated (DRT-0509, run lane-06).
export PRE_DETAIL_ROUTE_TCL = $(SPL_ROOT)/flow/scripts/top_detail_route.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Repair buffers from global route and the fill cells arrive after the last
# global_connect, so the final database is tied to the supplies again.
export PRE_FINAL_REPORT_TCL = $(SPL_ROOT)/flow/scripts/supply_connect.tcl
