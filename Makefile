# Dragonera-SLU build

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_CORES ?= 4
SYNTH_PARAMS ?=

.PHONY: all
all: synth-seed_lane synth-dragonera

include tools/tools.mk

# Sources of each level
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
LANE_RTL := $(call design_files,seed_lane)
TOP_RTL := $(call design_files,dragonera)
constraints = flow/constraints/grade.sdc flow/constraints/$(1).sdc

# Stamp a stage's inputs by content
# The stamp is rewritten only when the sums or settings change, so a stage that
# depends on it reruns only then, whatever the files' dates. Built inputs are also
# prerequisites of the stamp, so that they are brought up to date before it.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo 'settings: $(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis of the lane
$(BUILD)/seed_lane/synth/inputs.sha: FORCE
	$(call stamp,$(LANE_RTL) $(call constraints,seed_lane) tools/synth.tcl,$(SYNTH_PARAMS) $(SYNTH_VT))

$(BUILD)/seed_lane/synth/synth.v: $(BUILD)/seed_lane/synth/inputs.sha
	@echo "synthesis: seed_lane $(SYNTH_PARAMS)"
	$(call SYNTH,seed_lane,$(@D),$(LANE_RTL),flow/constraints/seed_lane.sdc,$(SYNTH_PARAMS),)

# Synthesis of the top, with the lane as a black box
# Synthesis takes the lane's outputs as valid at 0.4 of the period and its inputs as due
# at 0.6, near the 650 ps lane budget, so the top does not wait for the lane's views.
$(BUILD)/dragonera/synth/inputs.sha: FORCE
	$(call stamp,$(TOP_RTL) $(call constraints,dragonera) tools/synth.tcl,$(SYNTH_VT))

$(BUILD)/dragonera/synth/synth.v: $(BUILD)/dragonera/synth/inputs.sha
	@echo "synthesis: dragonera"
	$(call SYNTH,dragonera,$(@D),$(TOP_RTL),flow/constraints/dragonera.sdc,,seed_lane)

.PHONY: synth-seed_lane synth-dragonera
synth-seed_lane: $(BUILD)/seed_lane/synth/synth.v
synth-dragonera: $(BUILD)/dragonera/synth/synth.v

# Layout stages
# Each stage opens the database that the stage before it saved under
# $(BUILD)/LEVEL/STAGE/LEVEL.odb and saves its own beside it. A stage is stamped
# with its own script and the scripts that it sources, so that a change reruns the
# flow from that stage on.
LAYOUT_STAGES := floorplan scan pdn place cts route eco final
script_scan := scan_swap
stage_script = $(or $(script_$(1)),$(1))
before_floorplan := synth
before_scan := floorplan
before_pdn := scan
before_place := pdn
before_cts := place
before_route := cts
before_eco := route
before_final := eco
stage_input = $(BUILD)/$(1)/$(before_$(2))/$(if $(filter floorplan,$(2)),synth.v,$(1).odb)
sources_place := scan_stitch
sources_cts := clock_trunks hooks
sources_route := clock_trunks hooks
sources_eco := hooks
hooks_cts := net_layers fanout_limit
hooks_route := net_layers fanout_limit
hooks_eco := routed_repair route_closing
sources_dragonera_place := port_fence
sources_dragonera_cts := clock_spine clock_gates
sources_dragonera_eco := clock_trunks clock_gates trunk_repair
layout_scripts = $(wildcard $(foreach script,load $(call stage_script,$(2)) $(sources_$(2)) $(sources_$(1)_$(2)),flow/scripts/$(script).tcl)) \
	$(foreach hook,$(hooks_$(2)),tools/hooks/$(hook).tcl)
extra_dragonera := $(BUILD)/seed_lane/abstract/seed_lane.lef $(BUILD)/seed_lane/abstract/seed_lane_SS.lib \
	$(BUILD)/seed_lane/abstract/seed_lane_FF.lib

