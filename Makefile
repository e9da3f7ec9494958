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
# release 2.0: built for speed at the highest effort, which met 853.333 ps at placement where the default missed it
# by 157 ps, with fewer cells (runs/speed-grade-2.0.rst)
SYNTH_OPTIONS := -goal speed -effort max
SDC_FILE := constraints/func.sdc
SHIFT_SDC_FILE := constraints/shift.sdc
SDC_HELPER_DIR := /opt/signoff
MAX_SLVT_PERCENT := 35

# floorplan
PLACE_SITE := asap7sc7p5t
CORE_UTILIZATION := 0.52
# outline fixed at the RTL freeze, from the first floorplan at 52%
DIE_SIZE := 315.36 157.68
MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25
MACRO_ROWS_HALO_X := 1
MACRO_ROWS_HALO_Y := 1
GUIDE_DENSITY := 0.80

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
# release 2.0: placement repairs setup to 20 ps past zero; on the same netlist the routed worst slack went from -1.8 to
# -1.0 ps against a margin of 0, though placement's own figure read worse (runs/speed-grade-2.0.rst)
SETUP_SLACK_MARGIN := 20

# spare cells for metal-only changes
SPARE_CELLS := INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
    AO22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
SPARE_TIE_CELLS := TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
SPARE_TILE := 40
SPARE_MIN_DENSITY := 0.3
SPARE_FOCUS_UNITS := u_merge_window u_mcast_reparser u_replay_reparser
SPARE_FOCUS_SHARE := 0.5
SPARE_MAX_AREA := 60

# scan
SCAN_CHAINS := 48
SCAN_MAX_LENGTH := 400

# clock tree
CLOCK_WIRE_LAYER := M5
CLOCK_MUX_CELL := AO22x2_ASAP7_75t_SL
CTS_BUF_LIST := $(foreach size,4f 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
CTS_MAX_SKEW := 40
CTS_CLUSTER_DIAMETER := 25
MEMORY_GATE_CELL := ICGx4_ASAP7_75t_SL
MEMORY_CLOCK_OFFSET := 2.0
MEMORY_CLOCK_CANDIDATES := 4
POST_CTS_SETUP_MARGIN := 15
HOLD_SLACK_MARGIN := 5
PORT_HOLD_MARGIN := 30
LANE_DELAY_CELL := BUFx2_ASAP7_75t_R
# delay cells go in until each lane's data reaches its capture flops at least 8 ps after its clock: in shift scan_clk
# reaches those flops through the rx clock muxes later than the mean arrival that the lanes' budget counts from, and a
# lane that met its clock within a few ps kept no hold margin there at FF
LANE_TOLERANCE := -8
LANE_MAX_CELLS := 8

# routing
GLOBAL_ROUTE_ADJUSTMENT := 0.25

# eco on the routed database
# release 2.0: the ECO repairs setup to 10 ps past zero, which took the last host port paths of the routed layout
# from -0.7 ps to +0.4 ps (runs/speed-grade-2.0.rst)
ECO_SETUP_MARGIN := 10
ECO_HOLD_MARGIN := 10

# leakage recovery: setup slack in ps that the threshold voltage swaps leave at the slow corner, and the hold
# slack under which no swap may cost hold; leakage is summed from the typical libraries
RECOVER_SETUP_MARGIN := 10
RECOVER_HOLD_MARGIN := $(ECO_HOLD_MARGIN)
TT_LIB_FILES := $(call corner_libs,TT)

# fill and stream
FILL_CELLS := $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram.*

FLOW_DIR := flow
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN_NAME).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(DESIGN_NAME).odb
PDN_DB := $(BUILD)/pdn/$(DESIGN_NAME).odb
GPLACE_DB := $(BUILD)/gplace/$(DESIGN_NAME).odb
STITCH_DB := $(BUILD)/stitch/$(DESIGN_NAME).odb
PLACE_DB := $(BUILD)/place/$(DESIGN_NAME).odb
SPARES_DB := $(BUILD)/spares/$(DESIGN_NAME).odb
FLOORPLAN_PLAN := $(BUILD)/floorplan/plan.tcl
GUIDES := $(BUILD)/floorplan/guides.tcl
SCAN_SWAPS := $(BUILD)/floorplan/scan_swaps.tcl
SCAN_CHAINS_TCL := $(BUILD)/stitch/scan_chains.tcl
FLOW_SDC := $(BUILD)/cts/flow.sdc
CTS_DB := $(BUILD)/cts/$(DESIGN_NAME).odb
GROUTE_DB := $(BUILD)/groute/$(DESIGN_NAME).odb
ROUTE_DB := $(BUILD)/route/$(DESIGN_NAME).odb
ROUTE_SPEF := $(BUILD)/route/$(DESIGN_NAME).spef
ECO_DB := $(BUILD)/eco/$(DESIGN_NAME).odb
ECO_SPEF := $(BUILD)/eco/$(DESIGN_NAME).spef
RECOVER_DB := $(BUILD)/recover/$(DESIGN_NAME).odb
RECOVER_SPEF := $(BUILD)/recover/$(DESIGN_NAME).spef
FINAL_DB := $(BUILD)/final/$(DESIGN_NAME).odb
FINAL_DEF := $(BUILD)/final/$(DESIGN_NAME).def
FINAL_GDS := $(BUILD)/final/$(DESIGN_NAME).gds
HANDOFF := build/handoff
# the layout that the hand-off views are written from, and the folder of their sessions under the build
HANDOFF_DB = $(FINAL_DB)
HANDOFF_DEF = $(FINAL_DEF)
HANDOFF_GDS = $(FINAL_GDS)
HANDOFF_SPEF = $(RECOVER_SPEF)
HANDOFF_NETLIST = $(BUILD)/final/$(DESIGN_NAME).v
VIEW_STAGE := handoff
VIEW_WORK = $(BUILD)/$(VIEW_STAGE)
STAMP := python3 scripts/stamp.py

export DESIGN_NAME THREADS PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS FLOW_DIR SDC_FILE SDC_HELPER_DIR
export PLACE_SITE MAKE_TRACKS TAP_CELL_NAME TAP_DISTANCE MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y GUIDE_DENSITY
export DONT_USE_CELLS SET_RC_TCL MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT REMOVE_CELLS_FOR_EQY
export PLACE_REPAIR_TIMING SETUP_SLACK_MARGIN
export SYNTH_NETLIST FLOORPLAN_DB PDN_DB GPLACE_DB STITCH_DB PLACE_DB FLOORPLAN_PLAN SCAN_SWAPS GUIDES
export SHIFT_SDC_FILE SLOW_LIB_FILES FAST_LIB_FILES FLOW_SDC CLOCK_WIRE_LAYER CLOCK_MUX_CELL CTS_BUF_LIST HOLD_SLACK_MARGIN
export PORT_HOLD_MARGIN LANE_DELAY_CELL LANE_TOLERANCE LANE_MAX_CELLS CTS_CLUSTER_DIAMETER POST_CTS_SETUP_MARGIN
export MEMORY_GATE_CELL MEMORY_CLOCK_OFFSET MEMORY_CLOCK_CANDIDATES
export GLOBAL_ROUTE_ADJUSTMENT FILL_CELLS CTS_DB GROUTE_DB ROUTE_DB ROUTE_SPEF FINAL_DB
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_DB ECO_SPEF SPARES_DB RECOVER_DB RECOVER_SPEF
export SPARE_CELLS SPARE_TIE_CELLS SPARE_TILE SPARE_MIN_DENSITY SPARE_FOCUS_UNITS SPARE_FOCUS_SHARE SPARE_MAX_AREA
export RECOVER_SETUP_MARGIN RECOVER_HOLD_MARGIN TT_LIB_FILES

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

