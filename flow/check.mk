# Floorplan checks and pictures

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOOR_CHECK = openroad -exit -no_init flow/scripts/check_floorplan.tcl
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/picture.tcl
LEVEL_RESULTS = SETTING_RESULTS_DIR=$(BUILD)/$(1) SETTING_LANE_RESULTS=$(BUILD)/seed_lane

.PHONY: check-floorplan-seed_lane check-floorplan-dragonera check-floorplan-bad picture-seed_lane picture-dragonera

check-floorplan-seed_lane: place-seed_lane
	FLOW_SETTINGS=flow/seed_lane.mk $(call LEVEL_RESULTS,seed_lane) $(FLOOR_CHECK)

check-floorplan-dragonera: place-dragonera
	FLOW_SETTINGS=flow/dragonera.mk $(call LEVEL_RESULTS,dragonera) $(FLOOR_CHECK)

# Run the check on the placed lane with settings that break the layer limit. It must
# fail, and fail on that rule.
check-floorplan-bad: place-seed_lane
	@echo "floorplan check on tests/cases/floorplan/lane_on_m7.mk, which must fail"
	@FLOW_SETTINGS="flow/seed_lane.mk tests/cases/floorplan/lane_on_m7.mk" $(call LEVEL_RESULTS,seed_lane) \
	  $(FLOOR_CHECK) > $(BUILD)/seed_lane/check_floorplan_bad.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(BUILD)/seed_lane/check_floorplan_bad.log; \
	  if [ $$status -eq 0 ]; then echo "the check passed a bad input"; exit 1; fi; \
	  if ! grep -q '^FAIL signal layers' $(BUILD)/seed_lane/check_floorplan_bad.log; then \
	    echo "the check failed, but not on the signal layers"; exit 1; fi; \
	  echo "the check failed on the signal layers, as it must"

picture-seed_lane: place-seed_lane
	FLOW_SETTINGS=flow/seed_lane.mk $(call LEVEL_RESULTS,seed_lane) $(PICTURE)

picture-dragonera: place-dragonera
	FLOW_SETTINGS=flow/dragonera.mk $(call LEVEL_RESULTS,dragonera) $(PICTURE)
