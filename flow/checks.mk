# Own design checks

# The checks read the databases that the layout stages left and never start a stage
# themselves, so run the stages first. A missing database fails the check.
CHECKS = $(BUILD)/checks
CHECK_STAGES = place cts route eco final
SLVT_LIMIT = 35
LANE_SETTINGS = MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x64.lef MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

.PHONY: checks-seed_lane checks-dragonera checks-bad

# Find the latest of the given stages that a level has reached
latest_stage = $(patsubst $(BUILD)/$(1)/%/$(1).odb,%,$(lastword $(wildcard $(foreach stage,$(2),$(BUILD)/$(1)/$(stage)/$(1).odb))))

# Fail unless a level has reached one of the given stages
# Arguments: level, stage found, check, stages.
define need_stage
	@test -n "$(2)" || { echo "FAIL $(3): $(1) has no database of the stages $(4) in $(BUILD)/$(1)"; exit 1; }
endef

# Fail when the final stage of a level lacks its extracted parasitics
# Arguments: level, stage found, check.
define need_final_spef
	$(if $(filter final,$(2)),@test -f $(BUILD)/$(1)/final/$(1).spef \
	  || { echo "FAIL $(3): no extracted parasitics $(BUILD)/$(1)/final/$(1).spef"; exit 1; })
endef

# Write a level's netlist at a stage, unless it is newer than the database
# Checks that run in parallel read the same netlists, so the writer holds a lock and
# the others wait for it. A netlist that failed half written is removed, since it
# would otherwise pass for a current one.
define stage_netlist
	@test -f $(BUILD)/$(1)/$(2)/$(1).odb || { echo "FAIL checks: no $(2) database of $(1)"; exit 1; }
	@mkdir -p $(CHECKS)/$(1)
	@exec 9> $(CHECKS)/$(1)/$(2).lock; flock 9; \
	if [ ! $(CHECKS)/$(1)/$(2).v -nt $(BUILD)/$(1)/$(2)/$(1).odb ]; then \
	  echo "checks: writing the $(2) netlist of $(1)"; \
	  trap 'rm -f $(CHECKS)/$(1)/$(2).v' EXIT; \
	  $(call WRITE_NETLIST,$(BUILD)/$(1)/$(2)/$(1).odb,$(CHECKS)/$(1)/$(2).v,$(CHECKS)/$(1)/$(2)_netlist.log); \
	  trap - EXIT; \
	fi
endef

# Run a testbench and show its summary
# Arguments: what runs, file list, testbench, log file, options, and a file that
# records a failure in place of stopping the recipe.
define run_bench
	@echo "checks: simulating $(1), log $(4)"
	@$(call SIM,$(2),$(3),$(4),$(5)); status=$$?; \
	  grep -E '^(scan|reset): (chain|rst_n|ring_rst_n|first|last)|(SCAN|RESET) (PASS|FAIL)' $(4) | sed 's/^ERROR: [^ ]* //'; \
	  if [ $$status -eq 124 ]; then echo "FAIL $(1): the simulation passed its time limit"; \
	  elif [ $$status -ne 0 ]; then \
	    grep -qE '(SCAN|RESET) FAIL' $(4) || tail -20 $(4); echo "FAIL $(1): exit $$status"; \
	  elif ! grep -qE '^(SCAN|RESET) PASS' $(4); then echo "FAIL $(1): no pass line in $(4)"; status=1; \
	  fi; \
	  if [ $$status -ne 0 ]; then $(if $(6),touch $(6),exit 1); fi
endef