# timing_reports,folder,database,parasitics: both modes at the slow and the fast corner, a session each
define timing_reports
	$(call run_stage,$(1)/func_ss,reports,TIMING_DB=$(2) PARASITICS=$(3) MODE=func CORNER=ss MODE_SDC=$(SDC_FILE))
	$(call run_stage,$(1)/shift_ss,reports,TIMING_DB=$(2) PARASITICS=$(3) MODE=shift CORNER=ss MODE_SDC=$(SHIFT_SDC_FILE))
	$(call run_stage,$(1)/func_ff,reports,TIMING_DB=$(2) PARASITICS=$(3) MODE=func CORNER=ff MODE_SDC=$(SDC_FILE) LIB_FILES="$(FAST_LIB_FILES)")
	$(call run_stage,$(1)/shift_ff,reports,TIMING_DB=$(2) PARASITICS=$(3) MODE=shift CORNER=ff MODE_SDC=$(SHIFT_SDC_FILE) LIB_FILES="$(FAST_LIB_FILES)")
	@python3 scripts/timing_summary.py $(BUILD)/$(1) > $(BUILD)/$(1)/summary.csv
	@column -s, -t $(BUILD)/$(1)/summary.csv
endef

.PHONY: signoff all synth floorplan pdn gplace stitch place spares timing cts groute route eco recover final gds handoff layout \
    ci-flow ci-early ci-floorplan ci-signoff equivalence equivalence-bad model clean tool-versions floorplan-check-bad \
    placement drc-seeds FORCE
all: final

