# ============================================================================
# Makefile
# Euphonia-SPL checks, continuous integration and flow entry
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

.DEFAULT_GOAL := ci

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT
export TMPDIR := /tmp

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHECK_OUT    := build/checks
TOP_DESIGN   := design.json

include flow/flow.mk
include flow/handoff.mk
include flow/keyx.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Bench runs and the lane flow start together. The flow step also runs the
# early constraint checks of both levels, and the floorplan rules wait for
# its placed database.
CI_STEPS := ci-bench-lane ci-bench-top ci-flow check-floorplan check-scan-order
CI_JOBS  ?= 3

.PHONY: ci ci-bench-lane ci-bench-top

ci:
	@rm -rf build/ci/status build/ci/logs
	@mkdir -p build/ci/status build/ci/logs
	@$(MAKE) --no-print-directory -k -j$(CI_JOBS) $(addprefix build/ci/status/,$(CI_STEPS)) || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat build/ci/status/$$step 2>/dev/null)" = PASS ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "failed: $$step (build/ci/logs/$$step.log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

build/ci/status/check-floorplan: build/ci/status/ci-flow

build/ci/status/%:
	@echo "=== $* started"
	@if $(MAKE) --no-print-directory $* >build/ci/logs/$*.log 2>&1; then \
	  echo PASS >$@; \
	else \
	  echo FAIL >$@; \
	fi
	@tail -n 30 build/ci/logs/$*.log | sed 's/^/  /'
	@echo "=== $* $$(cat $@)"

BENCH_CORES ?= 4

ci-bench-lane:
	signoff run -j $(BENCH_CORES) signoff/spl_lane.toml --only lock,design,bench,coverage,mutants --out build/ci/lane

ci-bench-top:
	signoff run -j $(BENCH_CORES) signoff/spl_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Builds both levels to GDS (each stage only where its inputs changed), runs
# the full sign-off of the lane and then of the top, and then every own
# check. Each step is reported and the target fails if any step failed.
SIGNOFF_STEPS := signoff-lane signoff-top check-floorplan check-floorplan-top check-vt \
                 check-xprop check-latency check-throughput check-scan-shift check-scan-order check-flat-timing check-faults \
                 check-internal-runs check-mutant-proofs \
                 signoff-lane-keyx signoff-top-keyx check-latency-keyx
SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-lane signoff-top signoff-lane-keyx signoff-top-keyx

signoff:
	@rm -rf build/release/status build/release/logs
	@mkdir -p build/release/status build/release/logs
	$(MAKE) --no-print-directory lane-views top-eco-vt keyx-src
	$(MAKE) --no-print-directory keyx-lane-views keyx-top-eco-vt
	@for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step >build/release/logs/$$step.log 2>&1; then \
	    echo PASS >build/release/status/$$step; \
	  else \
	    echo FAIL >build/release/status/$$step; \
	  fi; \
	  tail -n 3 build/release/logs/$$step.log | sed 's/^/  /'; \
	done
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ "$$(cat build/release/status/$$step)" != PASS ]; then \
	    failed=$$((failed + 1)); \
	    echo "failed: $$step (build/release/logs/$$step.log)"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# The command's verdict is its last line; only SIGNOFF PASS counts as passed.
# The lane's run goes where the top's levels check reads it (its [[macro]]
# report, named after the lane's flow result).
signoff-lane: lane-views
	@mkdir -p build/release
	signoff run -j $(SIGNOFF_CORES) signoff/spl_lane.toml --out build/signoff/spl_lane-eco2 | tee build/release/spl_lane.log
	tail -n 1 build/release/spl_lane.log | grep -q "SIGNOFF PASS"

signoff-top: top-eco-vt
	@mkdir -p build/release
	signoff run -j $(SIGNOFF_CORES) signoff/spl_top.toml --out build/signoff/spl_top-eco-vt | tee build/release/spl_top.log
	tail -n 1 build/release/spl_top.log | grep -q "SIGNOFF PASS"