# Copy the cell models for every flavor
# The kit ships models of its RVT cells only. The LVT and SLVT cells have the same
# functions, so their models are copies with the flavor's suffix.
$(CHECKS)/cells/cells.f:
	@mkdir -p $(@D)
	@for model in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v; do \
	  name=$$(basename $$model .v); \
	  cp $$model $(@D)/$$name.v; \
	  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(@D)/$${name}_L.v; \
	  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(@D)/$${name}_SL.v; \
	done
	@ls $(@D)/*.v > $@
	@echo "checks: $$(wc -l < $@) cell model files in $(@D)"

# Shift through every chain of the final netlist
# The chains, their lengths and whether each inverts are traced from the netlist of
# the final database, at the top with the final lane netlist in each lane instance.
# The lengths are written only when every chain is whole.
define scan_trace
	@echo "checks: tracing the scan chains of $(2), log $(3)"
	@python3 flow/checks/scan_chains.py $(1) --top $(2) --lengths $(4) --members $(5) > $(3); \
	  status=$$?; grep -E '^(PASS|FAIL)|^scan: [0-9]+ chain' $(3); exit $$status
endef

scan_count = $$(grep -o '+length' $(1) | wc -l)

define scan_check
	@echo "check: scan shift of the final $(1)"
	$(if $(2),$(call stage_netlist,seed_lane,final))
	$(call stage_netlist,$(1),final)
	@rm -f $(CHECKS)/$(1)/scan_lengths.txt
	$(call scan_trace,$(if $(2),--block seed_lane $(CHECKS)/seed_lane/final.v) $(CHECKS)/$(1)/final.v,$(1),$(CHECKS)/$(1)/scan_trace.log,\
	  $(CHECKS)/$(1)/scan_lengths.txt,$(CHECKS)/$(1)/scan_members.txt)
	@{ cat $(CHECKS)/cells/cells.f; echo tb/models/fakeram_256x64.v; \
	  $(if $(2),echo $(CHECKS)/seed_lane/final.v;) echo $(CHECKS)/$(1)/final.v; echo flow/checks/scan_chain_tb.sv; } \
	  > $(CHECKS)/$(1)/scan.f
	$(call run_bench,scan shift of $(1),$(CHECKS)/$(1)/scan.f,scan_chain_tb,$(CHECKS)/$(1)/scan.log,\
	  $(SIM_NETLIST_OPTIONS) $(call sim_define,DUT=$(1)) $(call sim_define,CHAINS=$(call scan_count,$(CHECKS)/$(1)/scan_lengths.txt)) \
	  $$(cat $(CHECKS)/$(1)/scan_lengths.txt))
endef

.PHONY: check-scan-seed_lane check-scan-dragonera check-scan-bad
check-scan-seed_lane: $(CHECKS)/cells/cells.f
	$(call scan_check,seed_lane,)

check-scan-dragonera: $(CHECKS)/cells/cells.f
	$(call scan_check,dragonera,lanes)

# Break one link of a copy of the final lane, with its scan input tied low
# Both the trace and the shift must fail on the chain that holds the link, and only on
# that chain. The shift takes the lengths traced from the whole lane.
SCAN_BAD = $(CHECKS)/bad/scan

check-scan-bad: $(CHECKS)/cells/cells.f
	@echo "check: scan chains of a final lane with a broken link, which must fail on that chain"
	$(call stage_netlist,seed_lane,final)
	@mkdir -p $(SCAN_BAD)
	@rm -f $(SCAN_BAD)/lengths.txt $(SCAN_BAD)/shift.failed
	$(call scan_trace,$(CHECKS)/seed_lane/final.v,seed_lane,$(SCAN_BAD)/whole.log,$(SCAN_BAD)/lengths.txt,\
	  $(SCAN_BAD)/members.txt)
	@python3 flow/checks/break_chain.py $(CHECKS)/seed_lane/final.v $(SCAN_BAD)/broken.v 5000 --members $(SCAN_BAD)/members.txt \
	  > $(SCAN_BAD)/break.log; status=$$?; cat $(SCAN_BAD)/break.log; exit $$status
	@sed -n 's/^break_chain: the link is on chain \([0-9]*\) .*/\1/p' $(SCAN_BAD)/break.log > $(SCAN_BAD)/chain.txt
	@test -s $(SCAN_BAD)/chain.txt || { echo "FAIL check-scan-bad: no chain named in $(SCAN_BAD)/break.log"; exit 1; }
	@if python3 flow/checks/scan_chains.py $(SCAN_BAD)/broken.v --top seed_lane > $(SCAN_BAD)/trace.log; then \
	  echo "check: the trace passed a broken chain"; exit 1; fi
	@grep -E '^FAIL' $(SCAN_BAD)/trace.log
	@test "$$(grep -E '^FAIL seed_lane chain' $(SCAN_BAD)/trace.log | cut -d' ' -f4 | tr -d :)" = "$$(cat $(SCAN_BAD)/chain.txt)" \
	  || { echo "check: the trace failed, but not on exactly chain $$(cat $(SCAN_BAD)/chain.txt)"; exit 1; }
	@{ cat $(CHECKS)/cells/cells.f; echo tb/models/fakeram_256x64.v; echo $(SCAN_BAD)/broken.v; \
	  echo flow/checks/scan_chain_tb.sv; } > $(SCAN_BAD)/shift.f
	$(call run_bench,scan shift of the broken lane,$(SCAN_BAD)/shift.f,scan_chain_tb,$(SCAN_BAD)/shift.log,\
	  $(SIM_NETLIST_OPTIONS) $(call sim_define,DUT=seed_lane) $(call sim_define,CHAINS=$(call scan_count,$(SCAN_BAD)/lengths.txt)) \
	  $$(cat $(SCAN_BAD)/lengths.txt),$(SCAN_BAD)/shift.failed)
	@test -f $(SCAN_BAD)/shift.failed || { echo "check: the shift passed a broken chain"; exit 1; }
	@grep -q 'SCAN FAIL: 1 of 4 chains broken' $(SCAN_BAD)/shift.log \
	  && grep -q "^scan: chain $$(cat $(SCAN_BAD)/chain.txt) .*BROKEN" $(SCAN_BAD)/shift.log \
	  || { echo "check: the shift failed, but not on exactly chain $$(cat $(SCAN_BAD)/chain.txt)"; exit 1; }
	@echo "check: the trace and the shift failed on chain $$(cat $(SCAN_BAD)/chain.txt) alone, as they must"