define layout_stage
$(BUILD)/$(1)/$(2)/inputs.sha: $(call stage_input,$(1),$(2)) $(extra_$(1)) FORCE
	$$(call stamp,$(call stage_input,$(1),$(2)) $(call layout_scripts,$(1),$(2)) $(extra_$(1)) flow/$(1).mk $(call constraints,$(1)),$(TOOL_THREADS))

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.sha
	$$(call PNR,$(1),$(call stage_script,$(2)),$(BUILD)/$(1),$(BUILD)/$(1)/$(2)/$(2).log)

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(2)/$(1).odb
endef

$(foreach level,seed_lane dragonera,$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(level),$(stage)))))

# GDS of a routed level
# The kit's cell layouts and, at the top, the lane's GDS are merged into the final
# DEF by KLayout. The SRAM has no drawn layout and stays an empty cell.
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
KIT_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_lefs_seed_lane :=
gds_lefs_dragonera := $(BUILD)/seed_lane/abstract/seed_lane.lef
gds_blocks_seed_lane :=
gds_blocks_dragonera := $(BUILD)/seed_lane/final/seed_lane.gds

define gds_rule
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).odb $(gds_blocks_$(1)) flow/scripts/gds.py
	@echo "gds: merging $(1)"
	klayout -zz -r flow/scripts/gds.py -rd def=$(BUILD)/$(1)/final/$(1).def -rd out=$$@ \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS) $(gds_lefs_$(1))" \
		-rd gds="$(KIT_GDS) $(gds_blocks_$(1))" -rd empty='^fakeram' > $(BUILD)/$(1)/final/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/final/gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/final/gds.log

.PHONY: gds-$(1)
gds-$(1): $(BUILD)/$(1)/final/$(1).gds
endef

$(foreach level,seed_lane dragonera,$(eval $(call gds_rule,$(level))))

# Pictures of the routed levels
# Both are cut to 32 colours, like the placed pictures, to keep them small.
define routed_picture
.PHONY: picture-routed-$(1)
picture-routed-$(1): $(BUILD)/$(1)/final/$(1).odb
	FLOW_SETTINGS=flow/$(1).mk RESULTS_DIR=$(BUILD)/$(1) LANE_RESULTS=$(BUILD)/seed_lane PICTURE_STAGE=final \
	  PICTURE_WIDTH=$(2) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/picture.tcl \
	  > $(BUILD)/$(1)/final/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/final/picture.log; exit 1; }
	@mkdir -p doc/images
	convert $(BUILD)/$(1)/$(1)_final.png -colors 32 -set comment "routed $(1), drawn by make picture-routed-$(1)" \
	  doc/images/$(1)_routed.png
	@echo "pictures: doc/images/$(1)_routed.png, $$$$(stat -c %s doc/images/$(1)_routed.png) bytes"
endef

$(eval $(call routed_picture,seed_lane,1000))
$(eval $(call routed_picture,dragonera,2000))

# Lane views for the top
# One session for each corner, so that every view keeps its own clock-to-output.
# The views come from the final lane, with its extracted wires.
ABSTRACT_SOURCE ?= final

$(BUILD)/seed_lane/abstract/inputs.sha: $(BUILD)/seed_lane/$(ABSTRACT_SOURCE)/seed_lane.odb FORCE
	$(call stamp,$(BUILD)/seed_lane/$(ABSTRACT_SOURCE)/seed_lane.odb $(call layout_scripts,seed_lane,abstract) flow/seed_lane.mk $(call constraints,seed_lane),$(ABSTRACT_SOURCE))

$(BUILD)/seed_lane/abstract/seed_lane.lef $(BUILD)/seed_lane/abstract/seed_lane_SS.lib \
  $(BUILD)/seed_lane/abstract/seed_lane_FF.lib &: $(BUILD)/seed_lane/abstract/inputs.sha
	$(call PNR,seed_lane,abstract,$(BUILD)/seed_lane,$(@D)/abstract_SS.log,LIB_CORNER=SS ABSTRACT_SOURCE=$(ABSTRACT_SOURCE))
	$(call PNR,seed_lane,abstract,$(BUILD)/seed_lane,$(@D)/abstract_TT.log,LIB_CORNER=TT ABSTRACT_SOURCE=$(ABSTRACT_SOURCE))
	$(call PNR,seed_lane,abstract,$(BUILD)/seed_lane,$(@D)/abstract_FF.log,LIB_CORNER=FF ABSTRACT_SOURCE=$(ABSTRACT_SOURCE))