# synthesis
$(BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(SDC_FILE) \
	    --value "$(SLOW_LIB_FILES) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(SYNTH_OPTIONS)"

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha
	@echo "== synth"
	@mkdir -p $(BUILD)/synth
	@env SYNTH_DIR=$(BUILD)/synth SYNTH_LIBS="$(SLOW_LIB_FILES)" MACRO_LIBS="$(MACRO_LIBS)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_OPTIONS="$(SYNTH_OPTIONS)" RTL_LIST=$(RTL_LIST) \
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
	    --value "$(CORE_UTILIZATION) $(DIE_SIZE) $(TAP_CELL_NAME) $(TAP_DISTANCE) $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)" \
	    --value "$(GUIDE_DENSITY)" \
	    --value "$(PLACE_SITE) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(MACRO_LIBS)"

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha
	@mkdir -p $(BUILD)/floorplan
	@python3 scripts/floorplan.py --netlist $(SYNTH_NETLIST) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --utilization $(CORE_UTILIZATION) --die $(DIE_SIZE) --tcl $(FLOORPLAN_PLAN) --json $(BUILD)/floorplan/plan.json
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
	@$(STAMP) $@ $(PDN_DB) $(GUIDES) $(FLOW_DIR)/gplace.tcl $(FLOW_DIR)/load.tcl $(SDC_FILE) \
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
	$(call timing_reports,timing,$(PLACE_DB),placement)

place: $(PLACE_DB) $(BUILD)/timing/summary.csv
timing: $(BUILD)/timing/summary.csv

# spare cells for metal-only changes, spread over the logic
$(BUILD)/spares/inputs.sha: $(PLACE_DB) FORCE
	@$(STAMP) $@ $(PLACE_DB) $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/load.tcl \
	    --value "$(SPARE_CELLS) $(SPARE_TIE_CELLS) $(SPARE_TILE) $(SPARE_MIN_DENSITY) $(SPARE_FOCUS_UNITS)" \
	    --value "$(SPARE_FOCUS_SHARE) $(SPARE_MAX_AREA) $(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) $(REMOVE_CELLS_FOR_EQY)" \
	    --value "$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(MACRO_LIBS)"

$(SPARES_DB): $(BUILD)/spares/inputs.sha
	$(call run_stage,spares,spares)

spares: $(SPARES_DB)

# flow constraints: the functional mode with scan_en left free, so that the repairs behind the tree also mend
# hold on the scan paths; the sign-off's modes hold it by case analysis
$(FLOW_SDC): $(SDC_FILE)
	@mkdir -p $(dir $@)
	@grep -v '^set_case_analysis 0 \[get_ports scan_en\]' $< > $@ || true
	@if cmp -s $< $@; then echo "flow constraints: no case analysis on scan_en in $<"; rm -f $@; exit 1; fi

# clock trees, then setup and hold repair at both corners
$(BUILD)/cts/inputs.sha: $(SPARES_DB) $(FLOW_SDC) FORCE
	@$(STAMP) $@ $(SPARES_DB) $(FLOW_SDC) $(SHIFT_SDC_FILE) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/clock_report.tcl \
	    $(FLOW_DIR)/port_hold.tcl \
	    --value "$(CLOCK_WIRE_LAYER) $(CLOCK_MUX_CELL) $(CTS_BUF_LIST) $(CTS_TOOL_ARGS) $(CTS_CLUSTER_DIAMETER)" \
	    --value "$(MEMORY_GATE_CELL) $(MEMORY_CLOCK_OFFSET) $(MEMORY_CLOCK_CANDIDATES)" \
	    --value "$(POST_CTS_SETUP_MARGIN) $(HOLD_SLACK_MARGIN)" \
	    --value "$(PORT_HOLD_MARGIN) $(LANE_DELAY_CELL) $(LANE_TOLERANCE) $(LANE_MAX_CELLS)" \
	    --value "$(FAST_LIB_FILES) $(DONT_USE_CELLS) $(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)"

$(CTS_DB): $(BUILD)/cts/inputs.sha
	$(call run_stage,cts,cts)
	@column -s, -t $(BUILD)/cts/reports/clock_trees.csv

$(BUILD)/timing_cts/summary.csv: $(CTS_DB) $(FLOW_DIR)/reports.tcl $(FLOW_DIR)/clock_report.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
	$(call timing_reports,timing_cts,$(CTS_DB),tree)

cts: $(CTS_DB) $(BUILD)/timing_cts/summary.csv

# global route, judged for overflow and timing, with repair on its parasitics
$(BUILD)/groute/inputs.sha: $(CTS_DB) FORCE
	@$(STAMP) $@ $(CTS_DB) $(FLOW_SDC) $(SHIFT_SDC_FILE) $(FLOW_DIR)/groute.tcl $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/modes.tcl \
	    $(FLOW_DIR)/port_hold.tcl \
	    --value "$(GLOBAL_ROUTE_ADJUSTMENT) $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER)" \
	    --value "$(POST_CTS_SETUP_MARGIN) $(HOLD_SLACK_MARGIN) $(PORT_HOLD_MARGIN)"

$(GROUTE_DB): $(BUILD)/groute/inputs.sha
	$(call run_stage,groute,groute)

$(BUILD)/timing_groute/summary.csv: $(GROUTE_DB) $(FLOW_DIR)/reports.tcl $(FLOW_DIR)/clock_report.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
	$(call timing_reports,timing_groute,$(GROUTE_DB),global_route)

groute: $(GROUTE_DB) $(BUILD)/timing_groute/summary.csv

# antennas, detailed route and extraction
$(BUILD)/route/inputs.sha: $(GROUTE_DB) FORCE
	@$(STAMP) $@ $(GROUTE_DB) $(FLOW_SDC) $(SHIFT_SDC_FILE) $(FLOW_DIR)/route.tcl $(FLOW_DIR)/corners.tcl \
	    $(FLOW_DIR)/modes.tcl $(ROUTE_CHECKS_TCL) \
	    --value "$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)"

$(ROUTE_DB): $(BUILD)/route/inputs.sha
	$(call run_stage,route,route)

# extraction of a routed DEF by the open tool, whose coupling capacitance and cut resistance the sign-off's timing
# shares; the layout tool's own extraction found half the coupling capacitances and no cut resistance, and read a
# host port path 40 ps faster than the sign-off
# layout_rc,folder,def
define layout_rc
	@mkdir -p $(BUILD)/$(1)
	@echo "== $(1)"
	@env EXTRACT_DEF=$(2) EXTRACT_SPEF=$(BUILD)/$(1)/$(DESIGN_NAME).spef \
	    openroad -no_splash -exit -threads $(THREADS) $(FLOW_DIR)/extract.tcl > $(BUILD)/$(1)/extract.log 2>&1 \
	    || { tail -5 $(BUILD)/$(1)/extract.log; exit 1; }
endef

ROUTE_RC_SPEF := $(BUILD)/route_rc/$(DESIGN_NAME).spef
$(BUILD)/route_rc/inputs.sha: $(ROUTE_DB) FORCE
	@$(STAMP) $@ $(BUILD)/route/$(DESIGN_NAME).def $(FLOW_DIR)/extract.tcl $(SET_RC_TCL) \
	    --value "$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)"

$(ROUTE_RC_SPEF): $(BUILD)/route_rc/inputs.sha
	$(call layout_rc,route_rc,$(BUILD)/route/$(DESIGN_NAME).def)

$(BUILD)/timing_route/summary.csv: $(ROUTE_RC_SPEF) $(FLOW_DIR)/reports.tcl $(FLOW_DIR)/clock_report.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
	$(call timing_reports,timing_route,$(ROUTE_DB),$(ROUTE_RC_SPEF))

route: $(ROUTE_DB) $(BUILD)/timing_route/summary.csv

# eco: setup and hold repair on the extracted routes, with only the touched nets routed again
$(BUILD)/eco/inputs.sha: $(ROUTE_RC_SPEF) FORCE
	@$(STAMP) $@ $(ROUTE_DB) $(ROUTE_RC_SPEF) $(FLOW_SDC) $(SHIFT_SDC_FILE) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/corners.tcl \
	    $(FLOW_DIR)/modes.tcl $(ROUTE_CHECKS_TCL) \
	    --value "$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE_CELLS)"

$(ECO_DB): $(BUILD)/eco/inputs.sha
	$(call run_stage,eco,eco,ROUTE_SPEF=$(ROUTE_RC_SPEF))

ECO_RC_SPEF := $(BUILD)/eco_rc/$(DESIGN_NAME).spef
$(BUILD)/eco_rc/inputs.sha: $(ECO_DB) FORCE
	@$(STAMP) $@ $(BUILD)/eco/$(DESIGN_NAME).def $(FLOW_DIR)/extract.tcl $(SET_RC_TCL) \
	    --value "$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)"

$(ECO_RC_SPEF): $(BUILD)/eco_rc/inputs.sha
	$(call layout_rc,eco_rc,$(BUILD)/eco/$(DESIGN_NAME).def)

$(BUILD)/timing_eco/summary.csv: $(ECO_RC_SPEF) $(FLOW_DIR)/reports.tcl $(FLOW_DIR)/clock_report.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
	$(call timing_reports,timing_eco,$(ECO_DB),$(ECO_RC_SPEF))

eco: $(ECO_DB) $(BUILD)/timing_eco/summary.csv

# leakage recovery on the routed layout: threshold voltage swaps where slack allows
$(BUILD)/recover/inputs.sha: $(ECO_RC_SPEF) FORCE
	@$(STAMP) $@ $(ECO_DB) $(ECO_RC_SPEF) $(FLOW_SDC) $(SHIFT_SDC_FILE) $(FLOW_DIR)/recover.tcl $(FLOW_DIR)/corners.tcl \
	    $(FLOW_DIR)/modes.tcl $(SET_RC_TCL) \
	    --value "$(RECOVER_SETUP_MARGIN) $(RECOVER_HOLD_MARGIN) $(DONT_USE_CELLS) $(CLOCK_WIRE_LAYER) $(REMOVE_CELLS_FOR_EQY)" \
	    --value "$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(MACRO_LIBS) $(TT_LIB_FILES)"

$(RECOVER_DB): $(BUILD)/recover/inputs.sha
	$(call run_stage,recover,recover,ECO_SPEF=$(ECO_RC_SPEF))

$(BUILD)/timing_recover/summary.csv: $(RECOVER_DB) $(FLOW_DIR)/reports.tcl $(FLOW_DIR)/clock_report.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
	$(call timing_reports,timing_recover,$(RECOVER_DB),$(RECOVER_SPEF))

recover: $(RECOVER_DB) $(BUILD)/timing_recover/summary.csv

# fillers, the final layout and its GDS
$(BUILD)/final/inputs.sha: $(RECOVER_DB) FORCE
	@$(STAMP) $@ $(RECOVER_DB) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/load.tcl --value "$(FILL_CELLS)"

$(FINAL_DEF): $(BUILD)/final/inputs.sha
	$(call run_stage,final,final)

$(FINAL_GDS): $(FINAL_DEF) scripts/def_to_gds.py
	@echo "== gds"
	@klayout -zz -r scripts/def_to_gds.py -rd def=$(FINAL_DEF) -rd gds=$@ -rd top=$(DESIGN_NAME) \
	    -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(GDS_FILES)" \
	    -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	@tail -2 $(BUILD)/final/gds.log

$(BUILD)/final/layout.png: $(FINAL_DEF) $(FLOW_DIR)/picture.tcl
	@env PICTURE_DEF=$< PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=1200 PICTURE_NETS=1 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash $(FLOW_DIR)/picture.tcl > $(BUILD)/final/picture.log 2>&1 \
	    || { tail -5 $(BUILD)/final/picture.log; exit 1; }
	@echo "picture: $@"

final: $(BUILD)/timing_cts/summary.csv $(BUILD)/timing_groute/summary.csv $(BUILD)/timing_route/summary.csv \
    $(BUILD)/timing_eco/summary.csv $(BUILD)/timing_recover/summary.csv \
    $(FINAL_DEF) $(FINAL_GDS) $(BUILD)/final/layout.png
gds: $(FINAL_GDS)
layout: $(BUILD)/final/layout.png

# hand-off views, each timing view written in a session with its corner alone
# the views are timed without the driving cell, which the timing model would count into every arc
$(HANDOFF)/views.done: $(HANDOFF_GDS) $(HANDOFF_SPEF) $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/load.tcl scripts/pin_order.py \
    $(SDC_FILE) $(SHIFT_SDC_FILE)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@mkdir -p $(VIEW_WORK)
	@grep -v '^set_driving_cell' $(SDC_FILE) > $(VIEW_WORK)/view.sdc || true
	@if cmp -s $(SDC_FILE) $(VIEW_WORK)/view.sdc; then echo "views: no set_driving_cell in $(SDC_FILE)"; exit 1; fi
	$(call run_stage,$(VIEW_STAGE)/ss,handoff,VIEW_CORNER=ss VIEW_SDC=$(VIEW_WORK)/view.sdc HANDOFF=$(HANDOFF) FINAL_DB=$(HANDOFF_DB) RECOVER_SPEF=$(HANDOFF_SPEF))
	$(call run_stage,$(VIEW_STAGE)/ff,handoff,VIEW_CORNER=ff VIEW_SDC=$(VIEW_WORK)/view.sdc HANDOFF=$(HANDOFF) FINAL_DB=$(HANDOFF_DB) RECOVER_SPEF=$(HANDOFF_SPEF) LIB_FILES="$(FAST_LIB_FILES)")
	@cp $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF)/
	@cp $(SDC_FILE) $(HANDOFF)/$(DESIGN_NAME).func.sdc
	@cp $(SHIFT_SDC_FILE) $(HANDOFF)/$(DESIGN_NAME).shift.sdc
	@python3 scripts/pin_order.py $(HANDOFF_DEF) > $(HANDOFF)/$(DESIGN_NAME).pins.csv
	@rm -f $(CHECK_DIR)/lanes.csv $(LANE_TABLE_RST)
	@mkdir -p $(CHECK_DIR)
	-@$(MAKE) --no-print-directory check-lanes | tee $(CHECK_DIR)/lanes.log
	@cp $(CHECK_DIR)/lanes.csv $(HANDOFF)/$(DESIGN_NAME).lanes.csv
	@cp $(LANE_TABLE_RST) $(HANDOFF)/$(DESIGN_NAME).lanes.rst
	-@$(MAKE) --no-print-directory check-views | tee $(CHECK_DIR)/views.log
	@{ echo "$(DESIGN_NAME) hand-off, written at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ', with local changes')"; \
	    tail -1 $(CHECK_DIR)/lanes.log; tail -1 $(CHECK_DIR)/views.log; } > $(HANDOFF)/$(DESIGN_NAME).record.txt
	@touch $@
	@ls -l $(HANDOFF)
	@cat $(HANDOFF)/$(DESIGN_NAME).record.txt

