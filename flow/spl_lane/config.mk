# ============================================================================
# config.mk
# ORFS settings for the spl_lane partition
# ============================================================================

SPL_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export SPL_ROOT

export PLATFORM    = asap7
export DESIGN_NAME = spl_lane

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES ?= $(sort $(wildcard $(SPL_ROOT)/rtl/lane/*.v)) \
                        $(sort $(wildcard $(SPL_ROOT)/rtl/common/*.v))
export SDC_FILE               = $(SPL_ROOT)/constraints/spl_lane_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 952

SPL_MACROS = fakeregfile_64x64 fakeram7_128x64 fakeregfile_128x64 fakeram_256x128

export ADDITIONAL_LEFS = $(foreach m,$(SPL_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SPL_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Corners and cells
# ----------------------------------------------------------------------------

export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT      = LVT RVT SLVT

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

export DIE_AREA             = 0 0 150.12 150.12
export CORE_AREA            = 1.08 1.08 149.04 149.04
export MACRO_PLACEMENT_TCL  = $(SPL_ROOT)/flow/scripts/lane_macros.tcl
export IO_CONSTRAINTS       = $(SPL_ROOT)/flow/scripts/lane_pins.tcl
export POST_FLOORPLAN_TCL   = $(SPL_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export PDN_TCL              = $(SPL_ROOT)/flow/scripts/lane_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_RESIZE_TCL       = $(SPL_ROOT)/flow/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(SPL_ROOT)/flow/scripts/detail_place_done.tcl
export SETUP_SLACK_MARGIN    = 0
export HOLD_SLACK_MARGIN     = 5
export SKIP_REPORT_METRICS  ?= 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Timing is repaired in POST_CTS_TCL, after the SDC is read again with the
# built tree, so that the port budgets count from the real mean arrival.
export PRE_CTS_TCL            = $(SPL_ROOT)/flow/scripts/cts_prepare.tcl
export POST_CTS_TCL           = $(SPL_ROOT)/flow/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SPL_FLOW_SDC           = $(SDC_FILE)

# Placement stitches the chains before the tree exists, and hold repair
# then buffered 3,174 scan inputs between neighbours on different leaves
# (run lane-14). Each chain is ordered by clock leaf once the tree is built.
export SPL_SCAN_LEAF_ORDER    = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Repair buffers from global route and the fill cells arrive after the last
# global_connect, so the final database is tied to the supplies again.
export PRE_FINAL_REPORT_TCL = $(SPL_ROOT)/flow/scripts/supply_connect.tcl