.PHONY: abstract-seed_lane
abstract-seed_lane: $(BUILD)/seed_lane/abstract/seed_lane.lef

# Equivalence of the placed lane and its RTL
$(BUILD)/seed_lane/equiv/inputs.sha: $(BUILD)/seed_lane/place/seed_lane.odb FORCE
	$(call stamp,$(BUILD)/seed_lane/place/seed_lane.odb $(BUILD)/seed_lane/synth/synth.v $(LANE_RTL) tools/tools.mk tools/netlist.tcl tools/drop_outputs.py,$(EQUIV_VT))

$(BUILD)/seed_lane/equiv/proved: $(BUILD)/seed_lane/equiv/inputs.sha
	@echo "equivalence: placed seed_lane against its RTL"
	$(call EQUIV,seed_lane,$(LANE_RTL),$(BUILD)/seed_lane/place/seed_lane.odb,$(BUILD)/seed_lane/synth/stages,$(BUILD)/seed_lane/equiv/run)
	touch $@

.PHONY: equiv-seed_lane
equiv-seed_lane: $(BUILD)/seed_lane/equiv/proved

# Sign-off runs
# Each run gets its own report folder under $(BUILD)/signoff.
signoff_run = signoff run signoff/$(1).toml -D build=$(BUILD) -j $(SIGNOFF_CORES)

.PHONY: function-seed_lane function-dragonera early-seed_lane early-dragonera
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function-seed_lane:
	@echo "sign-off: $(FUNCTION_CHECKS) of seed_lane"
	$(call signoff_run,seed_lane) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/seed_lane.function

function-dragonera:
	@echo "sign-off: $(FUNCTION_CHECKS) of dragonera"
	$(call signoff_run,dragonera) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/dragonera.function

early-seed_lane: place-seed_lane
	@echo "sign-off: early constraints and taps of the placed seed_lane"
	$(call signoff_run,seed_lane) --early $(BUILD)/seed_lane/place/seed_lane.def --out $(BUILD)/signoff/seed_lane.early

early-dragonera: synth-dragonera
	@echo "sign-off: early constraints of the synthesized dragonera"
	$(call signoff_run,dragonera) --early $(BUILD)/dragonera/synth/synth.v --out $(BUILD)/signoff/dragonera.early

# Floorplan and scan checks and pictures of the placed levels
include flow/check.mk
include flow/checks.mk
include flow/handoff.mk

# Benches on the RTL
# Every run of a level's bench must end on the line BENCH PASS, before the simulator's
# own closing report, whose lines begin with a dash. A level's runs are those of its design
# file and the more runs given to bench_level.
bench_field = $(shell python3 -c 'import json; v = json.load(open("designs/$(1).json"))["bench"]["$(2)"]; print(v if isinstance(v, str) else " ".join(v))')
bench_period = $(shell python3 -c 'import json; print(json.load(open("designs/$(1).json"))["clocks"][0]["period_ns"])')

