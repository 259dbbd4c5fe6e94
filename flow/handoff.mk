# Hand-off views

# Every view is built from the final database of its level, so each rule depends on
# the rule that makes that database. The views are listed in views.txt beside them.
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_LEVELS = seed_lane dragonera

# The kit has one set of extraction rules, so one SPEF serves every corner and is
# named for all three.
handoff_spef = $(1)_$(subst $(space),_,$(HANDOFF_CORNERS)).spef
handoff_files = $(1).gds $(1).v $(call handoff_spef,$(1)) $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) grade.sdc clock_layers.rpt
handoff_views = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/,$(call handoff_files,$(level))))

# Copies of the flow's final files
define handoff_copies
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

# Write the final netlist without fillers and taps
# The flow's own final netlist keeps them, since they have no Liberty cell by which
# it could leave them out, and a timing session cannot link them.
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final/$(1).odb
	@mkdir -p $$(@D) $(BUILD)/$(1)/handoff
	$$(call WRITE_NETLIST,$$<,$$@,$(BUILD)/$(1)/handoff/netlist.log)

$(HANDOFF)/$(1)/$(call handoff_spef,$(1)): $(BUILD)/$(1)/final/$(1).odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final/$(1).spef $$@

# Drop the library from each driving cell
# The flow writes the SDC from its slow scene, which binds the neighbours' buffer to
# the SS library, and a session at another corner then stops on it (STA-0115).
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc): $(HANDOFF)/$(1)/%.sdc: $(BUILD)/$(1)/final/$(1).odb
	@mkdir -p $$(@D)
	sed 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $(BUILD)/$(1)/final/$$*.sdc > $$@

$(HANDOFF)/$(1)/grade.sdc: flow/constraints/grade.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# Write the clock layer report of the final level
# A report that lists wires is handed over as it stands, and check-clock-layers-$(1)
# fails on it. A report that could not be written fails here.
$(HANDOFF)/$(1)/clock_layers.rpt: $(BUILD)/$(1)/final/$(1).odb
	@mkdir -p $$(@D)
	@rm -f $(CHECKS)/$(1)/clock_layers.log $(CHECKS)/$(1)/clock_layers.rpt
	@$(MAKE) --no-print-directory check-clock-layers-$(1) || echo "handoff: the clock layer report of $(1) is not empty"
	@grep -q '^clock layers: reading .*/final/$(1).def' $(CHECKS)/$(1)/clock_layers.log \
	  && grep -q '^clock layers: report .* has [0-9]* shapes' $(CHECKS)/$(1)/clock_layers.log \
	  || { echo "FAIL handoff: no clock layer report of the final $(1)"; exit 1; }
	cp $(CHECKS)/$(1)/clock_layers.rpt $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

# Lane abstract and timing views
# The abstract rule writes the TT view together with the SS and FF views.
$(HANDOFF)/seed_lane/seed_lane.lef: $(BUILD)/seed_lane/abstract/seed_lane.lef
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/seed_lane/seed_lane_$(corner).lib): $(HANDOFF)/seed_lane/%.lib: \
  $(BUILD)/seed_lane/abstract/seed_lane.lef
	@mkdir -p $(@D)
	cp $(BUILD)/seed_lane/abstract/$*.lib $@

# Top abstract and timing views
# Each corner is written in a session of its own, with the lane's view of that corner.
TOP_VIEWS = $(HANDOFF)/dragonera/dragonera.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dragonera/dragonera_$(corner).lib)

$(TOP_VIEWS) &: $(BUILD)/dragonera/final/dragonera.odb $(BUILD)/seed_lane/abstract/seed_lane.lef flow/scripts/handoff_views.tcl \
  flow/scripts/load.tcl flow/dragonera.mk $(call constraints,dragonera)
	@mkdir -p $(HANDOFF)/dragonera $(BUILD)/dragonera/handoff
	$(call PNR,dragonera,handoff_views,$(BUILD)/dragonera,$(BUILD)/dragonera/handoff/views_SS.log,LIB_CORNER=SS HANDOFF_DIR=$(HANDOFF)/dragonera)
	$(call PNR,dragonera,handoff_views,$(BUILD)/dragonera,$(BUILD)/dragonera/handoff/views_TT.log,LIB_CORNER=TT HANDOFF_DIR=$(HANDOFF)/dragonera)
	$(call PNR,dragonera,handoff_views,$(BUILD)/dragonera,$(BUILD)/dragonera/handoff/views_FF.log,LIB_CORNER=FF HANDOFF_DIR=$(HANDOFF)/dragonera)

