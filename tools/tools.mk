# Tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

SYNTH_THREADS ?= 8
TOOL_THREADS ?= 8
SYNTH_VT ?= LVT RVT
EQUIV_VT ?= LVT RVT SLVT

empty :=
space := $(empty) $(empty)
comma := ,

# Check that the tools are installed
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY); do \
		command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: $(GATESYN), $(LAYPNR), $(EQCHECK) and $(POPPY) found"

# Liberty at the slow corner, as synthesis and the equivalence check read it
SLOW_LIBS = $(foreach vt,$(1),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesize a level
# Arguments: top, output folder, RTL files, SDC, parameters, black boxes.
define SYNTH
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_RTL='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_PARAMS='$(5)' SYNTH_BLACKBOXES='$(6)' \
	SYNTH_VT='$(SYNTH_VT)' SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR='$(PLATFORM_DIR)' \
	$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(2)/synth.log
endef

# Run one layout stage with a level's settings
# Arguments: level, stage script, results folder, log file, more settings.
define PNR
	$(MAKE) --no-print-directory -f flow/$(1).mk -f tools/tools.mk pnr-stage \
		PNR_SCRIPT=flow/scripts/$(2).tcl PNR_LOG=$(4) NUM_THREADS=$(TOOL_THREADS) HOOK_DIR=tools/hooks \
		RESULTS_DIR=$(3) SYNTH_NETLIST=$(3)/synth/synth.v LANE_RESULTS=$(BUILD)/seed_lane \
		PLATFORM_DIR='$(PLATFORM_DIR)' $(5)
endef

ifdef PNR_SCRIPT
pnr-stage:
	@echo "layout: $(PNR_SCRIPT) for $(DESIGN_NAME)"
	$(LAYPNR) -exit $(PNR_SCRIPT) > $(PNR_LOG) 2>&1 || { tail -20 $(PNR_LOG); exit 1; }
endif

# Prove a placed netlist equal to the RTL in functional mode
# Arguments: top, RTL files, placed database, synthesis stages, output folder.
# eqcheck refuses inputs through a link or beside its job, so it runs in the real
# folder with its inputs one level down. The scan outputs are taken off both sides,
# scan_en is held at 0, and with two clocks the pulse rule is off. The RTL reads past
# the end of some arrays, which the reference findings list as x, so an x of the RTL
# may take any value. Registers without a reset may power up as the proof needs.
define EQUIV
	rm -rf $(5) && mkdir -p $(5)/in
	DB='$(3)' NETLIST=$(5)/in/placed.v $(LAYPNR) -exit tools/netlist.tcl > $(5)/netlist.log 2>&1 \
		|| { tail -20 $(5)/netlist.log; exit 1; }
	python3 tools/drop_outputs.py scan_out < $(5)/in/placed.v > $(5)/in/candidate.v
	@$(GATESYN) ref --top $(1) $(foreach lib,$(call SLOW_LIBS,$(EQUIV_VT)) $(SRAM_LIB),--lib $(lib)) \
		--remove-port scan_out --findings $(5)/in/ref.found -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 \
		|| { tail -20 $(5)/ref.log; exit 1; }
	cp -r $(4) $(5)/in/stages
	@echo "equivalence: job in $(5)/job.yaml"
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(call SLOW_LIBS,$(EQUIV_VT)) $(SRAM_LIB),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "reset: {rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(5)/job.yaml
	@cd "$$(realpath $(5))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; \
		if [ $$status -ne 0 ]; then echo "equivalence: eqcheck exit $$status, not proved"; exit 1; fi
	@echo "equivalence: $(1) placed netlist proved equal to the RTL"
endef

# Write a layout database as a netlist without physical cells
# Arguments: database, netlist, log file.
define WRITE_NETLIST
	DB='$(1)' NETLIST='$(2)' $(LAYPNR) -exit tools/netlist.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# Run a check script in the layout tool with a level's settings
# Arguments: level, script, log file, more settings.
CHECK_THREADS ?= 2

define LAYOUT_CHECK
	$(MAKE) --no-print-directory -f flow/$(1).mk -f tools/tools.mk layout-check \
		CHECK_SCRIPT=$(2) CHECK_LOG=$(3) NUM_THREADS=$(CHECK_THREADS) \
		RESULTS_DIR=$(BUILD)/$(1) LANE_RESULTS=$(BUILD)/seed_lane PLATFORM_DIR='$(PLATFORM_DIR)' $(4)
endef

ifdef CHECK_SCRIPT
layout-check:
	@$(LAYPNR) -exit $(CHECK_SCRIPT) > $(CHECK_LOG) 2>&1
endif

# Compile and run a testbench in four states
# Arguments: file list, top, log file, more options and plusargs.
# Netlists run from X on the kit's cell models with their timing blocks off. The time
# limit is in seconds of the whole run, compile included.
SIM_THREADS ?= 2
SIM_TIMEOUT ?= 1200
SIM_NETLIST_OPTIONS = -nospecify
sim_define = -D$(1)

define SIM
	timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(1) --top $(2) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) > $(3) 2>&1
endef