# Build and run a bench: level, RTL files, build folder, more simulator options, more runs
define bench_level
	@echo "bench: building $(3)"
	@mkdir -p $(BUILD)/bench/$(3)
	@verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $(call bench_field,$(1),top) $(4) \
		-Mdir $(BUILD)/bench/$(3)/obj $(2) tb/models/*.v $(call bench_field,$(1),files) > $(BUILD)/bench/$(3)/build.log 2>&1 \
		|| { tail -20 $(BUILD)/bench/$(3)/build.log; exit 1; }
	@{ python3 -c 'import json; [print(p) for p in json.load(open("designs/$(1).json"))["bench"]["plusargs"]]'; \
	for plusargs in $(5); do echo "$$plusargs"; done; } | { \
	failed=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
		timeout 120 $(BUILD)/bench/$(3)/obj/V$(call bench_field,$(1),top) $$plusargs +period_ns=$(call bench_period,$(1)) \
			> $(BUILD)/bench/$(3)/$$name.log 2>&1; \
		if [ "$$(grep -v '^- ' $(BUILD)/bench/$(3)/$$name.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BUILD)/bench/$(3)/$$name.log; then \
			echo "bench: $(3) $$plusargs passed"; \
		else \
			grep -v '^- ' $(BUILD)/bench/$(3)/$$name.log | tail -3; echo "bench: $(3) $$plusargs FAILED"; failed=1; \
		fi; \
	done; \
	exit $$failed; }
endef

# The lane's own runs beyond sign-off's twelve
# latency_limit waits 70,000 cycles for map reads, which the gate simulations of sign-off
# would repeat on the netlist, so it runs here alone. Sign-off's bench takes twelve runs at
# most, so apply_twice, two applies under traffic, runs here too.
LANE_MORE_RUNS := +test=latency_limit +test=apply_twice

.PHONY: bench bench-seed_lane bench-seed_lane-fanin64 bench-dragonera
bench: bench-seed_lane bench-seed_lane-fanin64 bench-dragonera
bench-seed_lane:
	$(call bench_level,seed_lane,$(LANE_RTL),seed_lane,,$(LANE_MORE_RUNS))

# Build the lane at the largest fan-in that the requirements accept (32 lists, MERGE_FANIN 64)
# Sign-off may not override the lane's parameters, so its bench keeps the default of 16,
# and only this build defines LANE_MERGE_FANIN.
bench-seed_lane-fanin64:
	$(call bench_level,seed_lane,$(LANE_RTL),seed_lane-fanin64,+define+LANE_MERGE_FANIN=64,$(LANE_MORE_RUNS))
bench-dragonera:
	$(call bench_level,dragonera,$(TOP_RTL),dragonera,,)

# Reference and protocol models
include model/model.mk

# Whole sign-off of both levels
# The lane's run comes first, since the top's levels check reads that run on the same
# GDS and RTL. The own checks of both levels follow, each run to its end whatever
# failed before it, and the last line says whether every run and check passed.
# SIGNOFF_FLAGS passes more options to both runs, such as --record, which writes their
# figures to runs/signoff.csv, and --release.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = signoff-run-seed_lane signoff-run-dragonera checks-seed_lane checks-dragonera \
	check-seed_lane check-dragonera

define signoff_steps
	@failed=""; \
	for step in $(1); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory -k $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off, open or failed in$$failed"; exit 1; fi; \
	echo "signoff: both sign-off runs gave SIGNOFF PASS and every own check of both levels passed"
endef

# Run a level's whole sign-off and require SIGNOFF PASS
# A run with pending items ends SIGNOFF OPEN and exits 0, so the verdict is read from
# its report.
define signoff_level
	$(call signoff_run,$(1)) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1)
	@verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(BUILD)/signoff/$(1)/report.json) \
	  || { echo "signoff: no verdict in $(BUILD)/signoff/$(1)/report.json"; exit 1; }; \
	  if [ "$$verdict" != PASS ]; then echo "signoff: $(1) ended SIGNOFF $$verdict"; exit 1; fi
endef

.PHONY: signoff signoff-run-seed_lane signoff-run-dragonera
signoff: gds-seed_lane abstract-seed_lane gds-dragonera
	$(call signoff_steps,$(SIGNOFF_STEPS))

signoff-run-seed_lane signoff-run-dragonera: signoff-run-%:
	$(call signoff_level,$*)

# Checks on every landing
.PHONY: ci
ci: tools-check function-seed_lane function-dragonera bench-seed_lane bench-seed_lane-fanin64 place-seed_lane equiv-seed_lane early-seed_lane early-dragonera check-seed_lane \
	check-floorplan-bad
	@echo "ci: all checks passed"

# Hand-off views of both levels, read back, and the comparison of the lane's timing
# views seen to fail once on a damaged view
.PHONY: handoff
handoff: gds-seed_lane abstract-seed_lane gds-dragonera
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-compare-bad