# List the views
view_line = printf '%-24s %s\n' '$(1)' '$(2)';

$(HANDOFF)/views.txt: flow/handoff.mk
	@mkdir -p $(@D)
	@{ echo "Hand-off views of Dragonera-SLU, written by make handoff"; \
	  echo; \
	  echo "Each level has its own folder, seed_lane (the lane, placed eight times) and dragonera (the top)."; \
	  echo; \
	  $(call view_line,LEVEL.gds,layout merged with the cells and at the top with the lanes) \
	  $(call view_line,LEVEL.v,final netlist with the scan chains and at the top the lanes as instances) \
	  $(call view_line,$(call handoff_spef,LEVEL),extracted wires of the own nets of the level at every corner) \
	  $(call view_line,LEVEL.lef,abstract with the signal pins on the edges and the supply pins) \
	  $(call view_line,LEVEL_SS.lib,timing model at SS with the long-life grade) \
	  $(call view_line,LEVEL_TT.lib,timing model at TT) \
	  $(call view_line,LEVEL_FF.lib,timing model at FF on fresh silicon) \
	  $(call view_line,LEVEL_func.sdc,constraints of the functional mode) \
	  $(call view_line,LEVEL_shift.sdc,constraints of the scan shift mode) \
	  $(call view_line,grade.sdc,derate and limit script of the long-life grade) \
	  $(call view_line,clock_layers.rpt,clock wires above the leaf level that run below the trunk layers) \
	  echo; \
	  echo "The kit has one set of extraction rules, so the one SPEF serves SS, TT and FF."; \
	  echo "Each timing model is of the functional mode and was written in a session with its corner alone,"; \
	  echo "from constraints without a driving cell. The top's models hold the lanes' models of the same corner."; \
	  echo "The SDC files were written at SS and carry the long-life derates. At FF, source grade.sdc"; \
	  echo "with SIGNOFF_ROLE=fast in the environment, which leaves the end-of-life factor out."; \
	  echo "Their driving cells name no library, so that each corner takes its own buffer."; \
	  echo "The top's abstract has its supply pins on M8 and M9, and its signal pins are open in the obstructions."; } > $@
	@echo "handoff: wrote $@"

# Build every view of the levels in $(BUILD), then read them back
.PHONY: handoff-views handoff-check handoff-check-bad
handoff-views: $(handoff_views) $(HANDOFF)/views.txt
	@echo "handoff: $(words $(handoff_views)) views in $(HANDOFF)"
	@$(MAKE) --no-print-directory handoff-check

# Read back every view
# Each level is read at each corner in a session of its own, from the hand-off folder
# alone. The top reads the lane's hand-off views.
HANDOFF_CHECKS = $(BUILD)/checks/handoff
readback_macros_seed_lane = MACRO_LEFS='$(PLATFORM_DIR)/lef/fakeram_256x64.lef' \
	MACRO_LIBS='$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib'
readback_macros_dragonera = MACRO_LEFS='$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(HANDOFF)/seed_lane/seed_lane.lef' \
	MACRO_LIBS='$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(HANDOFF)/seed_lane/seed_lane_SS.lib'

# Read one level at one corner
# Arguments: level, corner, views folder, log file.
define read_back
	@echo "handoff-check: reading back $(1) at $(2), log $(4)"
	@mkdir -p $(dir $(4))
	@$(call LAYOUT_CHECK,$(1),flow/checks/read_back.tcl,$(4),$(readback_macros_$(1)) LIB_CORNER=$(2) \
	  VIEWS_DIR=$(3) SPEF_NAME=$(call handoff_spef,$(1)) MODES='$(HANDOFF_MODES)') > /dev/null; \
	  status=$$?; grep -E '^(read back|PASS|FAIL)' $(4); \
	  if [ $$status -ne 0 ] || ! grep -q '^read back: .* views, all passed' $(4); then \
	    echo "FAIL handoff-check: $(1) at $(2)"; exit 1; \
	  fi
