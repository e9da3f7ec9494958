DESIGN_NAME := moraine_mrg
BUILD := build/flow
THREADS := 8
RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST))

empty :=
space := $(empty) $(empty)
comma := ,

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_TAGS := R L SL
SC_LEF := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACROS := fakeram_256x64 fakeram7_256x32
ADDITIONAL_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
corner_libs = $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIB_FILES := $(call corner_libs,SS)
FAST_LIB_FILES := $(call corner_libs,FF)

# synthesis
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
SDC_FILE := constraints/func.sdc
SHIFT_SDC_FILE := constraints/shift.sdc
SDC_HELPER_DIR := /opt/signoff
MAX_SLVT_PERCENT := 35

# floorplan
PLACE_SITE := asap7sc7p5t
CORE_UTILIZATION := 0.52
MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25
MACRO_ROWS_HALO_X := 1
MACRO_ROWS_HALO_Y := 1

# placement
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*
SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
MIN_ROUTING_LAYER := M2
MIN_CLK_ROUTING_LAYER := M4
MAX_ROUTING_LAYER := M7
PLACE_DENSITY := 0.62
CELL_PAD_IN_SITES_GLOBAL_PLACEMENT := 0
CELL_PAD_IN_SITES_DETAIL_PLACEMENT := 0
REMOVE_CELLS_FOR_EQY := TAPCELL*
PLACE_REPAIR_TIMING := 1
SETUP_SLACK_MARGIN := 0

# scan
SCAN_CHAINS := 48
SCAN_MAX_LENGTH := 400

FLOW_DIR := flow
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN_NAME).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(DESIGN_NAME).odb
PDN_DB := $(BUILD)/pdn/$(DESIGN_NAME).odb
GPLACE_DB := $(BUILD)/gplace/$(DESIGN_NAME).odb
STITCH_DB := $(BUILD)/stitch/$(DESIGN_NAME).odb
PLACE_DB := $(BUILD)/place/$(DESIGN_NAME).odb
FLOORPLAN_PLAN := $(BUILD)/floorplan/plan.tcl
SCAN_SWAPS := $(BUILD)/floorplan/scan_swaps.tcl
SCAN_CHAINS_TCL := $(BUILD)/stitch/scan_chains.tcl
STAMP := python3 scripts/stamp.py

export DESIGN_NAME THREADS PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS FLOW_DIR SDC_FILE SDC_HELPER_DIR
export PLACE_SITE MAKE_TRACKS TAP_CELL_NAME TAP_DISTANCE MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
export DONT_USE_CELLS SET_RC_TCL MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT REMOVE_CELLS_FOR_EQY
export PLACE_REPAIR_TIMING SETUP_SLACK_MARGIN
export SYNTH_NETLIST FLOORPLAN_DB PDN_DB GPLACE_DB STITCH_DB PLACE_DB FLOORPLAN_PLAN SCAN_SWAPS

include tools/tools.mk

# run_stage,name,script,more environment: one session of the layout tool, with its time and memory kept in the log
define run_stage
	@mkdir -p $(BUILD)/$(1)/reports
	@echo "== $(1)"
	@env RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports LIB_FILES="$(SLOW_LIB_FILES)" \
	    ADDITIONAL_LIBS="$(MACRO_LIBS)" $(3) /usr/bin/time -v -o $(BUILD)/$(1)/time.log \
	    $(PNR) $(FLOW_DIR)/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

.PHONY: all synth floorplan pdn gplace stitch place timing ci-flow ci-early ci-floorplan ci-signoff \
    equivalence model clean tool-versions floorplan-check-bad FORCE
all: place