# Reset the netlist and the RTL in four states
# The netlist is the latest that the level has reached. The RTL runs without its
# concurrent assertions, because the simulator cannot infer the clock of a $$past in
# a disable iff. The benches run those assertions.
define reset_check
	$(eval reset_stage := $(call latest_stage,$(1),$(CHECK_STAGES)))
	$(if $(2),$(eval lane_stage := $(call latest_stage,seed_lane,$(CHECK_STAGES))))
	@echo "check: four-state reset of $(1), netlist at $(reset_stage) and RTL"
	$(call need_stage,$(1),$(reset_stage),reset,$(CHECK_STAGES))
	$(call stage_netlist,$(1),$(reset_stage))
	$(if $(2),$(call need_stage,seed_lane,$(lane_stage),reset,$(CHECK_STAGES)))
	$(if $(2),$(call stage_netlist,seed_lane,$(lane_stage)))
	@rm -f $(CHECKS)/$(1)/reset.failed
	@{ cat $(CHECKS)/cells/cells.f; echo tb/models/fakeram_256x64.v; \
	  $(if $(2),echo $(CHECKS)/seed_lane/$(lane_stage).v;) echo $(CHECKS)/$(1)/$(reset_stage).v; echo tb/reset_sim_tb.sv; } \
	  > $(CHECKS)/$(1)/reset_netlist.f
	$(call run_bench,reset of the $(1) netlist,$(CHECKS)/$(1)/reset_netlist.f,reset_sim_tb,$(CHECKS)/$(1)/reset_netlist.log,\
	  $(SIM_NETLIST_OPTIONS) $(if $(2),$(call sim_define,TOP_LEVEL)),$(CHECKS)/$(1)/reset.failed)
	@python3 flow/checks/strip_assertions.py $(CHECKS)/$(1)/rtl $(3)
	@{ for file in $(notdir $(3)); do echo $(CHECKS)/$(1)/rtl/$$file; done; ls tb/models/*.v; echo tb/reset_sim_tb.sv; } \
	  > $(CHECKS)/$(1)/reset_rtl.f
	$(call run_bench,reset of the $(1) RTL,$(CHECKS)/$(1)/reset_rtl.f,reset_sim_tb,$(CHECKS)/$(1)/reset_rtl.log,\
	  $(if $(2),$(call sim_define,TOP_LEVEL)),$(CHECKS)/$(1)/reset.failed)
	@test ! -f $(CHECKS)/$(1)/reset.failed || { echo "FAIL reset of $(1)"; exit 1; }
endef

.PHONY: check-reset-seed_lane check-reset-dragonera check-reset-bad
check-reset-seed_lane: $(CHECKS)/cells/cells.f
	$(call reset_check,seed_lane,,$(LANE_RTL))

check-reset-dragonera: $(CHECKS)/cells/cells.f
	$(call reset_check,dragonera,lanes,$(TOP_RTL))

# Simulate a small lane whose ireq_valid flop has no reset. It must fail on that port.
check-reset-bad:
	@echo "check: reset of tests/cases/checks/lane_unreset_valid.sv, which must fail"
	@mkdir -p $(CHECKS)/bad
	@{ echo tests/cases/checks/lane_unreset_valid.sv; echo tb/reset_sim_tb.sv; } > $(CHECKS)/bad/reset.f
	@if $(MAKE) --no-print-directory -f Makefile check-reset-run RESET_LIST=$(CHECKS)/bad/reset.f \
	  RESET_LOG=$(CHECKS)/bad/reset.log; then \
	  echo "check: the reset check passed a flop without reset"; exit 1; fi
	@grep -q '^reset: first unknown ireq_valid' $(CHECKS)/bad/reset.log \
	  || { echo "check: the reset check failed, but not on ireq_valid"; exit 1; }
	@echo "check: the reset check failed on ireq_valid, as it must"

.PHONY: check-reset-run
check-reset-run:
	$(call run_bench,reset of $(RESET_LIST),$(RESET_LIST),reset_sim_tb,$(RESET_LOG),)

# Report clock wires above the leaf level that run below the trunk layers
# The report is a hand-off item. It is written from the routed layout, or from the
# latest layout with wires, and the check passes only when it is empty.
define clock_layers_check
	$(eval layers_stage := $(call latest_stage,$(1),route eco final))
	@echo "check: clock layers of $(1) at $(layers_stage)"
	$(call need_stage,$(1),$(layers_stage),clock layers,route eco final)
	@mkdir -p $(CHECKS)/$(1)
	@$(call LAYOUT_CHECK,$(1),flow/checks/clock_layers.tcl,$(CHECKS)/$(1)/clock_layers.log,\
	  DEF=$(BUILD)/$(1)/$(layers_stage)/$(1).def REPORT=$(CHECKS)/$(1)/clock_layers.rpt) > /dev/null; \
	  status=$$?; grep -E '^(clock layers|PASS|FAIL)|^  ' $(CHECKS)/$(1)/clock_layers.log; exit $$status
endef

.PHONY: check-clock-layers-seed_lane check-clock-layers-dragonera check-clock-layers-bad
check-clock-layers-seed_lane:
	$(call clock_layers_check,seed_lane)

check-clock-layers-dragonera:
	$(call clock_layers_check,dragonera)

# Read a small lane layout with its trunk on M3. It must fail on that wire.
check-clock-layers-bad:
	@echo "check: clock layers of tests/cases/checks/clock_trunk_m3.def, which must fail"
	@mkdir -p $(CHECKS)/bad
	@if $(call LAYOUT_CHECK,seed_lane,flow/checks/clock_layers.tcl,$(CHECKS)/bad/clock_layers.log,\
	  DEF=tests/cases/checks/clock_trunk_m3.def REPORT=$(CHECKS)/bad/clock_layers.rpt CLOCK_PORTS=clk) \
	  > /dev/null 2>&1; then \
	  grep -E '^(clock layers|PASS|FAIL)' $(CHECKS)/bad/clock_layers.log; echo "check: the clock layer check passed an M3 trunk"; exit 1; \
	fi
	@grep -E '^(clock layers|PASS|FAIL)' $(CHECKS)/bad/clock_layers.log
	@grep -q '^trunk M3 ' $(CHECKS)/bad/clock_layers.rpt \
	  || { echo "check: the clock layer check failed, but did not report the M3 trunk"; exit 1; }
	@echo "check: the clock layer report holds the M3 trunk, as it must"

# Measure clock insertion delay and skew in the lane and through the top
# Each level is read at its final stage, in the OpenRCX extraction that sign-off uses.
define insertion_check
	@echo "check: clock insertion and skew of the final $(1)"
	$(call openrcx_spef,$(1),$(BUILD)/$(1)/final/$(1).def,$(CHECKS)/$(1),insertion)
	@$(call LAYOUT_CHECK,$(1),flow/checks/clock_insertion.tcl,$(CHECKS)/$(1)/insertion.log,\
	  LAYOUT=$(BUILD)/$(1)/final/$(1).def SPEF=$(CHECKS)/$(1)/openrcx.spef \
	  FIGURES=$(CHECKS)/$(1)/insertion.txt LANE_FIGURES=$(CHECKS)/seed_lane/insertion.txt) > /dev/null; \
	  status=$$?; grep -E '^(insertion|PASS|FAIL)' $(CHECKS)/$(1)/insertion.log; exit $$status
endef

.PHONY: check-insertion-seed_lane check-insertion-dragonera check-insertion-bad
check-insertion-seed_lane:
	$(call insertion_check,seed_lane)

check-insertion-dragonera: check-insertion-seed_lane
	$(call insertion_check,dragonera)

# Time a small tree whose two flops are clocked eight buffers apart. It must fail on skew.
check-insertion-bad:
	@echo "check: clock insertion of tests/cases/checks/skewed_tree.def, which must fail"
	@mkdir -p $(CHECKS)/bad
	@if $(call LAYOUT_CHECK,seed_lane,flow/checks/clock_insertion.tcl,$(CHECKS)/bad/insertion.log,\
	  LAYOUT=tests/cases/checks/skewed_tree.def SDC_FILE=tests/cases/checks/skewed_tree.sdc \
	  FIGURES=$(CHECKS)/bad/insertion.txt) > /dev/null 2>&1; then \
	  grep -E '^(insertion|PASS|FAIL)' $(CHECKS)/bad/insertion.log; echo "check: the insertion check passed a skewed tree"; exit 1; \
	fi
	@grep -E '^(insertion|PASS|FAIL)' $(CHECKS)/bad/insertion.log
	@grep -q '^FAIL clk skew' $(CHECKS)/bad/insertion.log \
	  || { echo "check: the insertion check failed, but not on skew"; exit 1; }
	@echo "check: the insertion check failed on skew, as it must"

# Count the SLVT share of the latest netlist of a level
define slvt_check
	$(eval slvt_stage := $(call latest_stage,$(1),$(CHECK_STAGES)))
	@echo "check: SLVT share of $(1) at $(slvt_stage)"
	$(call need_stage,$(1),$(slvt_stage),slvt,$(CHECK_STAGES))
	$(call stage_netlist,$(1),$(slvt_stage))
	@python3 flow/checks/slvt_share.py $(CHECKS)/$(1)/$(slvt_stage).v --limit $(SLVT_LIMIT) --macros fakeram_256x64 seed_lane
endef

.PHONY: check-slvt-seed_lane check-slvt-dragonera check-slvt-bad
check-slvt-seed_lane:
	$(call slvt_check,seed_lane)

check-slvt-dragonera:
	$(call slvt_check,dragonera)

# Count a netlist with four SLVT cells in ten. It must fail.
check-slvt-bad:
	@echo "check: SLVT share of tests/cases/checks/slvt_heavy.v, which must fail"
	@if python3 flow/checks/slvt_share.py tests/cases/checks/slvt_heavy.v --limit $(SLVT_LIMIT); then \
	  echo "check: the SLVT check passed 40%"; exit 1; fi
	@echo "check: the SLVT check failed, as it must"

# Time the top flat with all eight lanes
# Each level is timed from its latest netlist, with the parasitics that its stage
# extracted, or with estimates from its placement, which leave out some nets and so
# fail the annotation count. Clocks are ideal while either level is only placed.
# The constraints are first resolved in a session of the top with the lanes' views
# of the same corner, as the top's sign-off reads them, and the flat run reads them
# as written there.
FLAT_RUNS = func:SS func:FF shift:SS shift:FF

define level_parasitics
	@if [ -f $(BUILD)/$(1)/$(2)/$(1).spef ]; then \
	  echo "checks: $(1) parasitics extracted at $(2)"; ln -sf $(abspath $(BUILD)/$(1)/$(2)/$(1).spef) $(CHECKS)/$(1)/flat.spef; \
	else \
	  echo "checks: $(1) parasitics estimated from its $(2) placement"; \
	  $(call LAYOUT_CHECK,$(1),flow/checks/estimate_spef.tcl,$(CHECKS)/$(1)/estimate.log,\
	    LAYOUT=$(BUILD)/$(1)/$(2)/$(1).odb SPEF=$(CHECKS)/$(1)/flat.spef) > /dev/null \
	    || { tail -5 $(CHECKS)/$(1)/estimate.log; exit 1; }; \
	fi
endef

.PHONY: check-flat-dragonera check-flat-bad
check-flat-dragonera:
	$(eval top_stage := $(call latest_stage,dragonera,$(CHECK_STAGES)))
	$(eval lane_stage := $(call latest_stage,seed_lane,$(CHECK_STAGES)))
	@echo "check: flat timing of dragonera at $(top_stage) with seed_lane at $(lane_stage)"
	$(call need_stage,dragonera,$(top_stage),flat,$(CHECK_STAGES))
	$(call need_stage,seed_lane,$(lane_stage),flat,$(CHECK_STAGES))
	$(call stage_netlist,dragonera,$(top_stage))
	$(call stage_netlist,seed_lane,$(lane_stage))
	$(call need_final_spef,dragonera,$(top_stage),flat)
	$(call need_final_spef,seed_lane,$(lane_stage),flat)
	$(call level_parasitics,dragonera,$(top_stage))
	$(call level_parasitics,seed_lane,$(lane_stage))
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  $(call LAYOUT_CHECK,dragonera,flow/checks/top_constraints.tcl,$(CHECKS)/dragonera/flat_$${mode}_$${corner}_sdc.log,\
	    MODE=$$mode LIB_CORNER=$$corner CLOCKS=$(if $(filter place,$(top_stage) $(lane_stage)),ideal,propagated) \
	    TOP_NETLIST=$(CHECKS)/dragonera/$(top_stage).v TOP_SPEF=$(CHECKS)/dragonera/flat.spef \
	    OUTPUT=$(CHECKS)/dragonera/flat_$${mode}_$${corner}.sdc) > /dev/null \
	    || { grep -E '^FAIL' $(CHECKS)/dragonera/flat_$${mode}_$${corner}_sdc.log || tail -5 $(CHECKS)/dragonera/flat_$${mode}_$${corner}_sdc.log; \
	      failed=1; continue; }; \
	  grep -E '^constraints' $(CHECKS)/dragonera/flat_$${mode}_$${corner}_sdc.log; \
	  $(call LAYOUT_CHECK,dragonera,flow/checks/flat_timing.tcl,$(CHECKS)/dragonera/flat_$${mode}_$${corner}.log,\
	    $(LANE_SETTINGS) MODE=$$mode LIB_CORNER=$$corner CLOCKS=$(if $(filter place,$(top_stage) $(lane_stage)),ideal,propagated) \
	    SDC_FILE=$(CHECKS)/dragonera/flat_$${mode}_$${corner}.sdc \
	    TOP_NETLIST=$(CHECKS)/dragonera/$(top_stage).v LANE_NETLIST=$(CHECKS)/seed_lane/$(lane_stage).v \
	    TOP_SPEF=$(CHECKS)/dragonera/flat.spef LANE_SPEF=$(CHECKS)/seed_lane/flat.spef \
	    REPORT=$(CHECKS)/dragonera/flat_$${mode}_$${corner}.rpt) > /dev/null || failed=1; \
	  grep -E '^(flat|PASS|FAIL)' $(CHECKS)/dragonera/flat_$${mode}_$${corner}.log; \
	done; \
	exit $$failed

# Time the placed top and lanes with a core clock of 300 ps. It must fail on setup.
check-flat-bad:
	@echo "check: flat timing with tests/cases/checks/flat_fast_clock.sdc, which must fail"
	@test -f $(CHECKS)/dragonera/flat.spef -a -f $(CHECKS)/seed_lane/flat.spef \
	  || { echo "FAIL checks: run make check-flat-dragonera first, for its netlists and parasitics"; exit 1; }
	@mkdir -p $(CHECKS)/bad
	@if $(call LAYOUT_CHECK,dragonera,flow/checks/flat_timing.tcl,$(CHECKS)/bad/flat.log,\
	  $(LANE_SETTINGS) MODE=func LIB_CORNER=SS CLOCKS=ideal SDC_FILE=tests/cases/checks/flat_fast_clock.sdc \
	  TOP_NETLIST=$(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),$(CHECKS)/dragonera/$(stage).v))) \
	  LANE_NETLIST=$(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),$(CHECKS)/seed_lane/$(stage).v))) \
	  TOP_SPEF=$(CHECKS)/dragonera/flat.spef LANE_SPEF=$(CHECKS)/seed_lane/flat.spef \
	  REPORT=$(CHECKS)/bad/flat.rpt) > /dev/null 2>&1; then \
	  grep -E '^(flat|PASS|FAIL)' $(CHECKS)/bad/flat.log; echo "check: the flat check passed a 300 ps clock"; exit 1; \
	fi
	@grep -E '^(flat|PASS|FAIL)' $(CHECKS)/bad/flat.log
	@grep -q '^FAIL flat func SS: setup slack' $(CHECKS)/bad/flat.log \
	  || { echo "check: the flat check failed, but not on setup slack"; exit 1; }
	@echo "check: the flat check failed on setup slack, as it must"

# Extract a routed level in OpenRCX for the clock checks
# The extraction is kept until the layout changes. Checks that run in parallel share
# it, so the writer holds a lock, and a failed extraction leaves no file behind.
# Arguments: level, layout, folder, check.
clock_lefs_seed_lane = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
clock_lefs_dragonera = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(BUILD)/seed_lane/abstract/seed_lane.lef
clock_libs_seed_lane = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
clock_libs_dragonera = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(BUILD)/seed_lane/abstract/seed_lane_SS.lib
OPENROAD_CHECK = openroad -no_splash -no_init -threads $(CHECK_THREADS) -exit

define openrcx_spef
	@test -f $(2) || { echo "FAIL $(4): no layout $(2)"; exit 1; }
	@mkdir -p $(3)
	@exec 9> $(3)/openrcx.lock; flock 9; \
	if [ ! $(3)/openrcx.spef -nt $(2) ]; then \
	  echo "checks: extracting $(2) in OpenRCX"; rm -f $(3)/openrcx.spef; \
	  DEF=$(2) LEFS='$(clock_lefs_$(1))' SPEF=$(3)/openrcx.spef.part PLATFORM_DIR='$(PLATFORM_DIR)' \
	    $(OPENROAD_CHECK) flow/checks/extract_openrcx.tcl > $(3)/openrcx.log 2>&1; \
	  status=$$?; grep -E '^(extraction|FAIL)' $(3)/openrcx.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^extraction: .* to ' $(3)/openrcx.log; then \
	    rm -f $(3)/openrcx.spef.part; tail -5 $(3)/openrcx.log; echo "FAIL $(4): extraction of $(2) failed"; exit 1; fi; \
	  mv $(3)/openrcx.spef.part $(3)/openrcx.spef; \
	fi
endef

# Hold every clock pin of a routed level to the SDC's clock-path limit
# Sign-off's electrical check holds no clock pin to that limit, so this check stands in
# for it. Each mode is timed at SS, TT and FF in a session of its own.
CLOCK_SLEW_RUNS = func:SS func:TT func:FF shift:SS shift:TT shift:FF

# Arguments: level, layout, report folder, SDC.
define clock_slew_check
	@echo "check: clock pin slew of $(2)"
	$(call openrcx_spef,$(1),$(2),$(3),clock slew)
	@failed=0; \
	for run in $(CLOCK_SLEW_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; log=$(3)/clock_slew_$${mode}_$${corner}.log; \
	  DEF=$(2) LEFS='$(clock_lefs_$(1))' SPEF=$(3)/openrcx.spef PLATFORM_DIR='$(PLATFORM_DIR)' \
	    SDC_FILE=$(4) MODE=$$mode LIB_CORNER=$$corner VT_FLAVORS='R L SL' MACRO_LIBS='$(clock_libs_$(1))' \
	    LABEL=$$mode/$$corner NUM_THREADS=$(CHECK_THREADS) $(OPENROAD_CHECK) flow/checks/clock_slew.tcl > $$log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|^  [^ ]+ [0-9.]+ ps against' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS clock slew' $$log; then \
	    grep -qE '^(PASS|FAIL)' $$log || { tail -5 $$log; echo "FAIL clock slew $$mode/$$corner: no verdict in $$log"; }; \
	    failed=1; fi; \
	done; \
	exit $$failed
endef

.PHONY: check-clock-slew-seed_lane check-clock-slew-dragonera check-clock-slew-bad
check-clock-slew-seed_lane check-clock-slew-dragonera: check-clock-slew-%:
	$(call clock_slew_check,$*,$(BUILD)/$*/final/$*.def,$(CHECKS)/$*,flow/constraints/$*.sdc)