handoff: $(HANDOFF)/views.done

# pictures of a stage's layout, drawn from its DEF
$(BUILD)/%.png: $(BUILD)/%/$(DESIGN_NAME).def $(FLOW_DIR)/picture.tcl
	@env PICTURE_DEF=$< PICTURE_FILE=$(abspath $(realpath $(BUILD)))/$*.png PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash $(FLOW_DIR)/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	    || { tail -5 $(BUILD)/$*/picture.log; exit 1; }
	@echo "picture: $@"

# DRC of the final layout on further draws of its windows, one run at a time, then the windows that
# they and the whole sign-off run drew together
PYTHON_EXE ?= python3
DRC_SEEDS := 1 2 3 4 5 6 7 8 9 10
DRC_JOBS := 7
DRC_RUNS := build/signoff/$(DESIGN_NAME) $(DRC_SEEDS:%=build/signoff/drc_seed%)
drc-seeds: $(FINAL_GDS)
	@for seed in $(DRC_SEEDS); do \
	    echo "== drc, seed $$seed"; \
	    signoff run signoff/$(DESIGN_NAME).toml --only drc --seed $$seed -j $(DRC_JOBS) \
	        --out build/signoff/drc_seed$$seed > build/signoff/drc_seed$$seed.log 2>&1; \
	    grep -E '^(PASS|FAIL|ERROR) +drc|note: the deck|^SIGNOFF' build/signoff/drc_seed$$seed.log; \
	done
	@$(PYTHON_EXE) scripts/drc_coverage.py $(DRC_RUNS) --def $(FINAL_DEF) --map

# placement of the final layout, cells coloured by top-level unit, for the README
$(BUILD)/final/placement.png: $(FINAL_DEF) scripts/placement_picture.py
	@env QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/placement_picture.py --def $< \
	    --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --png $@ --width 1600

placement: $(BUILD)/final/placement.png

# landing checks: the flow through global placement and scan, then its constraints, supplies and netlist
$(BUILD)/checks.pass: $(STITCH_DB) $(FLOW_DIR)/checks.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
	$(call run_stage,checks/func,checks,CHECK_DB=$(STITCH_DB) MODE=func MODE_SDC=$(SDC_FILE))
	$(call run_stage,checks/shift,checks,CHECK_DB=$(STITCH_DB) MODE=shift MODE_SDC=$(SHIFT_SDC_FILE))
	@touch $@

equivalence: $(BUILD)/equivalence.pass

ci-flow: $(STITCH_DB) $(BUILD)/checks.pass $(BUILD)/equivalence.pass
	@echo "placed design for the early sign-off: $(BUILD)/placed.def"

ci-early: $(STITCH_DB)
	signoff run signoff/$(DESIGN_NAME).toml --early $(BUILD)/placed.def $(SIGNOFF_JOBS:%=-j %)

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

# cores of a sign-off run in the landing checks; empty leaves the choice to the command
SIGNOFF_JOBS ?=
ci-signoff:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants $(SIGNOFF_JOBS:%=-j %)

model:
	$(MAKE) -C model/murphi

clean:
	rm -rf $(addprefix $(BUILD)/,synth floorplan pdn gplace stitch place timing checks equivalence) \
	    $(addprefix $(BUILD)/,cts groute route eco recover final handoff) \
	    $(addprefix $(BUILD)/,timing_cts timing_groute timing_route timing_eco timing_recover) \
	    $(BUILD)/placed.def $(BUILD)/checks.pass $(BUILD)/equivalence.pass $(HANDOFF)

FORCE:

# own checks: what the sign-off command does not measure, each with a bad input that must fail
OWN_CHECKS := check-clock check-lanes check-cells check-scan check-xreset check-views
.PHONY: checks $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))
CHECK_DIR := $(BUILD)/checks
CHECK_TIMEOUT := 900

# layout for the clock and lane reports: the eco or routed database with its extracted parasitics, else the clock tree
LAYOUT_DB ?= $(firstword $(wildcard $(RECOVER_DB) $(ECO_DB) $(ROUTE_DB) $(CTS_DB)))
LAYOUT_SPEF ?= $(if $(filter $(RECOVER_DB),$(LAYOUT_DB)),$(wildcard $(RECOVER_SPEF)),$(if $(filter $(ECO_DB),$(LAYOUT_DB)),$(wildcard $(ECO_RC_SPEF)),$(if $(filter $(ROUTE_DB),$(LAYOUT_DB)),$(wildcard $(ROUTE_RC_SPEF)))))
MAX_INSERTION_PS := 350
MAX_SKEW_PS := 80
# release 2.0's goal for core_clk skew, reported by the check; the specification's limit above is its bar
GOAL_SKEW_PS := 30
MAX_LANE_MISMATCH_PS := 50
LANES_PER_PORT := 18
LANE_TABLE_RST ?= $(CHECK_DIR)/lanes.rst
LAYOUT_NAME = $(LAYOUT_DB) with $(if $(LAYOUT_SPEF),$(LAYOUT_SPEF),parasitics estimated from placement)
CLOCK_CHECK := python3 scripts/checks/clock_check.py --corners ss ff --core-clock core_clk \
    --forwarded rxclk_a rxclk_b --max-insertion $(MAX_INSERTION_PS) --max-skew $(MAX_SKEW_PS) \
    --goal-skew $(GOAL_SKEW_PS)
LANE_CHECK := python3 scripts/checks/lane_table.py --corners ss ff --lanes $(LANES_PER_PORT) \
    --ports rxa_lane rxb_lane --max-mismatch $(MAX_LANE_MISMATCH_PS)

# final layout, and the models of the simulations
CELLS_DEF ?= $(FINAL_DEF)
CELL_CHECK := python3 scripts/checks/cell_count.py --max-slvt $(MAX_SLVT_PERCENT) \
    --utilization $(CORE_UTILIZATION) --lef $(SC_LEF) $(ADDITIONAL_LEFS) --
SCAN_NETLISTS ?= $(BUILD)/stitch/$(DESIGN_NAME).v $(wildcard $(BUILD)/final/$(DESIGN_NAME).v)
MACRO_MODELS := $(foreach macro,$(MACROS),model/sram/$(macro).v)
SCAN_CHECK := python3 scripts/checks/scan_shift.py --chains $(BUILD)/stitch/scan_chains.json --simulator "$(SIM)" \
    --library $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) $(MACRO_MODELS)
