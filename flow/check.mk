# Floorplan checks and pictures

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/picture.tcl

.PHONY: check-seed_lane check-dragonera check-floorplan-bad picture-seed_lane picture-dragonera

# Check the floorplan and scan targets of a placed level
define floorplan_check
	@echo "check: floorplan and scan targets of $(1)"
	@$(call PNR,$(1),check_floorplan,$(BUILD)/$(1),$(BUILD)/$(1)/place/check.log)
	@grep -E '^(PASS|FAIL)|checks, ' $(BUILD)/$(1)/place/check.log
endef

check-seed_lane: place-seed_lane
	$(call floorplan_check,seed_lane)

check-dragonera: place-dragonera
	$(call floorplan_check,dragonera)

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

# Run the check on the placed lane with settings that break the layer limit. It must
# fail, and fail on that rule.
BAD_SETTINGS = flow/seed_lane.mk tests/cases/floorplan/lane_on_m7.mk
BAD_LOG = $(BUILD)/seed_lane/place/check_bad.log

check-floorplan-bad: place-seed_lane
	@echo "check: $(lastword $(BAD_SETTINGS)), which must fail"
	@if $(call PNR,seed_lane,check_floorplan,$(BUILD)/seed_lane,$(BAD_LOG),FLOW_SETTINGS='$(BAD_SETTINGS)') \
	  > /dev/null 2>&1; then \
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
