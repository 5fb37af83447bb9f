# ============================================================================
# keyx.mk
# Lane implementation of the revision keyx
# ============================================================================

# The keyx lane is the patched RTL (make keyx-src) in the floorplan of the
# base lane. Every stage starts from the base's own databases and writes
# only the keyx variants, with the settings of flow/spl_lane/config.mk.
KEYX_LANE_VARIANT     = keyx
KEYX_LANE_ECO_VARIANT = keyx-eco
KEYX_LANE_RESULTS     = $(FLOW_BUILD)/lane/results/asap7/spl_lane/$(KEYX_LANE_VARIANT)
KEYX_LANE_ECO_RESULTS = $(FLOW_BUILD)/lane/results/asap7/spl_lane/$(KEYX_LANE_ECO_VARIANT)
# The closed keyx lane: the second ECO round (keyx-lane-eco2)
KEYX_LANE_ECO2_VARIANT  = keyx-eco2
KEYX_LANE_FINAL_RESULTS = $(FLOW_BUILD)/lane/results/asap7/spl_lane/$(KEYX_LANE_ECO2_VARIANT)
KEYX_LANE_LOGS        = $(FLOW_BUILD)/lane/logs/asap7/spl_lane/$(KEYX_LANE_VARIANT)
KEYX_LANE_STAMPS      = $(FLOW_BUILD)/lane/stamps-keyx
KEYX_LANE_VIEWS       = $(FLOW_BUILD)/views/keyx

