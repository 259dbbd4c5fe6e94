# Floorplan checks and pictures

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/picture.tcl

.PHONY: check-seed_lane check-dragonera check-floorplan-bad picture-seed_lane picture-dragonera

# Check the floorplan and scan targets of a level
# The check reads the latest layout that the level has reached, as the own checks do,
# and never starts a stage. Run the stages first.
define floorplan_check
	$(eval floorplan_stage := $(call latest_stage,$(1),$(FLOORPLAN_STAGES)))
	@echo "check: floorplan and scan targets of $(1) at $(floorplan_stage)"
	$(call need_stage,$(1),$(floorplan_stage),floorplan,$(FLOORPLAN_STAGES))
	@mkdir -p $(CHECKS)/$(1)
	@$(call LAYOUT_CHECK,$(1),flow/scripts/check_floorplan.tcl,$(CHECKS)/$(1)/floorplan.log,\
	  DEF=$(BUILD)/$(1)/$(floorplan_stage)/$(1).def) > /dev/null; \
	  status=$$?; grep -E '^(PASS|FAIL)|checks, ' $(CHECKS)/$(1)/floorplan.log || tail -5 $(CHECKS)/$(1)/floorplan.log; \
	  exit $$status
endef

check-seed_lane:
	$(call floorplan_check,seed_lane)

check-dragonera:
	$(call floorplan_check,dragonera)

# CI builds the placed lane in the same run, so there the checks wait for it and read it
FLOORPLAN_STAGES = $(CHECK_STAGES)
ifneq ($(filter ci,$(MAKECMDGOALS)),)
FLOORPLAN_STAGES = place
check-seed_lane check-floorplan-bad: place-seed_lane
endif

# Route a placed level globally and fail on any overflow
define groute_check
	@echo "groute: global route of the placed $(1)"
	@$(call PNR,$(1),groute_check,$(BUILD)/$(1),$(BUILD)/$(1)/place/groute.log)
	@grep -E '^groute: (PASS|FAIL)' $(BUILD)/$(1)/place/groute.log
endef

.PHONY: groute-seed_lane groute-dragonera
groute-seed_lane: place-seed_lane
	$(call groute_check,seed_lane)

groute-dragonera: place-dragonera
	$(call groute_check,dragonera)

# Run the check on the lane with settings that break the layer limit. It must fail,
# and fail on that rule.
BAD_SETTINGS = flow/seed_lane.mk tests/cases/floorplan/lane_on_m7.mk
BAD_LOG = $(CHECKS)/bad/floorplan.log

check-floorplan-bad:
	$(eval bad_stage := $(call latest_stage,seed_lane,$(FLOORPLAN_STAGES)))
	@echo "check: $(lastword $(BAD_SETTINGS)) on the seed_lane at $(bad_stage), which must fail"
	$(call need_stage,seed_lane,$(bad_stage),floorplan,$(FLOORPLAN_STAGES))
	@mkdir -p $(CHECKS)/bad
	@if $(call LAYOUT_CHECK,seed_lane,flow/scripts/check_floorplan.tcl,$(BAD_LOG),\
	  DEF=$(BUILD)/seed_lane/$(bad_stage)/seed_lane.def FLOW_SETTINGS='$(BAD_SETTINGS)') > /dev/null 2>&1; then \
	  grep -E '^(PASS|FAIL)' $(BAD_LOG); echo "check: the check passed a bad input"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(BAD_LOG)
	@grep -q '^FAIL signal layers' $(BAD_LOG) || { echo "check: the check failed, but not on the signal layers"; exit 1; }
	@echo "check: the check failed on the signal layers, as it must"

# Draw a placed level into its build folder
# The viewer leaves out cells narrower than about a pixel, so each level is drawn at
# about 0.28 um a pixel.
picture-seed_lane: place-seed_lane
	FLOW_SETTINGS=flow/seed_lane.mk RESULTS_DIR=$(BUILD)/seed_lane PICTURE_WIDTH=1000 $(PICTURE) \
	  > $(BUILD)/seed_lane/place/picture.log 2>&1 || { tail -20 $(BUILD)/seed_lane/place/picture.log; exit 1; }
	@tail -1 $(BUILD)/seed_lane/place/picture.log

picture-dragonera: place-dragonera
	FLOW_SETTINGS=flow/dragonera.mk RESULTS_DIR=$(BUILD)/dragonera LANE_RESULTS=$(BUILD)/seed_lane PICTURE_WIDTH=4000 \
	  $(PICTURE) > $(BUILD)/dragonera/place/picture.log 2>&1 || { tail -20 $(BUILD)/dragonera/place/picture.log; exit 1; }
	@tail -1 $(BUILD)/dragonera/place/picture.log

# Copy the placed pictures into the documents, cut to 32 colours to keep them small
.PHONY: doc-pictures
doc-pictures: picture-seed_lane picture-dragonera
	@mkdir -p doc/images
	@for level in seed_lane dragonera; do \
	  convert $(BUILD)/$$level/$${level}_place.png -colors 32 \
	    -set comment "placed $$level, drawn by make doc-pictures" doc/images/$${level}_placed.png || exit 1; \
	  echo "pictures: doc/images/$${level}_placed.png, $$(stat -c %s doc/images/$${level}_placed.png) bytes"; \
	done