# synthesis
$(BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(SDC_FILE) \
	    --value "$(SLOW_LIB_FILES) $(MACRO_LIBS) $(SYNTH_DONT_USE)"

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha
	@echo "== synth"
	@mkdir -p $(BUILD)/synth
	@env SYNTH_DIR=$(BUILD)/synth SYNTH_LIBS="$(SLOW_LIB_FILES)" MACRO_LIBS="$(MACRO_LIBS)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" RTL_LIST=$(RTL_LIST) \
	    /usr/bin/time -v -o $(BUILD)/synth/time.log $(SYNTH) > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@python3 scripts/checks/cell_count.py $(SYNTH_NETLIST) --max-slvt $(MAX_SLVT_PERCENT) > $(BUILD)/synth/cells.txt \
	    || { cat $(BUILD)/synth/cells.txt; rm -f $(SYNTH_NETLIST); exit 1; }
	@cat $(BUILD)/synth/cells.txt

synth: $(SYNTH_NETLIST)

# floorplan: geometry, pins and the scan swap list from the netlist, then the die
$(BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) scripts/floorplan.py scripts/scan_plan.py scripts/netlist.py \
	    $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/load.tcl \
	    --value "$(CORE_UTILIZATION) $(TAP_CELL_NAME) $(TAP_DISTANCE) $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)" \
	    --value "$(PLACE_SITE) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(MACRO_LIBS)"

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha
	@mkdir -p $(BUILD)/floorplan
	@python3 scripts/floorplan.py --netlist $(SYNTH_NETLIST) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --utilization $(CORE_UTILIZATION) --tcl $(FLOORPLAN_PLAN) --json $(BUILD)/floorplan/plan.json
	@python3 scripts/scan_plan.py swap --netlist $(SYNTH_NETLIST) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --json $(BUILD)/floorplan/scan_plan.json --tcl $(SCAN_SWAPS)
	$(call run_stage,floorplan,floorplan)

floorplan: $(FLOORPLAN_DB)

# power grid
$(BUILD)/pdn/inputs.sha: $(FLOORPLAN_DB) FORCE
	@$(STAMP) $@ $(FLOORPLAN_DB) $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/load.tcl

$(PDN_DB): $(BUILD)/pdn/inputs.sha
	$(call run_stage,pdn,pdn)

pdn: $(PDN_DB)

# global placement
$(BUILD)/gplace/inputs.sha: $(PDN_DB) FORCE
	@$(STAMP) $@ $(PDN_DB) $(FLOW_DIR)/gplace.tcl $(FLOW_DIR)/load.tcl $(SDC_FILE) \
	    --value "$(PLACE_DENSITY) $(DONT_USE_CELLS) $(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)"

$(GPLACE_DB): $(BUILD)/gplace/inputs.sha
	$(call run_stage,gplace,gplace)

gplace: $(GPLACE_DB)

# scan chains by place
$(BUILD)/stitch/inputs.sha: $(GPLACE_DB) FORCE
	@$(STAMP) $@ $(GPLACE_DB) $(BUILD)/gplace/scan_flops.csv $(BUILD)/floorplan/scan_plan.json \
	    $(BUILD)/floorplan/plan.json scripts/scan_plan.py $(FLOW_DIR)/stitch.tcl $(FLOW_DIR)/load.tcl \
	    --value "$(SCAN_CHAINS) $(SCAN_MAX_LENGTH) $(REMOVE_CELLS_FOR_EQY)"

$(STITCH_DB): $(BUILD)/stitch/inputs.sha
	@mkdir -p $(BUILD)/stitch
	@python3 scripts/scan_plan.py stitch --plan $(BUILD)/floorplan/scan_plan.json \
	    --places $(BUILD)/gplace/scan_flops.csv --floorplan $(BUILD)/floorplan/plan.json \
	    --chains $(SCAN_CHAINS) --max-length $(SCAN_MAX_LENGTH) \
	    --json $(BUILD)/stitch/scan_chains.json --tcl $(SCAN_CHAINS_TCL)
	$(call run_stage,stitch,stitch,SCAN_CHAINS=$(SCAN_CHAINS_TCL))
	@cp $(BUILD)/stitch/$(DESIGN_NAME).def $(BUILD)/placed.def

stitch: $(STITCH_DB)

# repair and detailed placement
$(BUILD)/place/inputs.sha: $(STITCH_DB) FORCE
	@$(STAMP) $@ $(STITCH_DB) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/load.tcl $(SDC_FILE) \
	    --value "$(DONT_USE_CELLS) $(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)" \
	    --value "$(PLACE_REPAIR_TIMING) $(SETUP_SLACK_MARGIN)"

$(PLACE_DB): $(BUILD)/place/inputs.sha
	$(call run_stage,place,place)
	@python3 scripts/checks/cell_count.py $(BUILD)/place/$(DESIGN_NAME).v --max-slvt $(MAX_SLVT_PERCENT) \
	    > $(BUILD)/place/cells.txt || { cat $(BUILD)/place/cells.txt; exit 1; }
	@head -5 $(BUILD)/place/cells.txt

# timing at placement, both modes at the slow and the fast corner
$(BUILD)/timing/inputs.sha: $(PLACE_DB) FORCE
	@$(STAMP) $@ $(PLACE_DB) $(FLOW_DIR)/reports.tcl $(FLOW_DIR)/load.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)