KEYX_LANE_VERILOG = $(sort $(wildcard $(CURDIR)/$(KEYX_SRC)/rtl/lane/*.v)) \
                    $(sort $(wildcard $(CURDIR)/$(KEYX_SRC)/rtl/common/*.v))

# ----------------------------------------------------------------------------
# Base floorplan
# ----------------------------------------------------------------------------

# The pins of the base are placed in its place stage, so the floorplan is
# taken from the base's ECO result, the start of the [frozen] table. Its
# DEF keeps the die, rows, tracks, pins and macros only, and the floorplan
# stage reads it in place of the die and core areas, the platform's tracks
# and the pin constraints. The grid and the tap cells are made again by the
# base's own scripts on the same rows and macros.
KEYX_BASE_DB       = $(LANE_ECO_RESULTS)/6_final.odb
KEYX_FLOORPLAN_DEF = $(KEYX_LANE_RESULTS)/2_0_base_floorplan.def

KEYX_LANE_SETTINGS = VERILOG_FILES='$(KEYX_LANE_VERILOG)' FLOORPLAN_DEF=$(KEYX_FLOORPLAN_DEF) \
                     DIE_AREA= CORE_AREA= IO_CONSTRAINTS= \
                     MAKE_TRACKS=$(CURDIR)/$(SCRIPTS)/keyx_tracks.tcl \
                     MACRO_PLACEMENT_TCL=$(CURDIR)/$(SCRIPTS)/keyx_macros.tcl

KEYX_LANE_ORFS     = $(LANE_ORFS) $(KEYX_LANE_SETTINGS) FLOW_VARIANT=$(KEYX_LANE_VARIANT)
KEYX_LANE_ECO_ORFS = $(LANE_ORFS) $(KEYX_LANE_SETTINGS) FLOW_VARIANT=$(KEYX_LANE_ECO_VARIANT)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

KEYX_LANE_SYNTH_IN = flow/spl_lane/config.mk $(KEYX_LANE_VERILOG) \
                     $(sort $(wildcard constraints/spl_lane_*.sdc)) \
                     $(SCRIPTS)/synth_clock_gates.tcl flow/cells/spl_clock_gate_map.v
KEYX_LANE_FLOORPLAN_IN = $(KEYX_LANE_STAMPS)/synth $(KEYX_BASE_DB) $(SCRIPTS)/keyx_floorplan_def.tcl \
                         $(SCRIPTS)/keyx_tracks.tcl $(SCRIPTS)/keyx_macros.tcl \
                         $(SCRIPTS)/keyx_floorplan_check.tcl \
                         $(SCRIPTS)/scan_swap.tcl $(SCRIPTS)/lane_pdn.tcl
KEYX_LANE_PLACE_IN  = $(KEYX_LANE_STAMPS)/floorplan $(SCRIPTS)/place_repair.tcl \
                      $(SCRIPTS)/detail_place_done.tcl $(SCRIPTS)/scan_stitch.tcl \
                      $(SCRIPTS)/clock_root.tcl $(SCRIPTS)/supply_connect.tcl
KEYX_LANE_CTS_IN    = $(KEYX_LANE_STAMPS)/place $(SCRIPTS)/cts_prepare.tcl $(SCRIPTS)/cts_repair.tcl \
                      $(SCRIPTS)/port_leaves.tcl $(SCRIPTS)/lane_trunk.tcl $(SCRIPTS)/clock_procs.tcl \
                      $(SCRIPTS)/scan_leaf_order.tcl
KEYX_LANE_GRT_IN    = $(KEYX_LANE_STAMPS)/cts
KEYX_LANE_ROUTE_IN  = $(KEYX_LANE_STAMPS)/grt
KEYX_LANE_FINISH_IN = $(KEYX_LANE_STAMPS)/route
KEYX_LANE_ECO_IN    = $(KEYX_LANE_STAMPS)/finish $(SCRIPTS)/eco.tcl $(KEYX_LANE_STAMPS)/rc
KEYX_LANE_VIEWS_IN  = $(KEYX_LANE_STAMPS)/eco2 $(SCRIPTS)/lane_abstract.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: keyx-lane keyx-lane-synth keyx-lane-floorplan keyx-lane-place keyx-lane-cts keyx-lane-grt
.PHONY: keyx-lane-route keyx-lane-finish keyx-lane-rc keyx-lane-eco keyx-lane-eco-rc keyx-lane-eco2 keyx-lane-views

keyx-lane: keyx-lane-views

keyx-lane-synth:
	@[ -n "$(strip $(KEYX_LANE_VERILOG))" ] || { echo "keyx-lane: no patched RTL in $(KEYX_SRC), run make keyx-src"; exit 1; }
	$(STAGE) $(KEYX_LANE_STAMPS)/synth "$(KEYX_LANE_SYNTH_IN)" \
	  $(KEYX_LANE_ORFS) clean_synth synth

keyx-lane-floorplan: keyx-lane-synth
	$(STAGE) $(KEYX_LANE_STAMPS)/floorplan "$(KEYX_LANE_FLOORPLAN_IN)" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) keyx-lane-floorplan-run

# Placement, tree, global and detailed route of a keyx level: $(1) target
# prefix, $(2) stage, $(3) the stage before, $(4) stamp folder, $(5) name
# of the input list, $(6) name of the flow command, $(7) its targets. The
# global and the detailed route are stages of their own, so that the
# detailed route, which takes most of the memory, can be started apart.
define KEYX_FLOW_STAGE
$(1)-$(2): $(1)-$(3)
	$$(STAGE) $(4)/$(2) "$$($(5))" \
	  $$($(6)) $(7)
endef

KEYX_ROUTE_TARGETS = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
$(eval $(call KEYX_FLOW_STAGE,keyx-lane,place,floorplan,$(KEYX_LANE_STAMPS),KEYX_LANE_PLACE_IN,KEYX_LANE_ORFS,do-place))
$(eval $(call KEYX_FLOW_STAGE,keyx-lane,cts,place,$(KEYX_LANE_STAMPS),KEYX_LANE_CTS_IN,KEYX_LANE_ORFS,do-cts))
$(eval $(call KEYX_FLOW_STAGE,keyx-lane,grt,cts,$(KEYX_LANE_STAMPS),KEYX_LANE_GRT_IN,KEYX_LANE_ORFS,do-grt))
$(eval $(call KEYX_FLOW_STAGE,keyx-lane,route,grt,$(KEYX_LANE_STAMPS),KEYX_LANE_ROUTE_IN,KEYX_LANE_ORFS,$(KEYX_ROUTE_TARGETS)))

keyx-lane-finish: keyx-lane-route
	$(STAGE) $(KEYX_LANE_STAMPS)/finish "$(KEYX_LANE_FINISH_IN)" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) keyx-lane-finish-run

# Sign-off's own extraction of the finished keyx lane, for its ECO
KEYX_LANE_RC = build/signoff/spl_lane-keyx-rc

keyx-lane-rc: keyx-lane-finish
	$(STAGE) $(KEYX_LANE_STAMPS)/rc "$(KEYX_LANE_STAMPS)/finish signoff/spl_lane_keyx.toml" \
	  signoff run -j $(NUM_CORES) signoff/spl_lane_keyx.toml -D result=$(KEYX_LANE_VARIANT) \
	  --only parasitics --out $(KEYX_LANE_RC)

# The base lane's ECO script (lane-eco in flow.mk), with margins of its
# own. At the base lane's 2 ps hold margin and without slew repair, sign-off
# of the first keyx ECO (run lane-keyx-02) read -1.9 ps of hold on two scan
# inputs, where the ECO's own timing had +2.1 ps before every net was
# routed again, and 35 pins at SS over the 320 ps slew limit (332 ps).
KEYX_LANE_ECO_HOLD_MARGIN   = 6
KEYX_LANE_ECO_DESIGN_MARGIN = 20

keyx-lane-eco: keyx-lane-rc
	$(STAGE) $(KEYX_LANE_STAMPS)/eco "$(KEYX_LANE_ECO_IN)" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) keyx-lane-eco-run \
	  LANE_ECO_HOLD_MARGIN=$(KEYX_LANE_ECO_HOLD_MARGIN) KEYX_LANE_ECO_DESIGN_MARGIN=$(KEYX_LANE_ECO_DESIGN_MARGIN) \
	  LANE_ECO_REROUTE=$(LANE_ECO_REROUTE) LANE_ECO_SPEF_DIR=$(CURDIR)/$(KEYX_LANE_RC)/parasitics

# A second round on sign-off's extraction of the first, as for the top.
# Sign-off of the first round (run lane-keyx-03) read -0.8 ps of hold on
# two scan inputs, where the round's own timing had +6.0 ps before every
# net was routed again, and 5 clock pins at 61.3 ps at TT (60 allowed).
KEYX_LANE_ECO_RC           = build/signoff/spl_lane-keyx-eco-rc
KEYX_LANE_ECO2_HOLD_MARGIN = 10

keyx-lane-eco-rc: keyx-lane-eco
	$(STAGE) $(KEYX_LANE_STAMPS)/eco-rc "$(KEYX_LANE_STAMPS)/eco signoff/spl_lane_keyx.toml" \
	  signoff run -j $(NUM_CORES) signoff/spl_lane_keyx.toml -D result=$(KEYX_LANE_ECO_VARIANT) \
	  --only parasitics --out $(KEYX_LANE_ECO_RC)

keyx-lane-eco2: keyx-lane-eco-rc
	$(STAGE) $(KEYX_LANE_STAMPS)/eco2 "$(KEYX_LANE_STAMPS)/eco-rc $(SCRIPTS)/eco.tcl" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) keyx-lane-eco-run \
	  KEYX_LANE_ECO_FROM=$(KEYX_LANE_ECO_RESULTS) KEYX_LANE_ECO_VARIANT=$(KEYX_LANE_ECO2_VARIANT) \
	  LANE_ECO_HOLD_MARGIN=$(KEYX_LANE_ECO2_HOLD_MARGIN) KEYX_LANE_ECO_DESIGN_MARGIN=$(KEYX_LANE_ECO_DESIGN_MARGIN) \
	  LANE_ECO_REROUTE=$(LANE_ECO_REROUTE) LANE_ECO_SPEF_DIR=$(CURDIR)/$(KEYX_LANE_ECO_RC)/parasitics

keyx-lane-views: keyx-lane-eco2
	$(STAGE) $(KEYX_LANE_STAMPS)/views "$(KEYX_LANE_VIEWS_IN)" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) keyx-lane-abstract

# ----------------------------------------------------------------------------
# Stage commands
# ----------------------------------------------------------------------------

.PHONY: keyx-lane-floorplan-run keyx-lane-finish-run keyx-lane-eco-run keyx-lane-abstract
.PHONY: keyx-lane-compare

keyx-lane-floorplan-run:
	mkdir -p $(KEYX_LANE_RESULTS) $(KEYX_LANE_LOGS)
	SPL_KEYX_BASE_DB=$(KEYX_BASE_DB) SPL_KEYX_DEF=$(KEYX_FLOORPLAN_DEF) \
	$(KEYX_LANE_ORFS) RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/keyx_floorplan_def.tcl \
	  RUN_LOG_NAME_STEM=keyx_floorplan_def run
	$(KEYX_LANE_ORFS) do-floorplan
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) keyx-lane-compare \
	  KEYX_COMPARE_DB=$(KEYX_LANE_RESULTS)/2_floorplan.odb KEYX_COMPARE_NAME=floorplan

# A keyx database is held to the base's floorplan: die, core, rows, tracks,
# pins, macros, tap cells and grid, each listed from both databases and
# compared line by line.
KEYX_COMPARE_DB   ?=
KEYX_COMPARE_NAME ?=

# $(1) target prefix, $(2) name of the base database, $(3) name of the
# log folder, $(4) name of the flow command
define KEYX_COMPARE
$(1)-compare:
	SPL_KEYX_LIST_DB=$$($(2)) SPL_KEYX_LIST=$$($(3))/keyx_compare_$$(KEYX_COMPARE_NAME)_base.txt \
	$$($(4)) RUN_SCRIPT=$$(CURDIR)/$$(SCRIPTS)/keyx_floorplan_check.tcl \
	  RUN_LOG_NAME_STEM=keyx_compare_$$(KEYX_COMPARE_NAME)_base run
	SPL_KEYX_LIST_DB=$$(KEYX_COMPARE_DB) SPL_KEYX_LIST=$$($(3))/keyx_compare_$$(KEYX_COMPARE_NAME)_keyx.txt \
	$$($(4)) RUN_SCRIPT=$$(CURDIR)/$$(SCRIPTS)/keyx_floorplan_check.tcl \
	  RUN_LOG_NAME_STEM=keyx_compare_$$(KEYX_COMPARE_NAME)_keyx run
	cd $$($(3)) && diff keyx_compare_$$(KEYX_COMPARE_NAME)_base.txt keyx_compare_$$(KEYX_COMPARE_NAME)_keyx.txt \
	  >keyx_compare_$$(KEYX_COMPARE_NAME).diff \
	  || { head -n 40 keyx_compare_$$(KEYX_COMPARE_NAME).diff; echo "$(1): $$(KEYX_COMPARE_NAME) differs from the base floorplan"; exit 1; }
	@echo "$(1): $$(KEYX_COMPARE_NAME) equal to the base floorplan in $$$$(wc -l <$$($(3))/keyx_compare_$$(KEYX_COMPARE_NAME)_keyx.txt) lines"
endef

$(eval $(call KEYX_COMPARE,keyx-lane,KEYX_BASE_DB,KEYX_LANE_LOGS,KEYX_LANE_ORFS))

keyx-lane-finish-run:
	$(KEYX_LANE_ORFS) do-finish
	$(KEYX_LANE_ORFS) do-gds

# KEYX_LANE_ECO_FROM names the routed lane that a round starts from
KEYX_LANE_ECO_FROM ?= $(KEYX_LANE_RESULTS)

keyx-lane-eco-run:
	mkdir -p $(KEYX_LANE_ECO_RESULTS)
	SPL_ECO_DB=$(KEYX_LANE_ECO_FROM)/6_final.odb SPL_ECO_SDC=$(CURDIR)/constraints/spl_lane_func.sdc \
	SPL_ECO_FLOW_SDC=$(KEYX_LANE_ECO_FROM)/6_final.sdc SPL_ECO_SPEF_DIR=$(LANE_ECO_SPEF_DIR) \
	SPL_ECO_SPEF=$(KEYX_LANE_ECO_FROM)/6_final.spef SPL_ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) \
	SPL_ECO_DESIGN_MARGIN=$(KEYX_LANE_ECO_DESIGN_MARGIN) \
	SPL_ECO_TOP_LAYER=M6 SPL_ECO_REROUTE=$(LANE_ECO_REROUTE) \
	$(KEYX_LANE_ECO_ORFS) CORNERS="slow fast typical" \
	  RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=eco run
	$(call ECO_ROUTE_CHECK,$(FLOW_BUILD)/lane/reports/asap7/spl_lane/$(KEYX_LANE_ECO_VARIANT),$(FLOW_BUILD)/lane/logs/asap7/spl_lane/$(KEYX_LANE_ECO_VARIANT))
	$(KEYX_LANE_ECO_ORFS) do-6_report
	$(KEYX_LANE_ECO_ORFS) do-gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) keyx-lane-compare \
	  KEYX_COMPARE_DB=$(KEYX_LANE_ECO_RESULTS)/6_final.odb KEYX_COMPARE_NAME=eco

# One session a corner, as for the base lane's views
keyx-lane-abstract:
	mkdir -p $(KEYX_LANE_VIEWS)
	for corner in slow fast typical; do \
	  SPL_DB=$(KEYX_LANE_FINAL_RESULTS)/6_final.odb SPL_SPEF=$(KEYX_LANE_FINAL_RESULTS)/6_final.spef \
	  SPL_SDC=$(CURDIR)/constraints/spl_lane_func.sdc SPL_OUT=$(KEYX_LANE_VIEWS) \
	  $(KEYX_LANE_ECO_ORFS) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/lane_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

# ============================================================================
# Top of the revision keyx
# ============================================================================

# The keyx top is the patched RTL in the floorplan of the closed base top
# (make top-eco-vt, the top that make signoff signs off), placed and
# routed by the base top's own settings and scripts
# (flow/spl_top/config.mk) on the keyx lane's views. As for the lane, the
# DEF of the base's final database gives the die, rows, tracks, pins, the
# lane and SRAM placement and the channel blockages; the grid and the taps
# are made again by the base's scripts, and the floorplan is compared with
# the base's line by line. KEYX_TOP_LANE_VIEWS names other lane views (the
# base lane's, whose pins and outline are the same) for a trial that starts
# before the keyx lane's views exist.
KEYX_TOP_VARIANT    = keyx
KEYX_TOP_RESULTS    = $(FLOW_BUILD)/top/results/asap7/spl_top/$(KEYX_TOP_VARIANT)
KEYX_TOP_LOGS       = $(FLOW_BUILD)/top/logs/asap7/spl_top/$(KEYX_TOP_VARIANT)
KEYX_TOP_STAMPS     = $(FLOW_BUILD)/top/stamps-keyx
KEYX_TOP_BASE_DB   ?= $(TOP_FINAL_RESULTS)/6_final.odb
KEYX_TOP_LANE_VIEWS ?= $(KEYX_LANE_VIEWS)
KEYX_TOP_LANE_GDS   ?= $(KEYX_LANE_FINAL_RESULTS)/6_final.gds
KEYX_TOP_FLOORPLAN_DEF = $(KEYX_TOP_RESULTS)/2_0_base_floorplan.def

KEYX_TOP_VERILOG = $(sort $(wildcard $(CURDIR)/$(KEYX_SRC)/rtl/top/*.v)) $(KEYX_LANE_VERILOG)

# LANE_VIEWS on the command line replaces the lane view folder that the
# top's configuration names, in every sub-make.
KEYX_TOP_SETTINGS = VERILOG_FILES='$(KEYX_TOP_VERILOG)' FLOORPLAN_DEF=$(KEYX_TOP_FLOORPLAN_DEF) \
                    DIE_AREA= CORE_AREA= IO_CONSTRAINTS= LANE_VIEWS=$(KEYX_TOP_LANE_VIEWS) \
                    MAKE_TRACKS=$(CURDIR)/$(SCRIPTS)/keyx_tracks.tcl \
                    MACRO_PLACEMENT_TCL=$(CURDIR)/$(SCRIPTS)/keyx_macros.tcl
KEYX_TOP_ORFS = $(TOP_ORFS) $(KEYX_TOP_SETTINGS) FLOW_VARIANT=$(KEYX_TOP_VARIANT)

KEYX_TOP_SYNTH_IN = flow/spl_top/config.mk $(KEYX_TOP_VERILOG) \
                    $(sort $(wildcard constraints/spl_top_*.sdc)) \
                    $(SCRIPTS)/synth_clock_gates.tcl flow/cells/spl_clock_gate_map.v
KEYX_TOP_FLOORPLAN_IN = $(KEYX_TOP_STAMPS)/synth $(KEYX_TOP_BASE_DB) \
                        $(KEYX_TOP_LANE_VIEWS)/spl_lane.lef $(KEYX_TOP_LANE_VIEWS)/spl_lane_slow.lib \
                        $(KEYX_TOP_LANE_VIEWS)/spl_lane_fast.lib $(SCRIPTS)/keyx_floorplan_def.tcl \
                        $(SCRIPTS)/keyx_tracks.tcl $(SCRIPTS)/keyx_macros.tcl \
                        $(SCRIPTS)/keyx_floorplan_check.tcl $(SCRIPTS)/scan_swap.tcl $(SCRIPTS)/top_pdn.tcl
KEYX_TOP_PLACE_IN  = $(KEYX_TOP_STAMPS)/floorplan $(filter-out $(TOP_STAMPS)/%,$(TOP_PLACE_IN))
KEYX_TOP_CTS_IN    = $(KEYX_TOP_STAMPS)/place $(filter-out $(TOP_STAMPS)/%,$(TOP_CTS_IN))
KEYX_TOP_GRT_IN    = $(KEYX_TOP_STAMPS)/cts $(filter-out $(TOP_STAMPS)/%,$(TOP_ROUTE_IN))
KEYX_TOP_ROUTE_IN  = $(KEYX_TOP_STAMPS)/grt
KEYX_TOP_FINISH_IN = $(KEYX_TOP_STAMPS)/route $(KEYX_TOP_LANE_GDS)

.PHONY: keyx-top keyx-top-synth keyx-top-floorplan keyx-top-place keyx-top-cts keyx-top-grt
.PHONY: keyx-top-route keyx-top-finish keyx-top-floorplan-run keyx-top-finish-run keyx-top-compare

keyx-top: keyx-top-finish

keyx-top-synth:
	@[ -n "$(strip $(KEYX_TOP_VERILOG))" ] || { echo "keyx-top: no patched RTL in $(KEYX_SRC), run make keyx-src"; exit 1; }
	$(STAGE) $(KEYX_TOP_STAMPS)/synth "$(KEYX_TOP_SYNTH_IN)" \
	  $(KEYX_TOP_ORFS) clean_synth synth

# The closed base top is brought up to date first, and without
# KEYX_TOP_LANE_VIEWS on the command line the keyx lane's views too.
keyx-top-floorplan: keyx-top-synth top-eco-vt $(if $(filter command line,$(origin KEYX_TOP_LANE_VIEWS)),,keyx-lane-views)
	$(STAGE) $(KEYX_TOP_STAMPS)/floorplan "$(KEYX_TOP_FLOORPLAN_IN)" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) keyx-top-floorplan-run \
	  KEYX_TOP_LANE_VIEWS=$(KEYX_TOP_LANE_VIEWS)

# The top's detailed route takes 21 to 23 GB at 8 threads
$(eval $(call KEYX_FLOW_STAGE,keyx-top,place,floorplan,$(KEYX_TOP_STAMPS),KEYX_TOP_PLACE_IN,KEYX_TOP_ORFS,do-place))
$(eval $(call KEYX_FLOW_STAGE,keyx-top,cts,place,$(KEYX_TOP_STAMPS),KEYX_TOP_CTS_IN,KEYX_TOP_ORFS,do-cts))
$(eval $(call KEYX_FLOW_STAGE,keyx-top,grt,cts,$(KEYX_TOP_STAMPS),KEYX_TOP_GRT_IN,KEYX_TOP_ORFS,do-grt))
$(eval $(call KEYX_FLOW_STAGE,keyx-top,route,grt,$(KEYX_TOP_STAMPS),KEYX_TOP_ROUTE_IN,KEYX_TOP_ORFS,$(KEYX_ROUTE_TARGETS)))

keyx-top-finish: keyx-top-route
	$(STAGE) $(KEYX_TOP_STAMPS)/finish "$(KEYX_TOP_FINISH_IN)" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) keyx-top-finish-run \
	  KEYX_TOP_LANE_VIEWS=$(KEYX_TOP_LANE_VIEWS) KEYX_TOP_LANE_GDS=$(KEYX_TOP_LANE_GDS)

keyx-top-floorplan-run:
	mkdir -p $(KEYX_TOP_RESULTS) $(KEYX_TOP_LOGS)
	SPL_KEYX_BASE_DB=$(KEYX_TOP_BASE_DB) SPL_KEYX_DEF=$(KEYX_TOP_FLOORPLAN_DEF) \
	$(KEYX_TOP_ORFS) RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/keyx_floorplan_def.tcl \
	  RUN_LOG_NAME_STEM=keyx_floorplan_def run
	$(KEYX_TOP_ORFS) do-floorplan
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) keyx-top-compare \
	  KEYX_TOP_LANE_VIEWS=$(KEYX_TOP_LANE_VIEWS) \
	  KEYX_COMPARE_DB=$(KEYX_TOP_RESULTS)/2_floorplan.odb KEYX_COMPARE_NAME=floorplan

$(eval $(call KEYX_COMPARE,keyx-top,KEYX_TOP_BASE_DB,KEYX_TOP_LOGS,KEYX_TOP_ORFS))

keyx-top-finish-run:
	$(KEYX_TOP_ORFS) do-finish
	$(KEYX_TOP_ORFS) ADDITIONAL_GDS=$(KEYX_TOP_LANE_GDS) do-gds

# The keyx top is closed as the base top is (TOP_CLOSURE in flow.mk): two
# ECO rounds and the threshold-voltage swaps, to the variant keyx-eco-vt.
# The rounds always read the keyx lane's views and GDS, which its sign-off
# reads, whatever views the top was placed and routed on.
$(eval $(call TOP_CLOSURE,keyx-top,$(KEYX_TOP_STAMPS),signoff/spl_top_keyx.toml,$(KEYX_TOP_VARIANT),keyx-,$(KEYX_LANE_VIEWS),$(KEYX_LANE_FINAL_RESULTS)/6_final.gds))