# The keyx levels, on the patched copy (make keyx-src). The lane's result
# is its second ECO round (flow/keyx.mk), named here, since the stamps of
# the stages that read a configuration follow its content.
signoff-lane-keyx: keyx-lane-views
	@mkdir -p build/release
	signoff run -j $(SIGNOFF_CORES) signoff/spl_lane_keyx.toml -D result=$(KEYX_LANE_ECO2_VARIANT) --out build/signoff/spl_lane-keyx | tee build/release/spl_lane_keyx.log
	tail -n 1 build/release/spl_lane_keyx.log | grep -q "SIGNOFF PASS"

signoff-top-keyx: keyx-top-eco-vt
	@mkdir -p build/release
	signoff run -j $(SIGNOFF_CORES) signoff/spl_top_keyx.toml -D lane_result=$(KEYX_LANE_ECO2_VARIANT) --out build/signoff/spl_top-keyx | tee build/release/spl_top_keyx.log
	tail -n 1 build/release/spl_top_keyx.log | grep -q "SIGNOFF PASS"

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-top check-vt check-xprop check-latency check-throughput check-faults
.PHONY: check-scan-shift check-scan-order check-flat-timing check-internal-runs check-mutant-proofs

# The lane pin script places the scan pins on the west edge
check-floorplan:
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  ODB_FILE=$(LANE_RESULTS)/3_5_place_dp.odb LEVEL=spl_lane SCAN_PIN_SIDE=west

check-floorplan-top:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  ODB_FILE=$(TOP_RESULTS)/3_place.odb LEVEL=spl_top

# The final netlists, since timing repair swaps cells to SLVT
check-vt:
	python3 scripts/check_vt.py $(LANE_ECO_RESULTS)/6_final.v
	python3 scripts/check_vt.py $(TOP_FINAL_RESULTS)/6_final.v

check-xprop:
	OUT=$(CHECK_OUT)/xprop scripts/check_xprop.sh $(TOP_DESIGN)

check-latency:
	OUT=$(CHECK_OUT)/latency scripts/check_latency.sh $(TOP_DESIGN)

# The periodic key orders of the bench run test=periodic, each judged at the
# specification's four records per cycle. Every order is below it.
check-throughput:
	OUT=$(CHECK_OUT)/throughput scripts/check_throughput.sh $(TOP_DESIGN)

# Top bench runs that set state inside the design, and runs kept out of the
# sign-off list, with the saturation run also on a count that wraps
check-internal-runs:
	OUT=$(CHECK_OUT)/internal tests/internal/run_internal.sh

# Surviving mutants that change no port, each proved equal to the original,
# and an observable mutant of each module, which the proof must reject
check-mutant-proofs:
	python3 tests/mutants/prove_mutants.py --out $(CHECK_OUT)/mutant_proofs

# Scan shift through every chain of the final netlists. The top run takes
# the lane netlist for its four lanes.
SCAN_LANE_NETLIST ?= $(LANE_ECO_RESULTS)/6_final.v
SCAN_TOP_NETLIST  ?= $(TOP_FINAL_RESULTS)/6_final.v

check-scan-shift:
	python3 scripts/check_scan_shift.py --lane $(SCAN_LANE_NETLIST) --out $(CHECK_OUT)/scan_shift/lane
	python3 scripts/check_scan_shift.py --lane $(SCAN_LANE_NETLIST) --top $(SCAN_TOP_NETLIST) --out $(CHECK_OUT)/scan_shift/top

# The tree stage's scan reorder on a four-flop chain whose scan-out path
# shares a buffer with logic (tests/cases/scan_order). It fails when that
# logic changes its source, when the chain does not trace in the expected
# order, or when the session stops.
SCAN_ORDER_SCRIPT ?= $(CURDIR)/flow/scripts/scan_leaf_order.tcl