endef

handoff-check:
	@failed=0; \
	for level in $(HANDOFF_LEVELS); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(MAKE) --no-print-directory handoff-read-one HANDOFF_LEVEL=$$level HANDOFF_CORNER=$$corner || failed=1; \
	  done; \
	done; \
	$(MAKE) --no-print-directory handoff-compare || failed=1; \
	if [ $$failed -ne 0 ]; then echo "handoff-check: FAIL"; exit 1; fi
	@echo "handoff-check: every view of both levels read back at $(HANDOFF_CORNERS), the lane's timing views match its netlist"

.PHONY: handoff-read-one
handoff-read-one:
	$(call read_back,$(HANDOFF_LEVEL),$(HANDOFF_CORNER),$(HANDOFF)/$(HANDOFF_LEVEL),$(HANDOFF_CHECKS)/$(HANDOFF_LEVEL)_$(HANDOFF_CORNER).log)

# Read back a lane SPEF with one net renamed. It must fail on that net alone.
HANDOFF_BAD = $(HANDOFF_CHECKS)/bad
handoff-check-bad:
	@echo "check: read-back of a lane SPEF with one net renamed, which must fail"
	@test -f $(HANDOFF)/seed_lane/$(call handoff_spef,seed_lane) || { echo "FAIL handoff-check-bad: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@for file in $(call handoff_files,seed_lane); do ln -s $(abspath $(HANDOFF))/seed_lane/$$file $(HANDOFF_BAD)/$$file; done
	@rm $(HANDOFF_BAD)/$(call handoff_spef,seed_lane)
	@net=$$(awk '/^\*NAME_MAP/ {map = 1; next} map && /^\*[0-9]+ / {print $$2; exit}' $(HANDOFF)/seed_lane/$(call handoff_spef,seed_lane)); \
	  test -n "$$net" || { echo "FAIL handoff-check-bad: no named net in the SPEF"; exit 1; }; \
	  echo "$$net" > $(HANDOFF_BAD)/renamed_net; \
	  sed "0,/^\*\([0-9]*\) $$net\$$/s//*\1 $${net}_renamed/" $(HANDOFF)/seed_lane/$(call handoff_spef,seed_lane) \
	    > $(HANDOFF_BAD)/$(call handoff_spef,seed_lane); \
	  echo "check: net $$net renamed to $${net}_renamed in $(HANDOFF_BAD)/$(call handoff_spef,seed_lane)"
	@if $(MAKE) --no-print-directory handoff-read-bad; then \
	  echo "check: the read-back passed a SPEF with a renamed net"; exit 1; fi
	@net=$$(cat $(HANDOFF_BAD)/renamed_net); \
	  grep -q "^FAIL seed_lane SS spef: .*$${net}_renamed" $(HANDOFF_BAD)/read_back.log \
	  || { echo "check: the read-back failed, but not on the renamed net"; exit 1; }; \
	  test $$(grep -c '^FAIL' $(HANDOFF_BAD)/read_back.log) -eq 1 \
	  || { echo "check: the read-back failed on more than the SPEF"; exit 1; }
	@echo "check: the read-back failed on the renamed net alone, as it must"

.PHONY: handoff-read-bad
handoff-read-bad:
	$(call read_back,seed_lane,SS,$(HANDOFF_BAD),$(HANDOFF_BAD)/read_back.log)

# Compare the lane's timing views with the port arcs of its netlist
# Each corner is timed in a session of its own, because a session with several corners
# gives the fast corner wrong figures. The views are the hand-off copies, and the
# netlist and SPEF those of the final lane.
HANDOFF_COMPARE = $(HANDOFF_CHECKS)/compare
compare_netlist = $(BUILD)/seed_lane/final/seed_lane.v
compare_spef = $(BUILD)/seed_lane/final/seed_lane.spef
compare_view = $(HANDOFF)/seed_lane/seed_lane_$(1).lib

# Time the port arcs of the lane netlist at one corner
# Arguments: corner, figures file without its extension.
define port_arcs
	@echo "handoff-compare: timing the lane netlist at $(1), log $(2).log"
	@mkdir -p $(dir $(2))
	@rm -f $(2).arcs
	@$(call LAYOUT_CHECK,seed_lane,flow/checks/port_arcs.tcl,$(2).log,LIB_CORNER=$(1) \
	  NETLIST=$(compare_netlist) SPEF=$(compare_spef) ARCS=$(2).arcs) > /dev/null; \
	  status=$$?; grep -E '^(port arcs|FAIL)' $(2).log; \
	  if [ $$status -ne 0 ]; then echo "FAIL handoff-compare: the session at $(1) stopped, exit $$status"; exit 1; fi
endef

.PHONY: handoff-compare handoff-arcs-one handoff-compare-bad
handoff-compare:
	@for file in $(compare_netlist) $(compare_spef) $(foreach corner,$(HANDOFF_CORNERS),$(call compare_view,$(corner))); do \
	  test -f $$file || { echo "FAIL handoff-compare: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_COMPARE)
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(MAKE) --no-print-directory handoff-arcs-one COMPARE_CORNER=$$corner || failed=1; \
	done; \
	python3 flow/checks/compare_arcs.py $(foreach corner,$(HANDOFF_CORNERS),\
	  --corner $(corner) $(call compare_view,$(corner)) $(HANDOFF_COMPARE)/seed_lane_$(corner).arcs) \
	  --report $(HANDOFF_COMPARE)/seed_lane.rpt || failed=1; \
	if [ $$failed -ne 0 ]; then echo "FAIL handoff-compare: see $(HANDOFF_COMPARE)/seed_lane.rpt"; exit 1; fi
	@echo "handoff-compare: report in $(HANDOFF_COMPARE)/seed_lane.rpt"

handoff-arcs-one:
	$(call port_arcs,$(COMPARE_CORNER),$(HANDOFF_COMPARE)/seed_lane_$(COMPARE_CORNER))

# Compare a lane view with one arc shifted by 30 ps. It must fail on that arc alone.
HANDOFF_COMPARE_BAD = $(HANDOFF_CHECKS)/compare_bad
handoff-compare-bad:
	@echo "check: comparison of a lane SS view with the setup of cand_ready shifted, which must fail"
	@test -f $(call compare_view,SS) || { echo "FAIL handoff-compare-bad: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_COMPARE_BAD) && mkdir -p $(HANDOFF_COMPARE_BAD)
	@python3 flow/checks/shift_arc.py $(call compare_view,SS) $(HANDOFF_COMPARE_BAD)/seed_lane_SS.lib \
	  cand_ready setup_rising rise_constraint 30
	$(call port_arcs,SS,$(HANDOFF_COMPARE_BAD)/seed_lane_SS)
	@if python3 flow/checks/compare_arcs.py --corner SS $(HANDOFF_COMPARE_BAD)/seed_lane_SS.lib \
	  $(HANDOFF_COMPARE_BAD)/seed_lane_SS.arcs --report $(HANDOFF_COMPARE_BAD)/seed_lane.rpt > $(HANDOFF_COMPARE_BAD)/compare.log; then \
	  cat $(HANDOFF_COMPARE_BAD)/compare.log; echo "check: the comparison passed a shifted arc"; exit 1; fi
	@cat $(HANDOFF_COMPARE_BAD)/compare.log
	@grep -q '^FAIL compare SS: cand_ready setup_rise on clk: ' $(HANDOFF_COMPARE_BAD)/compare.log \
	  || { echo "check: the comparison failed, but not on the setup of cand_ready"; exit 1; }
	@test $$(grep -c '^FAIL' $(HANDOFF_COMPARE_BAD)/compare.log) -eq 1 \
	  || { echo "check: the comparison failed on more than the shifted arc"; exit 1; }
	@echo "check: the comparison failed on the shifted arc alone, as it must"
