# ============================================================================
# flow.mk
# Implementation targets for the lane and the top
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 8
FLOW_BUILD := $(CURDIR)/build/flow

# The platform overwrites DONT_USE_CELLS from a design config, so the list
# goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

LANE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/spl_lane/config.mk WORK_HOME=$(FLOW_BUILD)/lane
TOP_ORFS  = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/spl_top/config.mk  WORK_HOME=$(FLOW_BUILD)/top

LANE_RESULTS = $(FLOW_BUILD)/lane/results/asap7/spl_lane/base
TOP_RESULTS  = $(FLOW_BUILD)/top/results/asap7/spl_top/base
LANE_VIEWS   = $(FLOW_BUILD)/views

export TMPDIR = /tmp

.PHONY: lane-synth lane-floorplan lane-place lane-report lane-check lane-abstract
.PHONY: top-synth top-floorplan top-place top-report top-check
.PHONY: ci-flow ci-lane ci-top-netlist

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

lane-synth:
	$(LANE_ORFS) synth

lane-floorplan: lane-synth
	$(LANE_ORFS) do-floorplan

lane-place: lane-floorplan
	$(LANE_ORFS) place

lane-report:
	SPL_LEVEL=lane SPL_DB=$(LANE_RESULTS)/3_place.odb \
	SPL_SDC=$(CURDIR)/constraints/spl_lane_func.sdc SPL_OUT=$(FLOW_BUILD)/lane/summary \
	$(LANE_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_placed run
	SPL_DB=$(LANE_RESULTS)/3_place.odb SPL_PNG=$(FLOW_BUILD)/lane/summary/spl_lane_placed.png \
	SPL_PNG_HEIGHT=560 SPL_PNG_DENSITY=0 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(CURDIR)/flow/scripts/save_layout.tcl
	convert $(FLOW_BUILD)/lane/summary/spl_lane_placed.png -colors 4 -strip $(FLOW_BUILD)/lane/summary/spl_lane_placed.png

lane-check:
	SPL_LEVEL=lane SPL_DB=$(LANE_RESULTS)/3_place.odb \
	SPL_SDC=$(CURDIR)/constraints/spl_lane_func.sdc SPL_LOGS=$(FLOW_BUILD)/lane/logs/asap7/spl_lane/base \
	$(LANE_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed run

# Each corner is written in a session of its own, since a session with
# several corners loaded gives the fast view the slow clock-to-output.
lane-abstract:
	mkdir -p $(LANE_VIEWS)
	for corner in slow fast typical; do \
	  SPL_DB=$(LANE_RESULTS)/3_place.odb SPL_SDC=$(CURDIR)/constraints/spl_lane_func.sdc \
	  SPL_OUT=$(LANE_VIEWS) $(LANE_ORFS) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

top-synth:
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) do-floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-report:
	SPL_LEVEL=top SPL_DB=$(TOP_RESULTS)/3_place.odb \
	SPL_SDC=$(CURDIR)/constraints/spl_top_func.sdc SPL_OUT=$(FLOW_BUILD)/top/summary \
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_placed run
	SPL_DB=$(TOP_RESULTS)/3_place.odb SPL_PNG=$(FLOW_BUILD)/top/summary/spl_top_placed.png \
	SPL_PNG_HEIGHT=1200 SPL_PNG_DENSITY=1 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(CURDIR)/flow/scripts/save_layout.tcl
	convert $(FLOW_BUILD)/top/summary/spl_top_placed.png -colors 16 -strip $(FLOW_BUILD)/top/summary/spl_top_placed.png

top-check:
	SPL_LEVEL=top SPL_DB=$(TOP_RESULTS)/3_place.odb \
	SPL_SDC=$(CURDIR)/constraints/spl_top_func.sdc SPL_LOGS=$(FLOW_BUILD)/top/logs/asap7/spl_top/base \
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed run

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The lane is placed from a clean build and held to its constraints, macro
# rules and supplies, while the top's netlist is synthesized beside it with
# the lanes as black boxes. The early sign-off checks then judge both.
ci-flow:
	rm -rf $(FLOW_BUILD)/lane $(FLOW_BUILD)/top $(LANE_VIEWS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j2 NUM_CORES=4 ci-lane ci-top-netlist
	signoff run -j $(NUM_CORES) signoff/spl_lane.toml --early $(LANE_RESULTS)/3_place.odb --out build/signoff/ci-lane
	signoff run -j $(NUM_CORES) signoff/spl_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci-top

# The floorplan runs through do-floorplan, because the stage goal on an
# empty build has no rule for the intermediate 2_1_floorplan.sdc and stops.
ci-lane:
	$(LANE_ORFS) SKIP_REPORT_METRICS=1 synth
	$(LANE_ORFS) SKIP_REPORT_METRICS=1 do-floorplan
	$(LANE_ORFS) SKIP_REPORT_METRICS=1 place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-check lane-abstract

ci-top-netlist:
	$(TOP_ORFS) SKIP_REPORT_METRICS=1 $(TOP_RESULTS)/1_2_yosys.v