$(BUILD)/timing/summary.csv: $(BUILD)/timing/inputs.sha
	$(call run_stage,timing/func_ss,reports,TIMING_DB=$(PLACE_DB) MODE=func CORNER=ss MODE_SDC=$(SDC_FILE))
	$(call run_stage,timing/shift_ss,reports,TIMING_DB=$(PLACE_DB) MODE=shift CORNER=ss MODE_SDC=$(SHIFT_SDC_FILE))
	$(call run_stage,timing/func_ff,reports,TIMING_DB=$(PLACE_DB) MODE=func CORNER=ff MODE_SDC=$(SDC_FILE) LIB_FILES="$(FAST_LIB_FILES)")
	$(call run_stage,timing/shift_ff,reports,TIMING_DB=$(PLACE_DB) MODE=shift CORNER=ff MODE_SDC=$(SHIFT_SDC_FILE) LIB_FILES="$(FAST_LIB_FILES)")
	@python3 scripts/timing_summary.py $(BUILD)/timing > $@
	@column -s, -t $@

place: $(PLACE_DB) $(BUILD)/timing/summary.csv
timing: $(BUILD)/timing/summary.csv

# pictures of a stage's layout, drawn from its DEF
$(BUILD)/%.png: $(BUILD)/%/$(DESIGN_NAME).def $(FLOW_DIR)/picture.tcl
	@env PICTURE_DEF=$< PICTURE_FILE=$(abspath $(realpath $(BUILD)))/$*.png PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash $(FLOW_DIR)/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	    || { tail -5 $(BUILD)/$*/picture.log; exit 1; }
	@echo "picture: $@"

# landing checks: the flow through global placement and scan, then its constraints, supplies and netlist
$(BUILD)/checks.pass: $(STITCH_DB) $(FLOW_DIR)/checks.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
	$(call run_stage,checks/func,checks,CHECK_DB=$(STITCH_DB) MODE=func MODE_SDC=$(SDC_FILE))
	$(call run_stage,checks/shift,checks,CHECK_DB=$(STITCH_DB) MODE=shift MODE_SDC=$(SHIFT_SDC_FILE))
	@touch $@

equivalence: $(BUILD)/equivalence.pass

ci-flow: $(STITCH_DB) $(BUILD)/checks.pass $(BUILD)/equivalence.pass
	@echo "placed design for the early sign-off: $(BUILD)/placed.def"

ci-early: $(STITCH_DB)
	signoff run signoff/$(DESIGN_NAME).toml --early $(BUILD)/placed.def

ci-floorplan: $(STITCH_DB) floorplan-check-bad
	python3 scripts/checks/floorplan_check.py --def $(BUILD)/placed.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --utilization $(CORE_UTILIZATION) --chain-count $(SCAN_CHAINS) --max-length $(SCAN_MAX_LENGTH) \
	    --max-routing-layer $(MAX_ROUTING_LAYER)

# the floorplan check must fail on a floorplan that breaks its rules
FLOORPLAN_BAD := tests/cases/floorplan_bad
floorplan-check-bad:
	@mkdir -p $(BUILD)
	@if python3 scripts/checks/floorplan_check.py --def $(FLOORPLAN_BAD)/floorplan.def \
	    --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --utilization $(CORE_UTILIZATION) \
	    --chain-count $(SCAN_CHAINS) --max-length $(SCAN_MAX_LENGTH) --max-routing-layer M9 \
	    > $(BUILD)/floorplan_bad.log 2>&1; then \
	    echo "floorplan check: passed a floorplan that breaks the rules"; exit 1; fi
	@cat $(BUILD)/floorplan_bad.log
	@grep -q "pin rxa_lane\[0\] is on the east edge" $(BUILD)/floorplan_bad.log
	@grep -q "macro u_merge_window.u_win_meta.u_macro is turned" $(BUILD)/floorplan_bad.log
	@grep -q "no hard placement blockage covers the keep-out" $(BUILD)/floorplan_bad.log
	@grep -q "the flow routes up to M9" $(BUILD)/floorplan_bad.log
	@grep -q "1 scan chains are stitched, the plan has 48" $(BUILD)/floorplan_bad.log
	@echo "floorplan check: the bad case fails as expected"

ci-signoff:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench

model:
	$(MAKE) -C model/murphi

clean:
	rm -rf $(addprefix $(BUILD)/,synth floorplan pdn gplace stitch place timing checks equivalence) \
	    $(BUILD)/placed.def $(BUILD)/checks.pass $(BUILD)/equivalence.pass

FORCE:
