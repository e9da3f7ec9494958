# synthesis
SYNTH := gatesyn tools/synth.tcl
SYNTH_REFERENCE := gatesyn ref
SYNTH_VERSION := gatesyn --version

# place and route; OpenROAD's commands and variables
PNR := laypnr -exit -no_init -no_splash -threads $(THREADS)
PNR_VERSION := laypnr --version
# options of its own: the tree builder's bound on skew, and no copies of the clock muxes
CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -no_gate_clones
# its own checks of a routed design
ROUTE_CHECKS_TCL := tools/route_checks.tcl
# a metal-only change at a thread count of its own, and the router's setting that keeps the nets that it
# routes from scratch below the frozen layers
ECO_PNR = laypnr -exit -no_init -no_splash -threads $(ECO_THREADS)
ECO_LAYERS_TCL := tools/eco_layers.tcl
export CTS_TOOL_ARGS ROUTE_CHECKS_TCL ECO_LAYERS_TCL

# equivalence of the placed netlist with the RTL
EQUIV := eqcheck
EQUIV_VERSION := eqcheck --version
EQUIV_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equivalence
EQUIV_CLOCKS := core_clk, rxclk_a, rxclk_b, scan_clk

$(BUILD)/equivalence.pass: $(STITCH_DB) $(SYNTH_NETLIST) tools/strip_scan_outputs.py
	@echo "== equivalence"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@$(SYNTH_REFERENCE) --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES) $(MACRO_LIBS)) \
	    --remove-port scan_out -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/findings.txt \
	    $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -5 $(EQUIV_DIR)/reference.log; exit 1; }
	@python3 tools/strip_scan_outputs.py $(BUILD)/stitch/$(DESIGN_NAME).v $(EQUIV_DIR)/in/placed.v
	@cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/findings.txt; then \
	    echo dont_care > $(EQUIV_DIR)/golden_x; else echo free > $(EQUIV_DIR)/golden_x; fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIB_FILES) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(cat $(EQUIV_DIR)/golden_x)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
	@touch $@

# the same check on a copy of the placed netlist with one bit of the merged stream inverted, which must
# end in exit 1 and name that bit, since exit 2 (no answer) proves nothing
# the search for a difference takes several times as long as a proof, hence 900 s rather than 600 s
EQUIV_BAD_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equivalence_bad
EQUIV_BAD_BIT := out_data[0]

equivalence-bad: $(STITCH_DB) $(SYNTH_NETLIST) tools/strip_scan_outputs.py tests/cases/equivalence_bad/invert_output.py
	@echo "== equivalence-bad"
	@rm -rf $(EQUIV_BAD_DIR)
	@mkdir -p $(EQUIV_BAD_DIR)/in
	@$(SYNTH_REFERENCE) --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES) $(MACRO_LIBS)) \
	    --remove-port scan_out -o $(EQUIV_BAD_DIR)/in/reference.v --findings $(EQUIV_BAD_DIR)/findings.txt \
	    $(RTL_FILES) > $(EQUIV_BAD_DIR)/reference.log 2>&1 || { tail -5 $(EQUIV_BAD_DIR)/reference.log; exit 1; }
	@python3 tools/strip_scan_outputs.py $(BUILD)/stitch/$(DESIGN_NAME).v $(EQUIV_BAD_DIR)/stripped.v
	@python3 tests/cases/equivalence_bad/invert_output.py $(EQUIV_BAD_DIR)/stripped.v $(EQUIV_BAD_DIR)/in/placed.v \
	    --bit '$(EQUIV_BAD_BIT)'
	@cp -r $(BUILD)/synth/stages $(EQUIV_BAD_DIR)/in/stages
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_BAD_DIR)/findings.txt; then \
	    echo dont_care > $(EQUIV_BAD_DIR)/golden_x; else echo free > $(EQUIV_BAD_DIR)/golden_x; fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIB_FILES) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(cat $(EQUIV_BAD_DIR)/golden_x)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: report.json"; \
	  echo "trace_vcd: difference.vcd"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_BAD_DIR)/job.yaml
	@cd $(EQUIV_BAD_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > $(EQUIV_BAD_DIR)/status
	@grep -E 'Found difference|Verdict' $(EQUIV_BAD_DIR)/run.log | cut -c1-160
	@status=$$(cat $(EQUIV_BAD_DIR)/status); if [ "$$status" -ne 1 ]; then \
	    echo "equivalence-bad: exit $$status on the inverted $(EQUIV_BAD_BIT), not 1 (not equivalent)"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_BAD_DIR)/run.log
	@grep -qF 'Found difference for PO: $(EQUIV_BAD_BIT) ' $(EQUIV_BAD_DIR)/run.log
	@echo "equivalence: the netlist with $(EQUIV_BAD_BIT) inverted fails as expected"

tool-versions:
	@$(SYNTH_VERSION) 2>&1 | tail -1
	@$(PNR_VERSION) 2>&1 | tail -1
	@$(EQUIV_VERSION) 2>&1 | tail -1

# simulation of the scan and reset testbenches, four-state and without cell timing
SIM := poppy sim -nospecify --threads 2

# a metal-only change: the changed netlist against the changed RTL synthesized with the project's settings,
# registers free, since spare flops carry new registers under names of their own
ECO_EQUIV_DIR = $(shell mkdir -p $(ECO_BUILD) && realpath $(ECO_BUILD))/equivalence

$(ECO_BUILD)/equivalence.pass: $(ECO_FINAL_DEF) $(ECO_SYNTH) tools/strip_scan_outputs.py
	@echo "== eco equivalence"
	@rm -rf $(ECO_EQUIV_DIR)
	@mkdir -p $(ECO_EQUIV_DIR)/in
	@python3 tools/strip_scan_outputs.py $(ECO_SYNTH) $(ECO_EQUIV_DIR)/in/reference.v
	@python3 tools/strip_scan_outputs.py $(ECO_FINAL)/$(DESIGN_NAME).v $(ECO_EQUIV_DIR)/in/eco.v
	@{ echo "input_paths: [in/reference.v, in/eco.v]"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIB_FILES) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: report.json"; \
	  echo "trace_vcd: difference.vcd"; \
	  echo "log_file: eqcheck.log"; } > $(ECO_EQUIV_DIR)/job.yaml
	@cd $(ECO_EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; \
	    if [ $$status -ne 0 ]; then echo "eco equivalence: exit $$status, not proved"; exit 1; fi
	@touch $@

eco-equivalence: $(ECO_BUILD)/equivalence.pass
.PHONY: eco-equivalence
