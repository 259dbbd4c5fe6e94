# ECO 1: the CAPPED counter of the lane

# The ECO'd design is built under its own root, with the same folders as the release
# below it, so that the release's rules and checks serve it unchanged.
ECO1 = $(BUILD)/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_RELEASED = $(sort $(shell find rtl tb model -type f))

# Patch a copy of the sources
# The release's rtl, tb and model stay as they are. The copy is made again whenever a
# patch or a released source changes.
$(ECO1_SRC)/inputs.sha: FORCE
	$(call stamp,$(ECO1_PATCHES) $(ECO1_RELEASED) eco/design_json.py designs/seed_lane.json designs/dragonera.json,)

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha
	@echo "eco1: patching a copy of the sources in $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model
	@cp -r rtl tb model $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch --quiet --forward --no-backup-if-mismatch -d $(ECO1_SRC) -p1 < $$patch || exit 1; \
	done
	@python3 eco/design_json.py designs/seed_lane.json $(ECO1_SRC) $(ECO1)/seed_lane.json \
	  --data tests/cases/lane tests/cases/lane_eco1
	@python3 eco/design_json.py designs/dragonera.json $(ECO1_SRC) $(ECO1)/dragonera.json
	@touch $@

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied

# Sources of each ECO'd level
eco1_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1)/$(1).json"))["files"]))')

# Synthesis of the patched lane
# Sign-off proves the ECO'd lane equal to it, and its cell count bounds the ECO.
$(ECO1)/seed_lane/synth/inputs.sha: $(ECO1_SRC)/applied FORCE
	$(call stamp,$(call eco1_files,seed_lane) $(call constraints,seed_lane) tools/synth.tcl,$(SYNTH_VT))

$(ECO1)/seed_lane/synth/synth.v: $(ECO1)/seed_lane/synth/inputs.sha
	@echo "synthesis: patched seed_lane"
	$(call SYNTH,seed_lane,$(@D),$(call eco1_files,seed_lane),flow/constraints/seed_lane.sdc,,)

# Synthesis of the logic that the ECO adds
$(ECO1)/delta/inputs.sha: FORCE
	$(call stamp,eco/eco1/delta.sv eco/eco1/delta.sdc tools/synth.tcl,$(SYNTH_VT))

$(ECO1)/delta/synth.v: $(ECO1)/delta/inputs.sha
	@echo "synthesis: ECO 1 logic"
	$(call SYNTH,eco1_delta,$(@D),eco/eco1/delta.sv,eco/eco1/delta.sdc,,)

# ECO stage on the released routed lane
ECO1_LANE_SCRIPTS = flow/scripts/eco1.tcl flow/scripts/load.tcl flow/scripts/hooks.tcl flow/scripts/clock_trunks.tcl tools/hooks/route_closing.tcl \
	tools/hooks/fanout_limit.tcl tools/hooks/net_layers.tcl

$(ECO1)/seed_lane/eco/inputs.sha: $(BUILD)/seed_lane/final/seed_lane.odb $(ECO1)/delta/synth.v FORCE
	$(call stamp,$(BUILD)/seed_lane/final/seed_lane.odb $(ECO1)/delta/synth.v $(ECO1_LANE_SCRIPTS) \
	  flow/seed_lane.mk $(call constraints,seed_lane),$(TOOL_THREADS))

$(ECO1)/seed_lane/eco/seed_lane.odb: $(ECO1)/seed_lane/eco/inputs.sha
	$(call PNR,seed_lane,eco1,$(ECO1)/seed_lane,$(ECO1)/seed_lane/eco/eco.log,\
	  RELEASE_RESULTS=$(BUILD)/seed_lane ECO_NETLIST=$(ECO1)/delta/synth.v)
	@grep -E '^eco1: .*(added|stitched)' $(ECO1)/seed_lane/eco/eco.log

# Final views of the ECO'd lane
$(ECO1)/seed_lane/final/inputs.sha: $(ECO1)/seed_lane/eco/seed_lane.odb FORCE
	$(call stamp,$(ECO1)/seed_lane/eco/seed_lane.odb flow/scripts/final.tcl flow/scripts/load.tcl flow/seed_lane.mk \
	  $(call constraints,seed_lane),$(TOOL_THREADS))

$(ECO1)/seed_lane/final/seed_lane.odb: $(ECO1)/seed_lane/final/inputs.sha
	$(call PNR,seed_lane,final,$(ECO1)/seed_lane,$(ECO1)/seed_lane/final/final.log)

$(ECO1)/seed_lane/final/seed_lane.gds: $(ECO1)/seed_lane/final/seed_lane.odb flow/scripts/gds.py
	@echo "gds: merging the ECO'd seed_lane"
	klayout -zz -r flow/scripts/gds.py -rd def=$(ECO1)/seed_lane/final/seed_lane.def -rd out=$@ \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" \
		-rd gds="$(KIT_GDS)" -rd empty='^fakeram' > $(ECO1)/seed_lane/final/gds.log 2>&1 \
		|| { tail -20 $(ECO1)/seed_lane/final/gds.log; exit 1; }
	@tail -1 $(ECO1)/seed_lane/final/gds.log