# Hold the final lane to a clock-path limit of 20 ps. It must fail on clock pins.
check-clock-slew-bad:
	@echo "check: clock pin slew of the final seed_lane against tests/cases/checks/clock_slew_20ps.sdc, which must fail"
	@if $(MAKE) --no-print-directory clock-slew-bad-run > /dev/null 2>&1; then \
	  echo "check: the clock slew check passed a limit of 20 ps"; exit 1; fi
	@grep -hE '^(PASS|FAIL)' $(CHECKS)/bad/clock_slew_*.log
	@grep -q '^FAIL clock slew func/SS: [0-9]* of [0-9]* clock pins over the limit' $(CHECKS)/bad/clock_slew_func_SS.log \
	  || { echo "check: the clock slew check failed, but not on clock pins over the limit"; exit 1; }
	@echo "check: the clock slew check failed on clock pins over 20 ps, as it must"

.PHONY: clock-slew-bad-run
clock-slew-bad-run:
	$(call clock_slew_check,seed_lane,$(BUILD)/seed_lane/final/seed_lane.def,$(CHECKS)/bad,tests/cases/checks/clock_slew_20ps.sdc)

# Run every check of a level, and every check on its bad input
checks-seed_lane: check-scan-seed_lane check-reset-seed_lane check-clock-layers-seed_lane check-insertion-seed_lane \
	check-slvt-seed_lane check-clock-slew-seed_lane

checks-dragonera: check-scan-dragonera check-reset-dragonera check-clock-layers-dragonera check-insertion-dragonera \
	check-slvt-dragonera check-flat-dragonera check-clock-slew-dragonera

checks-bad: check-scan-bad check-reset-bad check-clock-layers-bad check-insertion-bad check-slvt-bad check-flat-bad \
	check-clock-slew-bad