XRESET_CHECK := python3 scripts/checks/reset_x.py --simulator "$(SIM)" \
    --library $(wildcard model/cells/*.v) $(MACRO_MODELS)

# run_report,stage,script,environment,check: a report session at one corner, whose failure fails the check
define run_report
	@test -n "$(LAYOUT_DB)" || { echo "$(4): no routed or clock-tree database FAIL"; exit 1; }
	@mkdir -p $(CHECK_DIR)/$(1)
	@rm -f $(CHECK_DIR)/$(1)/report.csv
	@env REPORTS_DIR=$(CHECK_DIR)/$(1) REPORT_FILE=$(CHECK_DIR)/$(1)/report.csv CHECK_DB=$(LAYOUT_DB) \
	    CHECK_SPEF="$(LAYOUT_SPEF)" MODE_SDC=$(SDC_FILE) LIB_FILES="$(SLOW_LIB_FILES)" ADDITIONAL_LIBS="$(MACRO_LIBS)" \
	    $(3) timeout $(CHECK_TIMEOUT) $(PNR) $(FLOW_DIR)/$(2).tcl > $(CHECK_DIR)/$(1)/$(2).log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/$(1)/$(2).log; echo "$(4): $(2) did not finish on $(LAYOUT_DB) FAIL"; exit 1; }
endef

# expect_failure,name,command: the command must fail; its log stays for the greps that follow
define expect_failure
	@mkdir -p $(CHECK_DIR)
	@if $(2) > $(CHECK_DIR)/$(1).log 2>&1; then cat $(CHECK_DIR)/$(1).log; echo "$(1): passed a bad input"; exit 1; fi
	@cat $(CHECK_DIR)/$(1).log
endef

checks:
	@failed=""; \
	for target in $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS)); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# core_clk insertion and skew over every sink, and the insertion of each forwarded clock
check-clock:
	$(call run_report,clock_ss,clock_insertion,CORNER=ss,clock trees)
	$(call run_report,clock_ff,clock_insertion,CORNER=ff LIB_FILES="$(FAST_LIB_FILES)",clock trees)
	@$(CLOCK_CHECK) $(CHECK_DIR)/clock_ss/report.csv $(CHECK_DIR)/clock_ff/report.csv \
	    --database "$(LAYOUT_NAME)"

CLOCK_BAD := tests/cases/clock_bad
check-clock-bad:
	$(call expect_failure,clock_bad,$(CLOCK_CHECK) $(CLOCK_BAD)/ss.csv $(CLOCK_BAD)/ff.csv --database $(CLOCK_BAD))
	@grep -q "core_clk skew at ss is 95.0 ps" $(CHECK_DIR)/clock_bad.log
	@grep -q "rxclk_b insertion at ff is 380.2 ps" $(CHECK_DIR)/clock_bad.log
	@grep -q "core_clk skew goal of 30 ps missed (95.0 ps)" $(CHECK_DIR)/clock_bad.log
	$(call expect_failure,clock_unparsed,$(CLOCK_CHECK) $(CLOCK_BAD)/ss.csv $(CLOCK_BAD)/unparsed.csv --database $(CLOCK_BAD))
	@grep -q "line 3 of $(CLOCK_BAD)/unparsed.csv does not parse" $(CHECK_DIR)/clock_unparsed.log
	@echo "clock trees: the bad cases fail as expected"

# setup and hold margin and data-to-clock mismatch of every lane and capture edge
check-lanes:
	$(call run_report,lanes_ss,lane_report,CORNER=ss,lanes)
	$(call run_report,lanes_ff,lane_report,CORNER=ff LIB_FILES="$(FAST_LIB_FILES)",lanes)
	@$(LANE_CHECK) $(CHECK_DIR)/lanes_ss/report.csv $(CHECK_DIR)/lanes_ff/report.csv --csv $(CHECK_DIR)/lanes.csv \
	    --rst $(LANE_TABLE_RST) --database "$(LAYOUT_NAME)"

LANES_BAD := tests/cases/lanes_bad
check-lanes-bad:
	$(call expect_failure,lanes_bad,$(LANE_CHECK) $(LANES_BAD)/ss.csv $(LANES_BAD)/ff.csv --database $(LANES_BAD) --csv $(CHECK_DIR)/lanes_bad.csv --rst $(CHECK_DIR)/lanes_bad.rst)
	@grep -q "rxb_lane\[5\] fall at ss: .* mismatch +62.4 ps" $(CHECK_DIR)/lanes_bad.log
	@grep -q "rxa_lane\[17\] has no rise capture flop at ff" $(CHECK_DIR)/lanes_bad.log
	@echo "lanes: the bad case fails as expected"

# port slack of each Liberty view, read back at a top that holds the view alone, against the block's own port slack at
# the same corner; and the LEF against the floorplan
# the view is held to the block without the paths through output-to-output arcs, which the timing model leaves
# out; what those paths take from a port is held apart, to a quarter of the clock uncertainty that the top keeps
# for each check (30 ps for setup, 8 ps for hold)
VIEW_TOLERANCE_PS := 2
VIEW_OMITTED_SETUP_PS := 7.5
VIEW_OMITTED_HOLD_PS := 2
ROUTING_LAYERS := M1 M2 M3 M4 M5 M6 M7
VIEW_CHECK := python3 scripts/checks/view_compare.py --tolerance $(VIEW_TOLERANCE_PS) --omitted-setup $(VIEW_OMITTED_SETUP_PS) \
    --omitted-hold $(VIEW_OMITTED_HOLD_PS) --plan $(BUILD)/floorplan/plan.json --layers $(ROUTING_LAYERS) \
    --supply-layer $(MAX_ROUTING_LAYER)

# view_timing,corner,liberty,folder: one view under the block's constraints of its corner, in a session of its own
define view_timing
	@mkdir -p $(3)
	@rm -f $(3)/view_ports.csv $(3)/view_resets.csv
	@env VIEW_LIB=$(2) VIEW_NETLIST=$(HANDOFF)/$(DESIGN_NAME).v BLOCK_SDC=$(VIEW_WORK)/$(1)/reports/block.sdc \
	    REFERENCES=$(VIEW_WORK)/$(1)/reports/references.csv CORNER=$(1) REPORTS_DIR=$(3) \
	    REPORT_FILE=$(3)/view_ports.csv RESET_REPORT_FILE=$(3)/view_resets.csv timeout $(CHECK_TIMEOUT) $(PNR) $(FLOW_DIR)/view_timing.tcl > $(3)/view_timing.log 2>&1 \
	    || { tail -5 $(3)/view_timing.log; echo "views: the view at $(1) was not timed FAIL"; exit 1; }
endef

check-views:
	$(call view_timing,ss,$(HANDOFF)/$(DESIGN_NAME).ss.lib,$(CHECK_DIR)/views_ss)
	$(call view_timing,ff,$(HANDOFF)/$(DESIGN_NAME).ff.lib,$(CHECK_DIR)/views_ff)
	@$(VIEW_CHECK) --block $(VIEW_WORK)/ss/reports/block_ports.csv $(VIEW_WORK)/ff/reports/block_ports.csv \
	    --view $(CHECK_DIR)/views_ss/view_ports.csv $(CHECK_DIR)/views_ff/view_ports.csv \
	    --block-resets $(VIEW_WORK)/ss/reports/reset_paths.csv $(VIEW_WORK)/ff/reports/reset_paths.csv \
	    --view-resets $(CHECK_DIR)/views_ss/view_resets.csv $(CHECK_DIR)/views_ff/view_resets.csv \
	    --lef $(HANDOFF)/$(DESIGN_NAME).lef --views $(HANDOFF)

# the same on a copy of the SS view in which out_valid leaves 25 ps later, and a copy of the LEF with that pin on M5;
# then on another copy of the SS view in which rxa_rst_n must arrive 25 ps earlier before rxclk_a; then on a copy of
# the block's SS port slack in which paths left out of the view take 12 ps from host_out_ready
VIEWS_BAD := tests/cases/views_bad
VIEWS_BAD_DIR := $(CHECK_DIR)/views_bad
check-views-bad:
	@mkdir -p $(VIEWS_BAD_DIR)
	@awk -f $(VIEWS_BAD)/late_output.awk $(HANDOFF)/$(DESIGN_NAME).ss.lib > $(VIEWS_BAD_DIR)/$(DESIGN_NAME).ss.lib
	@! cmp -s $(HANDOFF)/$(DESIGN_NAME).ss.lib $(VIEWS_BAD_DIR)/$(DESIGN_NAME).ss.lib || { echo "views: no arc of out_valid to change"; exit 1; }
	@sed -f $(VIEWS_BAD)/pin_layer.sed $(HANDOFF)/$(DESIGN_NAME).lef > $(VIEWS_BAD_DIR)/$(DESIGN_NAME).lef
	@! cmp -s $(HANDOFF)/$(DESIGN_NAME).lef $(VIEWS_BAD_DIR)/$(DESIGN_NAME).lef || { echo "views: no pin out_valid to move"; exit 1; }
	$(call view_timing,ss,$(VIEWS_BAD_DIR)/$(DESIGN_NAME).ss.lib,$(VIEWS_BAD_DIR)/ss)
	$(call expect_failure,views_bad,$(VIEW_CHECK) --block $(VIEW_WORK)/ss/reports/block_ports.csv \
	    --view $(VIEWS_BAD_DIR)/ss/view_ports.csv --block-resets $(VIEW_WORK)/ss/reports/reset_paths.csv \
	    --view-resets $(VIEWS_BAD_DIR)/ss/view_resets.csv --lef $(VIEWS_BAD_DIR)/$(DESIGN_NAME).lef --views $(VIEWS_BAD_DIR))
	@grep -q "out_valid setup at ss is .* -2[0-9].[0-9] ps apart" $(CHECK_DIR)/views_bad.log
	@grep -q "out_valid hold at ss is .* +2[0-9].[0-9] ps apart" $(CHECK_DIR)/views_bad.log
	@grep -q "pin out_valid is on M5, the plan puts it on M4" $(CHECK_DIR)/views_bad.log
	@mkdir -p $(VIEWS_BAD_DIR)/reset
	@awk -f $(VIEWS_BAD)/late_reset.awk $(HANDOFF)/$(DESIGN_NAME).ss.lib > $(VIEWS_BAD_DIR)/reset/$(DESIGN_NAME).ss.lib
	@! cmp -s $(HANDOFF)/$(DESIGN_NAME).ss.lib $(VIEWS_BAD_DIR)/reset/$(DESIGN_NAME).ss.lib || { echo "views: no reset arc of rxa_rst_n to change"; exit 1; }
	$(call view_timing,ss,$(VIEWS_BAD_DIR)/reset/$(DESIGN_NAME).ss.lib,$(VIEWS_BAD_DIR)/reset/ss)
	$(call expect_failure,views_bad_reset,$(VIEW_CHECK) --block $(VIEW_WORK)/ss/reports/block_ports.csv \
	    --view $(VIEWS_BAD_DIR)/reset/ss/view_ports.csv --block-resets $(VIEW_WORK)/ss/reports/reset_paths.csv \
	    --view-resets $(VIEWS_BAD_DIR)/reset/ss/view_resets.csv --lef $(HANDOFF)/$(DESIGN_NAME).lef --views $(VIEWS_BAD_DIR)/reset)
	@grep -q "rxa_rst_n setup against rxclk_a at ss is .* -2[0-9].[0-9] ps apart" $(CHECK_DIR)/views_bad_reset.log
	@awk -f $(VIEWS_BAD)/omitted_paths.awk $(VIEW_WORK)/ss/reports/block_ports.csv > $(VIEWS_BAD_DIR)/block_ports.csv
	@! cmp -s $(VIEW_WORK)/ss/reports/block_ports.csv $(VIEWS_BAD_DIR)/block_ports.csv || { echo "views: no setup of host_out_ready to change"; exit 1; }
	$(call view_timing,ss,$(HANDOFF)/$(DESIGN_NAME).ss.lib,$(VIEWS_BAD_DIR)/omitted/ss)
	$(call expect_failure,views_bad_omitted,$(VIEW_CHECK) --block $(VIEWS_BAD_DIR)/block_ports.csv \
	    --view $(VIEWS_BAD_DIR)/omitted/ss/view_ports.csv --block-resets $(VIEW_WORK)/ss/reports/reset_paths.csv \
	    --view-resets $(VIEWS_BAD_DIR)/omitted/ss/view_resets.csv --lef $(HANDOFF)/$(DESIGN_NAME).lef --views $(HANDOFF))
	@grep -q "host_out_ready setup at ss is .* and 1[0-9].[0-9] ps more without the paths through output-to-output arcs" \
	    $(CHECK_DIR)/views_bad_omitted.log
	@echo "views: the bad views fail as expected"

# SLVT share and utilization of the final layout
check-cells:
	@$(CELL_CHECK) $(CELLS_DEF)

check-cells-bad:
	$(call expect_failure,cells_bad,$(CELL_CHECK) tests/cases/cells_bad/cells.def)
	@grep -q "SLVT is 75.0% of the cells" $(CHECK_DIR)/cells_bad.log
	@grep -q "utilization is 6.8%" $(CHECK_DIR)/cells_bad.log
	@echo "cells: the bad case fails as expected"

# a pattern flushed through every chain of the stitched netlist, and of the final one once there is one
check-scan:
	@for netlist in $(SCAN_NETLISTS); do \
	    $(SCAN_CHECK) --netlist $$netlist --work $(CHECK_DIR)/scan/$$(basename $$(dirname $$netlist)) || exit 1; \
	done

# the same on a copy of the stitched netlist with the scan input of one flop cut
SCAN_CUT := $(CHECK_DIR)/scan_cut/$(DESIGN_NAME).v
check-scan-bad:
	@mkdir -p $(dir $(SCAN_CUT))
	@sed '0,/\.SI([^s)][^)]*)/s//.SI()/' $(BUILD)/stitch/$(DESIGN_NAME).v > $(SCAN_CUT)
	@! cmp -s $(BUILD)/stitch/$(DESIGN_NAME).v $(SCAN_CUT) || { echo "scan shift: no scan input to cut"; exit 1; }
	$(call expect_failure,scan_bad,$(SCAN_CHECK) --netlist $(SCAN_CUT) --work $(CHECK_DIR)/scan_cut)
	@grep -q "scan shift: 47 of 48 chains flushed" $(CHECK_DIR)/scan_bad.log
	@echo "scan shift: the cut chain fails as expected"

# no control output unknown after each reset alone, in a four-state simulation of the RTL
XRESET_SOURCES ?= $(RTL_FILES)
check-xreset:
	@$(XRESET_CHECK) --work $(CHECK_DIR)/xreset --sources $(XRESET_SOURCES)

# the same on a copy of the RTL whose output stage leaves out_gap out of its reset
XRESET_RTL := $(CHECK_DIR)/xreset_rtl
check-xreset-bad:
	@rm -rf $(XRESET_RTL) && mkdir -p $(XRESET_RTL)/rtl
	@cp $(RTL_FILES) $(XRESET_RTL)/rtl/
	@sed -i "/^ *out_gap <= 1'b0;$$/d" $(XRESET_RTL)/rtl/out_stage.sv
	@! cmp -s rtl/out_stage.sv $(XRESET_RTL)/rtl/out_stage.sv || { echo "reset x: no reset of out_gap to remove"; exit 1; }
	$(call expect_failure,xreset_bad,$(XRESET_CHECK) --work $(CHECK_DIR)/xreset_bad --sources $(addprefix $(XRESET_RTL)/,$(RTL_FILES)))
	@grep -q "after core_rst_n: [0-9]* unknown samples, first out_gap" $(CHECK_DIR)/xreset_bad.log
	@echo "reset x: the RTL without the reset of out_gap fails as expected"

# further testbenches that watch nets inside the design, which the sign-off's flattened netlist lacks, so
# they run here from the RTL; each run.sh prints one line a run and fails when any run fails
FURTHER_BENCHES := tests/replay_wait/run.sh tests/further/run.sh
further-benches:
	@failed=""; \
	for bench in $(FURTHER_BENCHES); do \
	    sh $$bench || failed="$$failed $$bench"; \
	done; \
	if [ -n "$$failed" ]; then echo "further benches failed:$$failed"; exit 1; fi
.PHONY: further-benches

# whole sign-off from a clean checkout: every stage to GDS and the hand-off views, the sign-off
# command, the project's own checks and the further benches; all run, and any failing fails the target
# a release run adds --record, and --release for the release bars
SIGNOFF_ARGS ?=
signoff: final handoff
	@status=0; \
	signoff run signoff/$(DESIGN_NAME).toml $(SIGNOFF_JOBS:%=-j %) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) further-benches || status=1; \
	exit $$status

# metal-only change: a gate patch mapped onto the spare cells of a released layout, then wired in the lower metal
# layers on that layout's final database with every other wire held (release 1.2 was made so, at commit f723127)
# ECO_BASE holds the released layout's final database, DEF, GDS and netlist, built from a checkout of the release's
# commit; this checkout holds the changed RTL, whose synthesis is the reference of the change's equivalence.
# ECO_CONFIG is the change's sign-off configuration, with a [frozen] table against the released DEF.
ECO_BUILD := build/metal-eco
ECO_BASE ?= $(ECO_BUILD)/base
ECO_PATCH ?=
ECO_CONFIG ?=
ECO_BASE_DB := $(ECO_BASE)/$(DESIGN_NAME).odb
ECO_BASE_DEF := $(ECO_BASE)/$(DESIGN_NAME).def
ECO_BASE_GDS := $(ECO_BASE)/$(DESIGN_NAME).gds
ECO_BASE_NETLIST := $(ECO_BASE)/$(DESIGN_NAME).v
ECO_SYNTH := $(SYNTH_NETLIST)

eco-inputs:
	@test -n "$(ECO_PATCH)" || { echo "metal eco: ECO_PATCH names no gate patch"; exit 1; }
	@test -f "$(ECO_PATCH)" || { echo "metal eco: no gate patch $(ECO_PATCH)"; exit 1; }
	@for file in $(ECO_BASE_DB) $(ECO_BASE_DEF) $(ECO_BASE_GDS) $(ECO_BASE_NETLIST); do \
	    test -f $$file || { echo "metal eco: no released layout file $$file"; exit 1; }; done
.PHONY: eco-inputs

ECO_MAP := $(ECO_BUILD)/patch
ECO_EDITS := $(ECO_MAP)/edits.tcl
ECO_FINAL := $(ECO_BUILD)/final
ECO_FINAL_DB := $(ECO_FINAL)/$(DESIGN_NAME).odb
ECO_FINAL_DEF := $(ECO_FINAL)/$(DESIGN_NAME).def
ECO_FINAL_GDS := $(ECO_FINAL)/$(DESIGN_NAME).gds
ECO_FINAL_SPEF := $(ECO_FINAL)/$(DESIGN_NAME).spef
ECO_TOP_LAYER := M6
ECO_FROZEN_LAYERS := M7
ECO_THREADS := 4
export ECO_TOP_LAYER

$(ECO_MAP)/inputs.sha: eco-inputs FORCE
	@$(STAMP) $@ $(ECO_PATCH) scripts/eco_patch.py scripts/netlist.py $(ECO_BASE_DEF) $(ECO_BASE_NETLIST)

$(ECO_EDITS): $(ECO_MAP)/inputs.sha
	@mkdir -p $(ECO_MAP)
	@python3 scripts/eco_patch.py --patch $(ECO_PATCH) --netlist $(ECO_BASE_NETLIST) --def $(ECO_BASE_DEF) \
	    --lef $(SC_LEF) $(ADDITIONAL_LEFS) --edits $@.new --netlist-out $(ECO_MAP)/$(DESIGN_NAME).v \
	    --table $(ECO_MAP)/spares.csv && mv $@.new $@

$(ECO_FINAL)/inputs.sha: $(ECO_EDITS) FORCE
	@$(STAMP) $@ $(ECO_EDITS) $(ECO_BASE_DB) $(FLOW_DIR)/metal_eco.tcl $(FLOW_DIR)/load.tcl $(ROUTE_CHECKS_TCL) \
	    $(ECO_LAYERS_TCL) --value "$(ECO_TOP_LAYER) $(MIN_ROUTING_LAYER) $(REMOVE_CELLS_FOR_EQY) $(FILL_CELLS)"

$(ECO_FINAL_DEF): $(ECO_FINAL)/inputs.sha
	@echo "== metal eco"
	@mkdir -p $(ECO_FINAL)/reports
	@env THREADS=$(ECO_THREADS) RESULTS_DIR=$(ECO_FINAL) REPORTS_DIR=$(ECO_FINAL)/reports LIB_FILES="$(SLOW_LIB_FILES)" \
	    ADDITIONAL_LIBS="$(MACRO_LIBS)" ECO_START_DB=$(ECO_BASE_DB) ECO_EDITS=$(ECO_EDITS) \
	    /usr/bin/time -v -o $(ECO_FINAL)/time.log $(ECO_PNR) $(FLOW_DIR)/metal_eco.tcl > $(ECO_FINAL)/metal_eco.log 2>&1 \
	    || { tail -20 $(ECO_FINAL)/metal_eco.log; rm -f $@; exit 1; }
	@grep -E '^(metal eco|router markers|wiring faults|antenna violations)' $(ECO_FINAL)/metal_eco.log
	@! grep -qE '^(router markers|wiring faults|antenna violations): [1-9]' $(ECO_FINAL)/metal_eco.log || { rm -f $@; exit 1; }

# every net outside the changed set keeps its wires, and the changed ones stay off the frozen layers
$(ECO_FINAL)/compare.pass: $(ECO_FINAL_DEF) scripts/eco_compare.py
	@python3 scripts/eco_compare.py $(ECO_BASE_DEF) $(ECO_FINAL_DEF) --changed $(ECO_FINAL)/reports/changed_nets.txt \
	    --lef $(TECH_LEF) --frozen $(ECO_FROZEN_LAYERS) --csv $(ECO_FINAL)/reports/layers.csv \
	    > $(ECO_FINAL)/reports/compare.txt; status=$$?; tail -25 $(ECO_FINAL)/reports/compare.txt; exit $$status
	@touch $@

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) scripts/def_to_gds.py
	@echo "== metal eco gds"
	@klayout -zz -r scripts/def_to_gds.py -rd def=$(ECO_FINAL_DEF) -rd gds=$@ -rd top=$(DESIGN_NAME) \
	    -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(GDS_FILES)" \
	    -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(ECO_FINAL)/gds.log 2>&1 || { tail -20 $(ECO_FINAL)/gds.log; exit 1; }
	@tail -2 $(ECO_FINAL)/gds.log

$(ECO_FINAL_SPEF): $(ECO_FINAL_DEF) $(FLOW_DIR)/metal_eco_parasitics.tcl
	$(call run_stage,../metal-eco/parasitics,metal_eco_parasitics,PARASITICS_DB=$(ECO_FINAL_DB) PARASITICS_SPEF=$@)

$(ECO_BUILD)/timing/summary.csv: $(ECO_FINAL_SPEF) $(FLOW_DIR)/reports.tcl $(FLOW_DIR)/clock_report.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
	$(call timing_reports,../metal-eco/timing,$(ECO_FINAL_DB),$(ECO_FINAL_SPEF))

# the routed layout with the nets of the change highlighted, whole and around merge_window
ECO_PICTURE_AREA := 100 80 230 158
$(ECO_FINAL)/layout.png: $(ECO_FINAL_DEF) $(FLOW_DIR)/picture.tcl
	@env PICTURE_DEF=$< PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=1200 PICTURE_NETS=1 QT_QPA_PLATFORM=offscreen \
	    PICTURE_HIGHLIGHT=$(ECO_FINAL)/reports/changed_nets.txt \
	    openroad -gui -no_splash $(FLOW_DIR)/picture.tcl > $(ECO_FINAL)/picture.log 2>&1 \
	    || { tail -5 $(ECO_FINAL)/picture.log; exit 1; }
	@env PICTURE_DEF=$< PICTURE_FILE=$(abspath $(ECO_FINAL))/layout_window.png PICTURE_WIDTH=1200 PICTURE_NETS=1 \
	    QT_QPA_PLATFORM=offscreen PICTURE_HIGHLIGHT=$(ECO_FINAL)/reports/changed_nets.txt PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	    openroad -gui -no_splash $(FLOW_DIR)/picture.tcl > $(ECO_FINAL)/picture_window.log 2>&1 \
	    || { tail -5 $(ECO_FINAL)/picture_window.log; exit 1; }
	@echo "pictures: $@ $(ECO_FINAL)/layout_window.png"

eco-picture: $(ECO_FINAL)/layout.png
.PHONY: eco-picture

eco-layout: $(ECO_SYNTH) $(ECO_FINAL)/compare.pass $(ECO_FINAL_GDS) $(ECO_BUILD)/timing/summary.csv

# the same comparison on a copy of the ECO's DEF in which one wire of host_in_data[0], a net that the change
# leaves alone, is 72 nm longer
ECO_COMPARE_BAD := $(ECO_BUILD)/checks/compare_bad
eco-compare-bad: $(ECO_FINAL)/compare.pass
	@mkdir -p $(ECO_COMPARE_BAD)
	@awk -v net='host_in_data[0]' '$$1 == "-" { inside = ($$2 == net) } \
	    inside && !done && match($$0, /\( \* [0-9]+ \)/) { \
	        $$0 = substr($$0, 1, RSTART - 1) "( * " substr($$0, RSTART + 4, RLENGTH - 6) + 72 " )" substr($$0, RSTART + RLENGTH); \
	        done = 1 } { print }' $(ECO_FINAL_DEF) > $(ECO_COMPARE_BAD)/$(DESIGN_NAME).def
	@! cmp -s $(ECO_FINAL_DEF) $(ECO_COMPARE_BAD)/$(DESIGN_NAME).def || { echo "eco compare: no wire of host_in_data[0] to move"; exit 1; }
	@if python3 scripts/eco_compare.py $(ECO_BASE_DEF) $(ECO_COMPARE_BAD)/$(DESIGN_NAME).def \
	    --changed $(ECO_FINAL)/reports/changed_nets.txt --lef $(TECH_LEF) > $(ECO_COMPARE_BAD)/compare.log 2>&1; then \
	    cat $(ECO_COMPARE_BAD)/compare.log; echo "eco compare: passed a bad input"; exit 1; fi
	@tail -3 $(ECO_COMPARE_BAD)/compare.log
	@grep -qF 'net host_in_data[0] outside the changed set has another wire' $(ECO_COMPARE_BAD)/compare.log
	@echo "eco compare: the moved wire fails as expected"

# hand-off views of the changed layout, and the project's own checks on it
ECO_HANDOFF := $(ECO_BUILD)/handoff
ECO_OVERRIDES := HANDOFF=$(ECO_HANDOFF) HANDOFF_DB=$(ECO_FINAL_DB) HANDOFF_DEF=$(ECO_FINAL_DEF) \
    HANDOFF_GDS=$(ECO_FINAL_GDS) HANDOFF_SPEF=$(ECO_FINAL_SPEF) HANDOFF_NETLIST=$(ECO_FINAL)/$(DESIGN_NAME).v \
    VIEW_STAGE=../metal-eco/views CHECK_DIR=$(ECO_BUILD)/checks LAYOUT_DB=$(ECO_FINAL_DB) LAYOUT_SPEF=$(ECO_FINAL_SPEF) \
    CELLS_DEF=$(ECO_FINAL_DEF) \
    SCAN_NETLISTS="$(ECO_FINAL)/$(DESIGN_NAME).v"

eco-handoff: eco-layout
	@$(MAKE) --no-print-directory handoff $(ECO_OVERRIDES)

eco-checks:
	@$(MAKE) --no-print-directory checks $(ECO_OVERRIDES)

# the change's sign-off: the ECO, its views, the sign-off of the change's configuration and the own checks
eco-signoff: eco-handoff
	@test -n "$(ECO_CONFIG)" || { echo "metal eco: ECO_CONFIG names no sign-off configuration"; exit 1; }
	@status=0; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_JOBS:%=-j %) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-compare-bad || status=1; \
	exit $$status

.PHONY: eco-layout eco-compare-bad eco-handoff eco-checks eco-signoff

# worst setup path at SS and hold path at FF through each spare cell that the change uses and each moved pin
# ECO_MOVED_PINS names the pins whose nets the change moved (release 1.2: u_merge_window.head_jumped/D and three more)
ECO_MOVED_PINS ?=
eco-paths: $(ECO_FINAL_SPEF)
	@mkdir -p $(ECO_BUILD)/paths
	@for corner in ss ff; do \
	    libs="$(SLOW_LIB_FILES)"; [ $$corner = ff ] && libs="$(FAST_LIB_FILES)"; \
	    env REPORTS_DIR=$(ECO_BUILD)/paths REPORT_FILE=$(ECO_BUILD)/paths/$$corner.csv PATHS_DB=$(ECO_FINAL_DB) \
	        PATHS_SPEF=$(ECO_FINAL_SPEF) MODE_SDC=$(SDC_FILE) CORNER=$$corner LIB_FILES="$$libs" ADDITIONAL_LIBS="$(MACRO_LIBS)" \
	        SPARES_CSV=$(ECO_MAP)/spares.csv MOVED_PINS="$(ECO_MOVED_PINS)" \
	        $(PNR) $(FLOW_DIR)/metal_eco_paths.tcl > $(ECO_BUILD)/paths/$$corner.log 2>&1 \
	        || { tail -5 $(ECO_BUILD)/paths/$$corner.log; exit 1; }; \
	done
	@sort -t, -k3,3n $(ECO_BUILD)/paths/ss.csv | head -6 | column -s, -t
	@sort -t, -k3,3n $(ECO_BUILD)/paths/ff.csv | head -6 | column -s, -t

.PHONY: eco-paths

# DRC of the changed layout on further draws of its windows, then the windows that hold the wires that the
# change added or removed, drawn or not
# The seeds run side by side, ECO_DRC_JOBS cores each. For release 1.2, seeds 1, 2, 8 and 9 together drew every
# window that holds a changed wire (runs/release-1.2.rst, section DRC of the changed wires).
ECO_DRC_SEEDS ?= 1 2 8 9
ECO_DRC_JOBS ?= 3
ECO_DRC_RUNS = build/signoff/$(basename $(notdir $(ECO_CONFIG))) $(ECO_DRC_SEEDS:%=build/signoff/eco_drc_seed%)
eco-drc-seeds: $(ECO_FINAL_GDS)
	@test -n "$(ECO_CONFIG)" || { echo "metal eco: ECO_CONFIG names no sign-off configuration"; exit 1; }
	@for seed in $(ECO_DRC_SEEDS); do \
	    echo "== drc, seed $$seed"; \
	    signoff run $(ECO_CONFIG) --only drc --seed $$seed -j $(ECO_DRC_JOBS) \
	        --out build/signoff/eco_drc_seed$$seed > build/signoff/eco_drc_seed$$seed.log 2>&1 & \
	done; wait
	@for seed in $(ECO_DRC_SEEDS); do \
	    echo "seed $$seed:"; \
	    grep -E '^(PASS|FAIL|ERROR) +drc|note: the deck|^SIGNOFF' build/signoff/eco_drc_seed$$seed.log; \
	done
	@$(PYTHON_EXE) scripts/drc_coverage.py $(ECO_DRC_RUNS) --nets $(ECO_FINAL)/reports/changed_nets.txt \
	    --nets-def $(ECO_FINAL_DEF) --start-def $(ECO_BASE_DEF)

.PHONY: eco-drc-seeds