# Views of the ECO'd lane for the top, one session for each corner
$(ECO1)/seed_lane/abstract/inputs.sha: $(ECO1)/seed_lane/final/seed_lane.odb FORCE
	$(call stamp,$(ECO1)/seed_lane/final/seed_lane.odb flow/scripts/abstract.tcl flow/scripts/load.tcl flow/seed_lane.mk \
	  $(call constraints,seed_lane),final)

$(ECO1)/seed_lane/abstract/seed_lane.lef $(ECO1)/seed_lane/abstract/seed_lane_SS.lib \
  $(ECO1)/seed_lane/abstract/seed_lane_FF.lib &: $(ECO1)/seed_lane/abstract/inputs.sha
	$(call PNR,seed_lane,abstract,$(ECO1)/seed_lane,$(@D)/abstract_SS.log,LIB_CORNER=SS ABSTRACT_SOURCE=final)
	$(call PNR,seed_lane,abstract,$(ECO1)/seed_lane,$(@D)/abstract_TT.log,LIB_CORNER=TT ABSTRACT_SOURCE=final)
	$(call PNR,seed_lane,abstract,$(ECO1)/seed_lane,$(@D)/abstract_FF.log,LIB_CORNER=FF ABSTRACT_SOURCE=final)

# The released top with the ECO'd lanes
# The top's database, netlist and parasitics are the release's, copied. Its GDS is
# merged again with the ECO'd lane's.
ECO1_TOP_FILES = final/dragonera.odb final/dragonera.def final/dragonera.v final/dragonera.spef \
	final/dragonera_func.sdc final/dragonera_shift.sdc synth/synth.v

$(addprefix $(ECO1)/dragonera/,$(ECO1_TOP_FILES)): $(ECO1)/dragonera/%: $(BUILD)/dragonera/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO1)/dragonera/final/dragonera.gds: $(addprefix $(ECO1)/dragonera/,$(ECO1_TOP_FILES)) \
  $(ECO1)/seed_lane/final/seed_lane.gds $(ECO1)/seed_lane/abstract/seed_lane.lef flow/scripts/gds.py
	@echo "gds: merging dragonera with the ECO'd lanes"
	klayout -zz -r flow/scripts/gds.py -rd def=$(ECO1)/dragonera/final/dragonera.def -rd out=$@ \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS) $(ECO1)/seed_lane/abstract/seed_lane.lef" \
		-rd gds="$(KIT_GDS) $(ECO1)/seed_lane/final/seed_lane.gds" -rd empty='^fakeram' > $(ECO1)/dragonera/final/gds.log 2>&1 \
		|| { tail -20 $(ECO1)/dragonera/final/gds.log; exit 1; }
	@tail -1 $(ECO1)/dragonera/final/gds.log

.PHONY: eco1-seed_lane eco1-gds eco1-views
eco1-seed_lane: $(ECO1)/seed_lane/eco/seed_lane.odb $(ECO1)/seed_lane/synth/synth.v
eco1-views: $(ECO1)/seed_lane/abstract/seed_lane.lef
eco1-gds: $(ECO1)/seed_lane/final/seed_lane.gds $(ECO1)/dragonera/final/dragonera.gds

# Sign-off runs of the ECO'd levels
.PHONY: signoff-run-seed_lane_eco1 signoff-run-dragonera_eco1 function-seed_lane_eco1 function-dragonera_eco1 early-seed_lane_eco1
signoff-run-seed_lane_eco1 signoff-run-dragonera_eco1: signoff-run-%: eco1-src
	$(call signoff_level,$*)

function-seed_lane_eco1 function-dragonera_eco1: function-%: eco1-src
	@echo "sign-off: lock, design, bench, coverage and mutants of $*"
	$(call signoff_run,$*) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$*.function

early-seed_lane_eco1: $(ECO1)/seed_lane/synth/synth.v
	@echo "sign-off: early constraints of the synthesized, patched seed_lane"
	$(call signoff_run,seed_lane_eco1) --early $(ECO1)/seed_lane/synth/synth.v --out $(BUILD)/signoff/seed_lane_eco1.early

# Own checks of the ECO'd levels
# The release's checks run on the ECO's root, which holds the same folders, with the
# patched sources.
ECO1_CHECK_VARS = BUILD=$(ECO1) LANE_RTL='$(call eco1_files,seed_lane)' TOP_RTL='$(call eco1_files,dragonera)'

.PHONY: eco1-checks-seed_lane eco1-checks-dragonera
eco1-checks-seed_lane eco1-checks-dragonera: eco1-checks-%: eco1-src
	$(MAKE) --no-print-directory -k checks-$* check-$* $(ECO1_CHECK_VARS)

eco1-checks-dragonera: eco1-check-top

# Hand-off views of release 1.1
# The views are built from the ECO's root as from the release's. Make must not rebuild
# the databases there from the release's stage rules, so they are taken as they stand.
ECO1_BUILT = $(foreach file,seed_lane/final/seed_lane.odb seed_lane/final/seed_lane.gds seed_lane/abstract/seed_lane.lef \
	dragonera/final/dragonera.odb dragonera/final/dragonera.gds,-o $(ECO1)/$(file))

