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

.PHONY: ci-flow ci-lane ci-top-netlist

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# Each stage runs again when the content of its inputs or of an earlier
# stage's stamp changes (stage.sh). ORFS's own rules go by file dates, so
# every stage is started through its do- target.
STAGE   = $(CURDIR)/flow/stage.sh
SCRIPTS = flow/scripts

LANE_STAMPS = $(FLOW_BUILD)/lane/stamps
TOP_STAMPS  = $(FLOW_BUILD)/top/stamps

LANE_SYNTH_IN = flow/spl_lane/config.mk \
                $(sort $(wildcard rtl/lane/*.v rtl/common/*.v constraints/spl_lane_*.sdc)) \
                $(SCRIPTS)/synth_clock_gates.tcl flow/cells/spl_clock_gate_map.v
LANE_FLOORPLAN_IN = $(LANE_STAMPS)/synth $(SCRIPTS)/macro_procs.tcl $(SCRIPTS)/lane_macros.tcl \
                    $(SCRIPTS)/lane_pins.tcl $(SCRIPTS)/scan_swap.tcl $(SCRIPTS)/lane_pdn.tcl
LANE_PLACE_IN = $(LANE_STAMPS)/floorplan $(SCRIPTS)/place_repair.tcl $(SCRIPTS)/detail_place_done.tcl \
                $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/clock_root.tcl $(SCRIPTS)/supply_connect.tcl
LANE_CTS_IN    = $(LANE_STAMPS)/place $(SCRIPTS)/cts_prepare.tcl $(SCRIPTS)/cts_repair.tcl \
                 $(SCRIPTS)/port_leaves.tcl $(SCRIPTS)/lane_trunk.tcl $(SCRIPTS)/clock_procs.tcl \
                 $(SCRIPTS)/scan_leaf_order.tcl
LANE_ROUTE_IN  = $(LANE_STAMPS)/cts
LANE_FINISH_IN = $(LANE_STAMPS)/route
LANE_ECO_IN    = $(LANE_STAMPS)/finish $(SCRIPTS)/eco.tcl
LANE_ECO2_IN   = $(LANE_STAMPS)/eco-rc $(SCRIPTS)/eco.tcl
LANE_VIEWS_IN  = $(LANE_STAMPS)/eco2 $(SCRIPTS)/lane_abstract.tcl

TOP_SYNTH_IN = flow/spl_top/config.mk \
               $(sort $(wildcard rtl/top/*.v rtl/lane/*.v rtl/common/*.v constraints/spl_top_*.sdc)) \
               $(SCRIPTS)/synth_clock_gates.tcl flow/cells/spl_clock_gate_map.v
TOP_FLOORPLAN_IN = $(TOP_STAMPS)/synth $(LANE_VIEWS)/spl_lane.lef $(LANE_VIEWS)/spl_lane_slow.lib \
                   $(LANE_VIEWS)/spl_lane_fast.lib $(SCRIPTS)/macro_procs.tcl \
                   $(SCRIPTS)/top_macros.tcl $(SCRIPTS)/top_pins.tcl $(SCRIPTS)/scan_swap.tcl \
                   $(SCRIPTS)/top_pdn.tcl
TOP_PLACE_IN  = $(TOP_STAMPS)/floorplan $(SCRIPTS)/place_repair.tcl $(SCRIPTS)/detail_place_done.tcl \
                $(SCRIPTS)/top_place_done.tcl $(SCRIPTS)/top_port_buffers.tcl \
                $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/clock_root.tcl $(SCRIPTS)/supply_connect.tcl
TOP_CTS_IN    = $(TOP_STAMPS)/place $(SCRIPTS)/cts_prepare.tcl $(SCRIPTS)/cts_repair.tcl \
                $(SCRIPTS)/port_leaves.tcl $(SCRIPTS)/lane_trunk.tcl $(SCRIPTS)/clock_procs.tcl \
                $(SCRIPTS)/top_cts_repair.tcl $(SCRIPTS)/top_clock_split.tcl $(SCRIPTS)/top_leaf_balance.tcl \
                $(SCRIPTS)/scan_leaf_order.tcl
TOP_ROUTE_IN  = $(TOP_STAMPS)/cts $(SCRIPTS)/top_fastroute.tcl $(SCRIPTS)/top_detail_route.tcl \
                $(SCRIPTS)/top_grt_repair.tcl $(SCRIPTS)/top_clock_balance.tcl $(SCRIPTS)/clock_procs.tcl
TOP_FINISH_IN = $(TOP_STAMPS)/route

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-finish lane-views
.PHONY: lane-report lane-check lane-abstract

lane-synth:
	$(STAGE) $(LANE_STAMPS)/synth "$(LANE_SYNTH_IN)" \
	  $(LANE_ORFS) clean_synth synth

lane-floorplan: lane-synth
	$(STAGE) $(LANE_STAMPS)/floorplan "$(LANE_FLOORPLAN_IN)" \
	  $(LANE_ORFS) do-floorplan

lane-place: lane-floorplan
	$(STAGE) $(LANE_STAMPS)/place "$(LANE_PLACE_IN)" \
	  $(LANE_ORFS) do-place

lane-cts: lane-place
	$(STAGE) $(LANE_STAMPS)/cts "$(LANE_CTS_IN)" \
	  $(LANE_ORFS) do-cts

lane-route: lane-cts
	$(STAGE) $(LANE_STAMPS)/route "$(LANE_ROUTE_IN)" \
	  $(LANE_ORFS) do-route

lane-finish: lane-route
	$(STAGE) $(LANE_STAMPS)/finish "$(LANE_FINISH_IN)" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-finish-run

.PHONY: lane-finish-run
lane-finish-run:
	$(LANE_ORFS) do-finish
	$(LANE_ORFS) do-gds

# Last fixes on the routed lane (flow/scripts/eco.tcl), written as the fill
# stage of the eco variant, whose final report and GDS the flow then makes.
# The flow's own extraction read hold 3 ps worse than sign-off on run
# lane-05. At a 5 ps margin the ECO of run lane-11 inserted 81 hold
# buffers, and its detailed route stopped three times on a pin without an
# access point (DRT-1231) and was cut off after 1 h 50 min, while sign-off
# of the unrepaired lane read one miss of 0.5 ps and four endpoints within
# 2.5 ps. Hold is repaired with a 2 ps margin. The margin is part of the
# stage's command, so that a new margin runs the stage again. Every signal
# net is routed again from its guides (LANE_ECO_REROUTE = all): with the
# old wires kept the router stopped on the same three pins in each attempt,
# and routed again from the guides the lane of run lane-12 reached 0
# violations in 57 minutes without a stop.
LANE_ECO1_RESULTS    = $(FLOW_BUILD)/lane/results/asap7/spl_lane/eco
LANE_ECO_HOLD_MARGIN = 2
LANE_ECO_VARIANT    ?= eco
LANE_ECO_REROUTE    ?= all
LANE_ECO_SPEF_DIR   ?=
LANE_ECO_FROM       ?= $(LANE_RESULTS)

# A second round on sign-off's extraction of the first. Sign-off of the
# first round of run lane-16 read -0.6 ps of hold at FF on two functional
# endpoints (u_store.u_state.read_heavy), where the round's own timing had
# +2.3 ps before every net was routed again. The second round repairs hold
# to 4 ps on that extraction. Routed with only the changed nets' wires
# destroyed, it stopped twice on a pin without an access point (DRT-1231)
# and ended at 352 spacing violations between the clock nets, whose
# non-default rule asks for double spacing, and the supply rails (run
# lane-16), so every signal net is routed again, as in the first round.
# The lane of record is the second round's result (variant eco2).
LANE_ECO_RC           = build/signoff/spl_lane-eco-rc
LANE_ECO_RESULTS      = $(FLOW_BUILD)/lane/results/asap7/spl_lane/eco2
LANE_ECO2_HOLD_MARGIN = 4
LANE_ECO2_REROUTE     = all

# An ECO round whose detailed route leaves violations stops the build:
# eco.tcl writes the router's report, or logs FLW-0975 when nothing
# changed. $(1) report folder, $(2) log folder.
define ECO_ROUTE_CHECK
	@if [ -f $(1)/eco_route_drc.rpt ]; then \
	  n=$$(grep -c "violation type" $(1)/eco_route_drc.rpt || true); \
	  if [ $$n -ne 0 ]; then echo "eco: $$n detailed-route violations left in $(1)/eco_route_drc.rpt"; exit 1; fi; \
	elif ! grep -q "FLW-0975" $(2)/eco.log; then \
	  echo "eco: neither $(1)/eco_route_drc.rpt nor FLW-0975 in $(2)/eco.log"; exit 1; \
	fi
endef

# The ECO reads sign-off's own extraction of the finished lane, one SPEF a
# corner, made by a sign-off run of the base result limited to parasitics.
LANE_BASE_RC = build/signoff/spl_lane-base-rc

lane-base-rc: lane-finish
	$(STAGE) $(LANE_STAMPS)/base-rc "$(LANE_STAMPS)/finish signoff/spl_lane.toml" \
	  signoff run -j $(NUM_CORES) signoff/spl_lane.toml -D result=base --only parasitics --out $(LANE_BASE_RC)

lane-eco: lane-base-rc
	$(STAGE) $(LANE_STAMPS)/eco "$(LANE_ECO_IN) $(LANE_STAMPS)/base-rc" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-eco-run \
	  LANE_ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) LANE_ECO_REROUTE=$(LANE_ECO_REROUTE) \
	  LANE_ECO_SPEF_DIR=$(CURDIR)/$(LANE_BASE_RC)/parasitics

lane-eco-rc: lane-eco
	$(STAGE) $(LANE_STAMPS)/eco-rc "$(LANE_STAMPS)/eco signoff/spl_lane.toml" \
	  signoff run -j $(NUM_CORES) signoff/spl_lane.toml -D result=eco --only parasitics --out $(LANE_ECO_RC)

lane-eco2: lane-eco-rc
	$(STAGE) $(LANE_STAMPS)/eco2 "$(LANE_ECO2_IN)" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-eco-run \
	  LANE_ECO_FROM=$(LANE_ECO1_RESULTS) LANE_ECO_VARIANT=eco2 \
	  LANE_ECO_HOLD_MARGIN=$(LANE_ECO2_HOLD_MARGIN) LANE_ECO_REROUTE=$(LANE_ECO2_REROUTE) \
	  LANE_ECO_SPEF_DIR=$(CURDIR)/$(LANE_ECO_RC)/parasitics

.PHONY: lane-base-rc lane-eco lane-eco-run lane-eco-rc lane-eco2
lane-eco-run:
	mkdir -p $(FLOW_BUILD)/lane/results/asap7/spl_lane/$(LANE_ECO_VARIANT)
	SPL_ECO_DB=$(LANE_ECO_FROM)/6_final.odb SPL_ECO_SDC=$(CURDIR)/constraints/spl_lane_func.sdc \
	SPL_ECO_FLOW_SDC=$(LANE_ECO_FROM)/6_final.sdc SPL_ECO_SPEF_DIR=$(LANE_ECO_SPEF_DIR) \
	SPL_ECO_SPEF=$(LANE_ECO_FROM)/6_final.spef SPL_ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) SPL_ECO_TOP_LAYER=M6 \
	SPL_ECO_REROUTE=$(LANE_ECO_REROUTE) \
	$(LANE_ORFS) FLOW_VARIANT=$(LANE_ECO_VARIANT) CORNERS="slow fast typical" \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco run
	$(call ECO_ROUTE_CHECK,$(FLOW_BUILD)/lane/reports/asap7/spl_lane/$(LANE_ECO_VARIANT),$(FLOW_BUILD)/lane/logs/asap7/spl_lane/$(LANE_ECO_VARIANT))
	$(LANE_ORFS) FLOW_VARIANT=$(LANE_ECO_VARIANT) do-6_report
	$(LANE_ORFS) FLOW_VARIANT=$(LANE_ECO_VARIANT) do-gds

# Views of the finished lane, each corner in a session of its own, since a
# session with several corners loaded gives the fast view the slow
# clock-to-output.
lane-views: lane-eco2
	$(STAGE) $(LANE_STAMPS)/views "$(LANE_VIEWS_IN)" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-abstract \
	  LANE_VIEW_DB=$(LANE_ECO_RESULTS)/6_final.odb LANE_VIEW_SPEF=$(LANE_ECO_RESULTS)/6_final.spef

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

# The placed lane (CI) gets a trial clock tree in the view session; the
# routed lane is read with its own SPEF.
LANE_VIEW_DB   ?= $(LANE_RESULTS)/3_place.odb
LANE_VIEW_SPEF ?=

lane-abstract:
	mkdir -p $(LANE_VIEWS)
	for corner in slow fast typical; do \
	  SPL_DB=$(LANE_VIEW_DB) SPL_SPEF=$(LANE_VIEW_SPEF) SPL_SDC=$(CURDIR)/constraints/spl_lane_func.sdc \
	  SPL_OUT=$(LANE_VIEWS) $(LANE_ORFS) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-place top-cts top-route top-finish
.PHONY: top-report top-check

top-synth:
	$(STAGE) $(TOP_STAMPS)/synth "$(TOP_SYNTH_IN)" \
	  $(TOP_ORFS) clean_synth synth

# LANE_AS_BUILT=1 takes the lane views as they stand, without bringing the
# lane's own stages up to date first, for work on the top alone.
top-floorplan: top-synth $(if $(LANE_AS_BUILT),,lane-views)
	$(STAGE) $(TOP_STAMPS)/floorplan "$(TOP_FLOORPLAN_IN)" \
	  $(TOP_ORFS) do-floorplan

top-place: top-floorplan
	$(STAGE) $(TOP_STAMPS)/place "$(TOP_PLACE_IN)" \
	  $(TOP_ORFS) do-place

top-cts: top-place
	$(STAGE) $(TOP_STAMPS)/cts "$(TOP_CTS_IN)" \
	  $(TOP_ORFS) do-cts

top-route: top-cts
	$(STAGE) $(TOP_STAMPS)/route "$(TOP_ROUTE_IN)" \
	  $(TOP_ORFS) do-route

top-finish: top-route
	$(STAGE) $(TOP_STAMPS)/finish "$(TOP_FINISH_IN)" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-finish-run

# The top's GDS merge takes the lane's own GDS for the four lane
# instances, the ECO result unless LANE_GDS names another.
LANE_GDS ?= $(LANE_ECO_RESULTS)/6_final.gds

.PHONY: top-finish-run
top-finish-run:
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) ADDITIONAL_GDS=$(LANE_GDS) do-gds

# Last fixes on the routed top (flow/scripts/eco.tcl, as for the lane),
# on sign-off's own extraction of the finished top. Besides hold and clock
# pin slew, the top's ECO repairs slew and capacitance, setup, and the
# clock arrival of early port registers, which sign-off of run top-16 read
# as 83 slew misses, a setup miss of 79 ps on the record path into the
# lanes, and port registers 57.6 ps early at SS. The margins are part of
# the stage's command.
TOP_VARIANTS           = $(FLOW_BUILD)/top/results/asap7/spl_top
TOP_ECO_RESULTS        = $(TOP_VARIANTS)/eco
TOP_ECO_VARIANT       ?= eco
TOP_ECO_HOLD_MARGIN    = 3
TOP_ECO_SETUP_MARGIN   = 3
TOP_ECO_DESIGN_MARGIN  = 10
TOP_ECO_PORT_TOLERANCE = 30
# The lane views' input slew axis ends at 92.16 ps, and the timer
# extrapolates past it: flat timing of run top-20 read -89.4 ps at SS into
# lane 3's word_data[116], whose pin had 159 ps of slew and whose first
# (hold) buffer took 66.3 ps there, where sign-off on the views passed.
# Block inputs are kept inside the views' axis (run top-18 used 200 ps).
TOP_ECO_BLOCK_PIN_SLEW = 80
TOP_ECO_REROUTE       ?= all
TOP_ECO_SPEF_DIR      ?=

# The closure of a finished top: a first ECO round on sign-off's
# extraction of the finished top, a second with wider margins on sign-off's
# extraction of the first (run top-18 came out 44 ps worse in setup and
# 6 ps in hold than its margins), and threshold-voltage swaps without a new
# route on sign-off's extraction of the second. The first round's patch
# (top_eco_round1.tcl) first hangs late port-register leaves on a nearby
# leaf at the mean (top_eco_late_ports.tcl), which needs arrivals on routed
# wires, then keeps its route off the lane edges where the route stage met
# them (top_eco_keepouts.tcl) and puts a buffer at the outer corner of each
# two-pin net that the route stage shorted against a lane
# (top_eco_edge_nets.tcl), so that the round's global route gives it new
# guides. The second round has no patch, so it repairs on sign-off's
# extraction of every change. Every round routes all
# signal nets again from their guides: with the old wires kept, the router
# stopped on pins without access (DRT-1231) and then left 11,602
# violations. The closure's result is the variant PREFIXeco-vt.
TOP_ECO_ROUND1 = TOP_ECO_HOLD_MARGIN=3 TOP_ECO_SETUP_MARGIN=3 TOP_ECO_DESIGN_MARGIN=10 \
                 TOP_ECO_PATCH=$(CURDIR)/$(SCRIPTS)/top_eco_round1.tcl
TOP_ECO_ROUND1_PATCHES = $(SCRIPTS)/top_eco_round1.tcl $(SCRIPTS)/top_eco_late_ports.tcl \
                         $(SCRIPTS)/top_eco_keepouts.tcl $(SCRIPTS)/top_eco_edge_nets.tcl
TOP_ECO_ROUND2 = TOP_ECO_HOLD_MARGIN=8 TOP_ECO_SETUP_MARGIN=10 TOP_ECO_DESIGN_MARGIN=20
TOP_ECO_SCRIPTS = $(SCRIPTS)/eco.tcl $(SCRIPTS)/clock_procs.tcl $(SCRIPTS)/top_fastroute.tcl \
                  $(SCRIPTS)/top_detail_route.tcl

# The lane views and GDS that a round reads: $(1) view folder, $(2) GDS
TOP_LANE_FILES = $(1)/spl_lane.lef $(1)/spl_lane_slow.lib $(1)/spl_lane_fast.lib \
                 $(1)/spl_lane_typical.lib $(2)

# $(1) target prefix, $(2) stamp folder, $(3) sign-off configuration,
# $(4) finished flow variant, $(5) prefix of the closure's variants,
# $(6) lane views, $(7) lane GDS
define TOP_CLOSURE
.PHONY: $(1)-rc $(1)-eco $(1)-eco-rc $(1)-eco2 $(1)-eco2-rc $(1)-eco-vt

$(1)-rc: $(1)-finish
	$$(STAGE) $(2)/rc "$(2)/finish $(3)" \
	  signoff run -j $$(NUM_CORES) $(3) -D result=$(4) --only parasitics --out build/signoff/$(1)-rc

$(1)-eco: $(1)-rc
	$$(STAGE) $(2)/eco "$(2)/rc $$(TOP_ECO_SCRIPTS) $$(TOP_ECO_ROUND1_PATCHES) $$(call TOP_LANE_FILES,$(6),$(7))" \
	  $$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) top-eco-run \
	  LANE_VIEWS=$(6) LANE_GDS=$(7) TOP_ECO_VARIANT=$(5)eco $$(TOP_ECO_ROUND1) \
	  TOP_ECO_KEEPOUT_DRC=$$(FLOW_BUILD)/top/reports/asap7/spl_top/$(4)/5_route_drc.rpt \
	  TOP_ECO_DB=$$(TOP_VARIANTS)/$(4)/6_final.odb TOP_ECO_SDC=$$(TOP_VARIANTS)/$(4)/6_final.sdc \
	  TOP_ECO_SPEF_DIR=$$(CURDIR)/build/signoff/$(1)-rc/parasitics

$(1)-eco-rc: $(1)-eco
	$$(STAGE) $(2)/eco-rc "$(2)/eco $(3)" \
	  signoff run -j $$(NUM_CORES) $(3) -D result=$(5)eco --only parasitics --out build/signoff/$(1)-eco-rc

$(1)-eco2: $(1)-eco-rc
	$$(STAGE) $(2)/eco2 "$(2)/eco-rc $$(TOP_ECO_SCRIPTS) $$(call TOP_LANE_FILES,$(6),$(7))" \
	  $$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) top-eco-run \
	  LANE_VIEWS=$(6) LANE_GDS=$(7) TOP_ECO_VARIANT=$(5)eco2 $$(TOP_ECO_ROUND2) \
	  TOP_ECO_DB=$$(TOP_VARIANTS)/$(5)eco/6_final.odb TOP_ECO_SDC=$$(TOP_VARIANTS)/$(5)eco/6_final.sdc \
	  TOP_ECO_SPEF_DIR=$$(CURDIR)/build/signoff/$(1)-eco-rc/parasitics

$(1)-eco2-rc: $(1)-eco2
	$$(STAGE) $(2)/eco2-rc "$(2)/eco2 $(3)" \
	  signoff run -j $$(NUM_CORES) $(3) -D result=$(5)eco2 --only parasitics --out build/signoff/$(1)-eco2-rc

$(1)-eco-vt: $(1)-eco2-rc
	$$(STAGE) $(2)/eco-vt "$(2)/eco2-rc $$(SCRIPTS)/eco_vt.tcl $$(call TOP_LANE_FILES,$(6),$(7))" \
	  $$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) top-eco-vt-run \
	  LANE_VIEWS=$(6) LANE_GDS=$(7) TOP_ECO_VT_VARIANT=$(5)eco-vt \
	  TOP_ECO_VT_DB=$$(TOP_VARIANTS)/$(5)eco2/6_final.odb TOP_ECO_VT_SDC=$$(TOP_VARIANTS)/$(5)eco2/6_final.sdc \
	  TOP_ECO_VT_SPEF_DIR=$$(CURDIR)/build/signoff/$(1)-eco2-rc/parasitics
endef

$(eval $(call TOP_CLOSURE,top,$(TOP_STAMPS),signoff/spl_top.toml,base,,$(FLOW_BUILD)/views,$(LANE_ECO_RESULTS)/6_final.gds))

# The closed top of the base: make signoff's result, the own checks', the
# start of the keyx top's floorplan and the hand-off's
TOP_FINAL_RESULTS ?= $(TOP_VARIANTS)/eco-vt

# TOP_ECO_DB names another routed top (for trials on a kept database).
# The top's configuration has no typical corner, which the ECO reads for
# the clock pin slew; its Liberty list is given here.
TOP_ECO_DB  ?= $(TOP_RESULTS)/6_final.odb
TOP_ECO_SDC ?= $(TOP_RESULTS)/6_final.sdc
TOP_ECO_PATCH ?=
TOP_ECO_KEEPOUT_DRC ?=

.PHONY: top-eco-run
top-eco-run:
	mkdir -p $(FLOW_BUILD)/top/results/asap7/spl_top/$(TOP_ECO_VARIANT)
	SPL_ECO_DB=$(TOP_ECO_DB) SPL_ECO_SDC=$(CURDIR)/constraints/spl_top_func.sdc \
	SPL_ECO_FLOW_SDC=$(TOP_ECO_SDC) SPL_ECO_SPEF_DIR=$(TOP_ECO_SPEF_DIR) \
	SPL_ECO_SPEF=$(TOP_RESULTS)/6_final.spef SPL_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	SPL_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) SPL_ECO_DESIGN_MARGIN=$(TOP_ECO_DESIGN_MARGIN) \
	SPL_ECO_PORT_TOLERANCE=$(TOP_ECO_PORT_TOLERANCE) SPL_ECO_BLOCK_PIN_SLEW=$(TOP_ECO_BLOCK_PIN_SLEW) SPL_ECO_TOP_LAYER=M7 SPL_ECO_REROUTE=$(TOP_ECO_REROUTE) \
	SPL_ECO_PATCH_TCL=$(TOP_ECO_PATCH) SPL_ECO_KEEPOUT_DRC=$(TOP_ECO_KEEPOUT_DRC) SPL_ECO_GRT_TCL=$(CURDIR)/$(SCRIPTS)/top_fastroute.tcl SPL_ECO_DRT_TCL=$(CURDIR)/$(SCRIPTS)/top_detail_route.tcl \
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) CORNERS="slow fast typical" \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $(LANE_VIEWS)/spl_lane_typical.lib' \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco run
	$(call ECO_ROUTE_CHECK,$(FLOW_BUILD)/top/reports/asap7/spl_top/$(TOP_ECO_VARIANT),$(FLOW_BUILD)/top/logs/asap7/spl_top/$(TOP_ECO_VARIANT))
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) ADDITIONAL_GDS=$(LANE_GDS) do-gds

# Threshold-voltage swaps on a routed top (flow/scripts/eco_vt.tcl), for
# the last few misses of an ECO round, with no new route. TOP_ECO_VT_DB
# names the routed top and TOP_ECO_VT_SPEF_DIR sign-off's extraction of it.
TOP_ECO_VT_VARIANT      ?= eco-vt
TOP_ECO_VT_DB           ?= $(TOP_ECO_RESULTS)/6_final.odb
TOP_ECO_VT_SDC          ?= $(TOP_ECO_RESULTS)/6_final.sdc
TOP_ECO_VT_SPEF_DIR     ?=
TOP_ECO_VT_SETUP_MARGIN  = 5
TOP_ECO_VT_HOLD_MARGIN   = 3

.PHONY: top-eco-vt-run
top-eco-vt-run:
	mkdir -p $(FLOW_BUILD)/top/results/asap7/spl_top/$(TOP_ECO_VT_VARIANT)
	SPL_ECO_DB=$(TOP_ECO_VT_DB) SPL_ECO_SDC=$(CURDIR)/constraints/spl_top_func.sdc \
	SPL_ECO_FLOW_SDC=$(TOP_ECO_VT_SDC) SPL_ECO_SPEF_DIR=$(TOP_ECO_VT_SPEF_DIR) \
	SPL_ECO_SETUP_MARGIN=$(TOP_ECO_VT_SETUP_MARGIN) SPL_ECO_HOLD_MARGIN=$(TOP_ECO_VT_HOLD_MARGIN) \
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VT_VARIANT) CORNERS="slow fast typical" \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $(LANE_VIEWS)/spl_lane_typical.lib' \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt run
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VT_VARIANT) do-6_report
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VT_VARIANT) ADDITIONAL_GDS=$(LANE_GDS) do-gds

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
