# ============================================================================
# handoff.mk
# Hand-off views of one revision for chip integration
# ============================================================================

# make handoff REVISION=keyx gathers the views of one revision under
# build/handoff/REVISION. It starts no flow stage and no sign-off run, and
# stops before writing anything when an input is missing. The SPEF comes
# from each level's sign-off run, which must have read the same database.
REVISION       ?= base
HANDOFF_LEVELS ?= spl_lane spl_top
HANDOFF_JOBS   ?= 2

# The closed database of each level, as make signoff builds and signs it
# off, and the top's GDS holds that lane's GDS.
HANDOFF_LANE_RESULTS_base = $(LANE_ECO_RESULTS)
HANDOFF_LANE_VIEWS_base   = $(LANE_VIEWS)
HANDOFF_TOP_RESULTS_base  = $(TOP_FINAL_RESULTS)
HANDOFF_LANE_SIGNOFF_base = build/signoff/spl_lane-eco2
HANDOFF_TOP_SIGNOFF_base  = build/signoff/spl_top-eco-vt

HANDOFF_LANE_RESULTS_keyx = $(KEYX_LANE_FINAL_RESULTS)
HANDOFF_LANE_VIEWS_keyx   = $(KEYX_LANE_VIEWS)
HANDOFF_TOP_RESULTS_keyx  = $(TOP_VARIANTS)/keyx-eco-vt
HANDOFF_LANE_SIGNOFF_keyx = build/signoff/spl_lane-keyx
HANDOFF_TOP_SIGNOFF_keyx  = build/signoff/spl_top-keyx

HANDOFF_LANE_SIGNOFF ?= $(HANDOFF_LANE_SIGNOFF_$(REVISION))
HANDOFF_TOP_SIGNOFF  ?= $(HANDOFF_TOP_SIGNOFF_$(REVISION))

.PHONY: handoff

handoff:
	@[ -n "$(HANDOFF_LANE_RESULTS_$(REVISION))" ] || { echo "HANDOFF FAIL: unknown revision '$(REVISION)' (base or keyx)"; exit 1; }
	REVISION=$(REVISION) LEVELS="$(HANDOFF_LEVELS)" JOBS=$(HANDOFF_JOBS) \
	LANE_RESULTS=$(HANDOFF_LANE_RESULTS_$(REVISION)) LANE_VIEWS=$(HANDOFF_LANE_VIEWS_$(REVISION)) \
	TOP_RESULTS=$(HANDOFF_TOP_RESULTS_$(REVISION)) \
	LANE_SIGNOFF=$(HANDOFF_LANE_SIGNOFF) TOP_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) \
	scripts/handoff.sh