.PHONY: handoff handoff-1.0
handoff: eco1-gds eco1-views
	$(MAKE) --no-print-directory handoff-views BUILD=$(ECO1) $(ECO1_BUILT)
	$(MAKE) --no-print-directory handoff-compare-bad BUILD=$(ECO1) $(ECO1_BUILT)

handoff-1.0: gds-seed_lane abstract-seed_lane gds-dragonera
	$(MAKE) --no-print-directory handoff-views

# Pictures of the ECO'd lane with its new cells in red
# Each is a grey copy of the layout with the new cells, drawn alone, laid over it.
.PHONY: picture-eco1
picture-eco1: $(ECO1)/seed_lane/final/seed_lane.odb
	FLOW_SETTINGS=flow/seed_lane.mk RESULTS_DIR=$(ECO1)/seed_lane ECO_CHANGES=$(ECO1)/seed_lane/eco/changes.rpt \
	  PICTURE_OUT=$(ECO1)/seed_lane/eco1 QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/picture_eco.tcl \
	  > $(ECO1)/seed_lane/final/picture.log 2>&1 || { tail -20 $(ECO1)/seed_lane/final/picture.log; exit 1; }
	@tail -1 $(ECO1)/seed_lane/final/picture.log
	@mkdir -p doc/images
	@for view in extent close; do \
	  picture=$(ECO1)/seed_lane/eco1_$$view; \
	  convert $${picture}_all.png -colorspace Gray -colorspace sRGB -fill black -colorize 35% PNG24:$${picture}_grey.png && \
	  convert $${picture}_new.png -colorspace Gray -threshold 8% -morphology Dilate Disk:1.5 -colorspace sRGB \
	    -fill '#ff2020' -opaque white PNG24:$${picture}_marks.png && \
	  convert $${picture}_grey.png $${picture}_marks.png -compose Lighten -composite -colors 32 \
	    -set comment "ECO 1 on the routed seed_lane, new cells in red, drawn by make picture-eco1" \
	    doc/images/seed_lane_eco1_$$view.png || exit 1; \
	  echo "pictures: doc/images/seed_lane_eco1_$$view.png"; \
	done

# The top of release 1.1 against the top of 1.0
# The ECO leaves the top's layout, netlist and parasitics as released, byte for byte.
# Sign-off's frozen check refuses a start equal to the final layout, so this check
# stands in for it at the top.
ECO1_TOP_SAME = final/dragonera.def final/dragonera.odb final/dragonera.v final/dragonera.spef \
	final/dragonera_func.sdc final/dragonera_shift.sdc

define same_top
	@failed=0; \
	for file in $(ECO1_TOP_SAME); do \
	  if cmp -s $(1)/$$file $(2)/$$file; then echo "PASS top unchanged: $$file equals release 1.0's"; \
	  else echo "FAIL top unchanged: $$file differs from release 1.0's, or is missing"; failed=1; fi; \
	done; \
	exit $$failed
endef

.PHONY: eco1-check-top eco1-check-top-bad
eco1-check-top:
	@echo "check: the top of release 1.1 against the top of 1.0"
	$(call same_top,$(ECO1)/dragonera,$(BUILD)/dragonera)

# Move one cell of a copy of the top by a site. The check must fail on the DEF alone.
ECO1_TOP_BAD = $(BUILD)/checks/bad/top_moved
eco1-check-top-bad:
	@echo "check: a top with one cell moved by a site, which must fail"
	@rm -rf $(ECO1_TOP_BAD) && mkdir -p $(ECO1_TOP_BAD)/final
	@for file in $(ECO1_TOP_SAME); do ln -s $(abspath $(ECO1)/dragonera/$$file) $(ECO1_TOP_BAD)/$$file; done
	@rm $(ECO1_TOP_BAD)/final/dragonera.def
	@awk '!done && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF-4) += 54; done = 1 } { print }' \
	  $(ECO1)/dragonera/final/dragonera.def > $(ECO1_TOP_BAD)/final/dragonera.def
	@if $(MAKE) --no-print-directory eco1-check-top-run TOP_A=$(ECO1_TOP_BAD) > $(ECO1_TOP_BAD)/check.log; then \
	  cat $(ECO1_TOP_BAD)/check.log; echo "check: the check passed a moved cell"; exit 1; fi
	@cat $(ECO1_TOP_BAD)/check.log
	@test "$$(grep -c '^FAIL' $(ECO1_TOP_BAD)/check.log)" -eq 1 && grep -q '^FAIL top unchanged: final/dragonera.def' $(ECO1_TOP_BAD)/check.log \
	  || { echo "check: the check failed, but not on the DEF alone"; exit 1; }
	@echo "check: the check failed on the moved cell's DEF alone, as it must"

.PHONY: eco1-check-top-run
eco1-check-top-run:
	$(call same_top,$(TOP_A),$(BUILD)/dragonera)