check-scan-order:
	mkdir -p $(CHECK_OUT)/scan_order
	SCAN_ORDER_SCRIPT=$(SCAN_ORDER_SCRIPT) SCAN_ORDER_CASE=$(CURDIR)/tests/cases/scan_order/spl_scan_case.v \
	  openroad -exit -no_init -no_splash scripts/check_scan_order.tcl >$(CHECK_OUT)/scan_order/check.log 2>&1 \
	  || { grep -E "SCAN ORDER|ERROR|Error" $(CHECK_OUT)/scan_order/check.log; exit 1; }
	grep "SCAN ORDER" $(CHECK_OUT)/scan_order/check.log
	grep -q "SCAN ORDER PASS" $(CHECK_OUT)/scan_order/check.log

# Top and lane final netlists with their own SPEF, the lane's read once per
# instance. The check fails on negative setup or hold slack of the flat top
# in any mode and corner, and when it cannot run or read a slack.
check-flat-timing:
	FLAT_NO_SPEF=0 OUT=$(CHECK_OUT)/flat_timing JOBS=2 THREADS=2 \
	FLAT_TOP_NETLIST=$(TOP_FINAL_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef \
	FLAT_LANE_NETLIST=$(LANE_ECO_RESULTS)/6_final.v FLAT_LANE_SPEF=$(LANE_ECO_RESULTS)/6_final.spef \
	scripts/check_flat_timing.sh

# Each own check must fail on its bad input, and for the expected reason
FAULT_OUT := $(CHECK_OUT)/faults
LANE_LEFS := $(PLATFORM_LEF)/fakeregfile_64x64.lef $(PLATFORM_LEF)/fakeram7_128x64.lef
TOP_LEFS  := $(PLATFORM_LEF)/fakeram_256x64.lef tests/cases/floorplan/spl_lane_abstract.lef
BAD_FLOORPLAN := PENDING_FILE=/dev/null TECH_LEF=$(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
                 SC_LEF=$(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                 MACRO_ROWS_HALO_X=2 MACRO_ROWS_HALO_Y=2

check-faults:
	@mkdir -p $(FAULT_OUT)

# floorplan rules, lane
	! env $(BAD_FLOORPLAN) LEVEL=spl_lane MAX_ROUTING_LAYER=M7 ADDITIONAL_LEFS="$(LANE_LEFS)" \
	  DEF_FILE=tests/cases/floorplan/lane_bad.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl >$(FAULT_OUT)/floorplan_lane.log 2>&1
	for rule in utilization keepout pin_sides orientation pin_edge layers outline scan_ports; do \
	  grep -Eq "^$$rule +FAIL" $(FAULT_OUT)/floorplan_lane.log || { echo "rule $$rule did not fail"; exit 1; }; \
	done

# floorplan rules, top
	! env $(BAD_FLOORPLAN) LEVEL=spl_top MAX_ROUTING_LAYER=M7 ADDITIONAL_LEFS="$(TOP_LEFS)" \
	  DEF_FILE=tests/cases/floorplan/top_bad.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl >$(FAULT_OUT)/floorplan_top.log 2>&1
	grep -Eq "^channels +FAIL" $(FAULT_OUT)/floorplan_top.log

# floorplan rules, missing database
	! env $(BAD_FLOORPLAN) LEVEL=spl_lane MAX_ROUTING_LAYER=M6 ODB_FILE=$(FAULT_OUT)/missing.odb \
	  openroad -no_splash -exit scripts/check_floorplan.tcl >$(FAULT_OUT)/floorplan_missing.log 2>&1
	grep -q "not found" $(FAULT_OUT)/floorplan_missing.log

# SLVT share
	! python3 scripts/check_vt.py tests/cases/vt/slvt_heavy.v >$(FAULT_OUT)/vt.log 2>&1
	grep -q "above 35%" $(FAULT_OUT)/vt.log

# four-state reset
	! OUT=$(FAULT_OUT)/xprop scripts/check_xprop.sh tests/cases/xprop/unreset.json >$(FAULT_OUT)/xprop.log 2>&1
	grep -q "^XPROP rec_ready is x" $(FAULT_OUT)/xprop.log

# latency, with a bound one edge tighter than the base pipeline
	! LIMIT=12 BEATS=100 OUT=$(FAULT_OUT)/latency scripts/check_latency.sh $(TOP_DESIGN) >$(FAULT_OUT)/latency.log 2>&1
	grep -q "late write" $(FAULT_OUT)/latency.log

# scan shift, with the scan enable of one flop tied low
	! python3 scripts/check_scan_shift.py --lane $(SCAN_LANE_NETLIST) --fault se-low \
	  --out $(FAULT_OUT)/scan_shift >$(FAULT_OUT)/scan_shift.log 2>&1
	grep -q "wrong scan_out on chains 3" $(FAULT_OUT)/scan_shift.log

# scan order, with the reorder as it was before commit f6c5777, which moved
# the buffer that the scan-out path shares with logic
	git show 1884670:flow/scripts/scan_leaf_order.tcl >$(FAULT_OUT)/scan_leaf_order_unmended.tcl
	! $(MAKE) --no-print-directory check-scan-order CHECK_OUT=$(FAULT_OUT)/scan_order_unmended \
	  SCAN_ORDER_SCRIPT=$(CURDIR)/$(FAULT_OUT)/scan_leaf_order_unmended.tcl >$(FAULT_OUT)/scan_order.log 2>&1
	grep -q "SCAN ORDER FAIL: x/B is fed from f1/QN after the reorder, from f3/QN before" $(FAULT_OUT)/scan_order.log

# flat timing, a lane SPEF without one net
	! FLAT_TOP_NETLIST=tests/cases/flat/spl_top.v FLAT_LANE_NETLIST=tests/cases/flat/spl_lane.v \
	  FLAT_TOP_SPEF=tests/cases/flat/spl_top.spef FLAT_LANE_SPEF=tests/cases/flat/spl_lane_unannotated.spef \
	  FLAT_MODES=func FLAT_CORNERS=slow OUT=$(FAULT_OUT)/flat_timing \
	  scripts/check_flat_timing.sh >$(FAULT_OUT)/flat_timing.log 2>&1
	grep -q "unannotated drivers: 4" $(FAULT_OUT)/flat_timing.log

# flat timing, a top SDC that does not source the port budget helper, which
# the top's session rewrites to leave the lanes' registers out of the mean
	rm -rf $(FAULT_OUT)/flat_nohook && mkdir -p $(FAULT_OUT)/flat_nohook
	sed '/source \/opt\/signoff\/sdc.tcl/d' constraints/spl_top_func.sdc >$(FAULT_OUT)/flat_nohook/spl_top_func.sdc
	cp constraints/spl_lane_func.sdc $(FAULT_OUT)/flat_nohook/
	! FLAT_CONSTRAINTS=$(FAULT_OUT)/flat_nohook FLAT_NO_SPEF=1 \
	  FLAT_TOP_NETLIST=tests/cases/flat/spl_top.v FLAT_LANE_NETLIST=tests/cases/flat/spl_lane.v \
	  FLAT_MODES=func FLAT_CORNERS=slow OUT=$(FAULT_OUT)/flat_timing_nohook \
	  scripts/check_flat_timing.sh >$(FAULT_OUT)/flat_timing_nohook.log 2>&1
	grep -q "spl_top_func.sdc does not source the port budget helper" $(FAULT_OUT)/flat_timing_nohook.log

# flat timing, small netlists whose functional constraints miss setup at
# the slow corner and hold at both, while shift mode meets both
	! FLAT_CONSTRAINTS=tests/cases/flat FLAT_MODES="func shift" FLAT_CORNERS="slow fast" \
	  FLAT_TOP_NETLIST=tests/cases/flat/spl_top.v FLAT_LANE_NETLIST=tests/cases/flat/spl_lane.v \
	  FLAT_TOP_SPEF=tests/cases/flat/spl_top.spef FLAT_LANE_SPEF=tests/cases/flat/spl_lane.spef \
	  OUT=$(FAULT_OUT)/flat_timing_slack \
	  scripts/check_flat_timing.sh >$(FAULT_OUT)/flat_timing_slack.log 2>&1
	grep -q "FLAT FAIL: func slow setup slack -" $(FAULT_OUT)/flat_timing_slack.log
	grep -q "FLAT FAIL: func fast hold slack -" $(FAULT_OUT)/flat_timing_slack.log
	grep -q "3 of 8 slacks are negative" $(FAULT_OUT)/flat_timing_slack.log

# flat timing, the same case in shift mode alone, which must pass
	FLAT_CONSTRAINTS=tests/cases/flat FLAT_MODES=shift FLAT_CORNERS="slow fast" \
	  FLAT_TOP_NETLIST=tests/cases/flat/spl_top.v FLAT_LANE_NETLIST=tests/cases/flat/spl_lane.v \
	  FLAT_TOP_SPEF=tests/cases/flat/spl_top.spef FLAT_LANE_SPEF=tests/cases/flat/spl_lane.spef \
	  OUT=$(FAULT_OUT)/flat_timing_met \
	  scripts/check_flat_timing.sh >$(FAULT_OUT)/flat_timing_met.log 2>&1
	grep -q "^FLAT PASS" $(FAULT_OUT)/flat_timing_met.log

# ECO route check, a router report with a violation left, and a round
# that changed nets but wrote no router report
	! $(MAKE) --no-print-directory check-eco-route ECO_REPORTS=tests/cases/eco/left ECO_LOGS=tests/cases/eco/left \
	  >$(FAULT_OUT)/eco_left.log 2>&1
	grep -q "1 detailed-route violations left" $(FAULT_OUT)/eco_left.log
	! $(MAKE) --no-print-directory check-eco-route ECO_REPORTS=tests/cases/eco/silent ECO_LOGS=tests/cases/eco/silent \
	  >$(FAULT_OUT)/eco_silent.log 2>&1
	grep -q "neither tests/cases/eco/silent/eco_route_drc.rpt nor FLW-0975" $(FAULT_OUT)/eco_silent.log

	@echo "every own check failed on its bad input"

# The ECO route check of flow/flow.mk on a given report and log folder
.PHONY: check-eco-route
check-eco-route:
	$(call ECO_ROUTE_CHECK,$(ECO_REPORTS),$(ECO_LOGS))

# ----------------------------------------------------------------------------
# Late change (keyx)
# ----------------------------------------------------------------------------

# The revision keyx is a patch on a fresh copy of the committed base RTL,
# bench and scripts, so that the base tree still rebuilds the base. The
# sign-off configurations read the copy through design files whose paths
# start at the project root. Add mutants to KEYX_CHECKS for a full bench run.
KEYX_PATCH  := eco/keyx.patch
KEYX_DIR    := build/keyx
KEYX_SRC    := $(KEYX_DIR)/src
KEYX_TREE   := design.json designs model rtl scripts tb tests
KEYX_CHECKS ?= lock,design,bench,coverage
KEYX_CORES  ?= 3

.PHONY: keyx-src keyx-bench check-latency-keyx

# A hunk that needs fuzz, or that was applied before, fails the target
keyx-src:
	rm -rf $(KEYX_DIR)
	mkdir -p $(KEYX_SRC) $(KEYX_DIR)/designs
	git archive HEAD -- $(KEYX_TREE) | tar -x -C $(KEYX_SRC)
	patch -d $(KEYX_SRC) -p1 -F0 -N --batch --no-backup-if-mismatch -i $(abspath $(KEYX_PATCH))
	sed -E 's#"(rtl|tb|model)/#"$(KEYX_SRC)/\1/#' $(KEYX_SRC)/design.json >$(KEYX_DIR)/designs/spl_top.json
	sed -E 's#"(rtl|tb|model)/#"$(KEYX_SRC)/\1/#' $(KEYX_SRC)/designs/spl_lane.json >$(KEYX_DIR)/designs/spl_lane.json

keyx-bench: keyx-src
	signoff run -j $(KEYX_CORES) signoff/spl_top_keyx.toml --only $(KEYX_CHECKS) --out build/signoff/keyx-bench

# The base script and latency bench, run from the copy on the patched RTL
check-latency-keyx: keyx-src
	cd $(KEYX_SRC) && OUT=$(CURDIR)/$(CHECK_OUT)/latency-keyx $(CURDIR)/scripts/check_latency.sh design.json
