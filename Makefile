SHELL = /bin/bash
TOP = lpm_slice
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

include tools/flow.mk

BUILD = build
STAMPS = $(BUILD)/stamps
PLATFORM_OUT = $(BUILD)/platform/asap7
SYNTH_OUT = $(BUILD)/synth
FLOW_SDC = $(BUILD)/flow/lpm_slice_flow.sdc
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/$(TOP)/base
PLACED = $(BUILD)/$(TOP)
EQUIV_OUT = $(BUILD)/equiv

RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell sed -e 's/\/\/.*//' -e '/^\s*$$/d' -e '/^\s*+/d' $(RTL_LIST) 2>/dev/null)
FUNC_SDC = constraints/lpm_slice_func.sdc
SYNTH_SDC = $(FUNC_SDC)
COMMON_SDC = constraints/lpm_slice_common.sdc

# stage settings, by stage, as the layout flow reads them
include flow/config.mk
FLOORPLAN_VARS = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN DIE_AREA CORE_AREA FLOORPLAN_DEF \
	MACRO_PLACEMENT MACRO_PLACEMENT_TCL MACRO_PLACE_HALO PDN_TCL TAPCELL_TCL IO_CONSTRAINTS \
	FOOTPRINT_TCL PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL POST_MACRO_PLACE_TCL MACRO_ROWS_HALO_X \
	MACRO_ROWS_HALO_Y ADDITIONAL_LEFS ADDITIONAL_LIBS CORNERS ASAP7_USE_VT MIN_ROUTING_LAYER \
	MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FASTROUTE_TCL $(filter LAYOUT_%,$(.VARIABLES))
PLACE_VARS = PLACE_DENSITY PLACE_DENSITY_LB_ADDON GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
	PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_TCL PRE_IO_PLACEMENT_TCL \
	POST_IO_PLACEMENT_TCL IO_PLACER_H IO_PLACER_V PLACE_PINS_ARGS
RESIZE_VARS = PRE_RESIZE_TCL POST_RESIZE_TCL PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL \
	CELL_PAD_IN_SITES_DETAIL_PLACEMENT TNS_END_PERCENT SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
CTS_VARS = POST_CTS_SDC CTS_ARGS CTS_BUF_DISTANCE CTS_CLUSTER_SIZE PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING
GRT_VARS = PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL
ROUTE_VARS = PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL DETAILED_ROUTE_ARGS
FINAL_VARS = GDS_ALLOW_EMPTY PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL

# slow corner libraries of the derived platform, macros last
comma = ,
empty =
space = $(empty) $(empty)
SLOW_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,\
	$(abspath $(PLATFORM_OUT))/lib/NLDM/asap7sc7p5t_$(group)))
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(abspath $(PLATFORM_OUT))/lib/NLDM/$(macro).lib)
SLOW_LIBS = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS)) $(MACRO_LIBS)

# hook files named by a stage's settings; other layout scripts and settings count for the floorplan, analysis
# scripts that only read a database for none
stage_files = $(filter $(CURDIR)/flow/% flow/%,$(foreach var,$(1),$($(var))))
STAGE_NAMED_FILES = $(foreach stage,PLACE RESIZE CTS GRT ROUTE FINAL,$(call stage_files,$($(stage)_VARS)))
ANALYSIS_SCRIPTS = $(wildcard flow/check_* flow/*_image.tcl flow/congestion.tcl flow/ir_estimate.tcl flow/handoff*.tcl)
FLOW_SCRIPTS = $(filter-out $(abspath $(STAGE_NAMED_FILES) $(ANALYSIS_SCRIPTS)),$(abspath $(wildcard flow/*.tcl flow/*.def)))
SETTING_NAMES = $(sort $(shell sed -n 's/^export  *\([A-Z_0-9]*\).*/\1/p' flow/config.mk $(wildcard flow/layout.mk)))
LISTED_VARS = $(foreach stage,PLACE RESIZE CTS GRT ROUTE FINAL,$($(stage)_VARS))

# layout flow on the layout program, pinned to THREADS so that runs repeat; ORFS_ARGS passes settings for a trial
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) $(FLOW_TOOLS) DONT_USE_CELLS="$(DONT_USE)" $(ORFS_ARGS)

# $(call content_hash,FILES,SETTINGS) rewrites the target only when the inputs' content or the settings
# changed, so that a stage reruns on content and never on dates alone
define content_hash
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && { sha256sum $(sort $(1)) | sed 's|  $(CURDIR)/|  |'; printf '%s\n' $(2); } > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $(@F:.hash=) changed"; fi
endef

stage_settings = $(foreach var,$(1),'$(var)=$($(var))')

.PHONY: all platform synth synth-units floorplan power-sources ir-estimate scan-shift shift-ir shift-ir-cases place resize \
	cts grt route final checks checks-resized check-floorplan check-floorplan-cases equiv model test ci signoff early clean FORCE \
	trial-power uniform-power ir-trial ir-sweep congestion-map clock-report clock-report-cases layout-checks layout-checks-cases pictures stack-probe four-state four-state-cases random-start handoff handoff-cases unit unit-cases unit-updater unit-updater-cases bench-cases

all: place

# platform: the seven-layer technology
$(STAMPS)/platform.hash: FORCE
	$(call content_hash,flow/platform/make_platform.tcl $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef,$(KIT_PLATFORM))

$(PLATFORM_OUT)/.derived: $(STAMPS)/platform.hash
	tclsh flow/platform/make_platform.tcl $(KIT_PLATFORM) $(PLATFORM_OUT)
	@touch $@

platform: $(PLATFORM_OUT)/.derived

# synthesis
$(STAMPS)/synth.hash: FORCE $(PLATFORM_OUT)/.derived
	@test -f $(RTL_LIST) || { echo "error: $(RTL_LIST) is missing"; exit 1; }
	$(call content_hash,$(RTL_LIST) $(RTL_FILES) tools/synth.tcl tools/flow.mk $(SYNTH_SDC) $(COMMON_SDC) $(STAMPS)/platform.hash,$(DONT_USE))

$(SYNTH_OUT)/$(TOP).v: $(STAMPS)/synth.hash $(PLATFORM_OUT)/.derived
	@mkdir -p $(SYNTH_OUT)
	$(RUN_SYNTHESIS) $(PLATFORM_OUT) $(RTL_LIST) $(SYNTH_OUT) $(THREADS) \
		$(SYNTH_SDC) $(COMMON_SDC) 2>&1 | tee $(SYNTH_OUT)/synth.log; test $${PIPESTATUS[0]} -eq 0

synth: $(SYNTH_OUT)/$(TOP).v

$(SYNTH_OUT)/cells_by_unit.txt: $(STAMPS)/synth.hash $(PLATFORM_OUT)/.derived
	@mkdir -p $(SYNTH_OUT)
	$(RUN_UNIT_COUNT) $(PLATFORM_OUT) $(RTL_LIST) $(SYNTH_OUT) $(THREADS) \
		$(SYNTH_SDC) $(COMMON_SDC) > $(SYNTH_OUT)/units.log 2>&1
	cat $@

synth-units: $(SYNTH_OUT)/cells_by_unit.txt

# layout constraints: functional clocks with the test controls left free, so that shift paths get hold repair
$(FLOW_SDC): $(FUNC_SDC) $(COMMON_SDC) constraints/lpm_slice_flow.sdc
	@mkdir -p $(@D)
	cat $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# floorplan: netlist into the database, outline, macros, taps, grid, scan flops
$(STAMPS)/floorplan.hash: FORCE $(SYNTH_OUT)/$(TOP).v $(FLOW_SDC)
	$(call content_hash,$(SYNTH_OUT)/$(TOP).v $(FLOW_SDC) $(STAMPS)/platform.hash $(FLOW_SCRIPTS),\
		$(call stage_settings,$(sort $(FLOORPLAN_VARS) $(filter-out $(LISTED_VARS),$(SETTING_NAMES)))) '$(ORFS_ARGS)')

$(ORFS_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	@mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_OUT)/$(TOP).v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

floorplan: $(ORFS_RESULTS)/2_floorplan.odb

# feed points for the sign-off drop analysis, generated from the grid and committed
power-sources: $(ORFS_RESULTS)/2_floorplan.odb
	LPM_DB=$(abspath $<) LPM_OUT=$(CURDIR)/signoff/power_sources.toml $(RUN_LAYOUT_SCRIPT) scripts/power_sources.tcl

# place: global placement, scan stitch, pins, global placement again
$(STAMPS)/place.hash: FORCE $(ORFS_RESULTS)/2_floorplan.odb
	$(call content_hash,$(STAMPS)/floorplan.hash $(call stage_files,$(PLACE_VARS)),$(call stage_settings,$(PLACE_VARS)))

$(ORFS_RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(ORFS_RESULTS)/3_3_place_gp.odb

# resize and repair, then detailed placement
$(STAMPS)/resize.hash: FORCE $(ORFS_RESULTS)/3_3_place_gp.odb
	$(call content_hash,$(STAMPS)/place.hash $(call stage_files,$(RESIZE_VARS)),$(call stage_settings,$(RESIZE_VARS)))

$(ORFS_RESULTS)/3_place.odb: $(STAMPS)/resize.hash
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

resize: $(ORFS_RESULTS)/3_place.odb

# clock tree, global route, detailed route and final report: the stock steps for now
$(STAMPS)/cts.hash: FORCE $(ORFS_RESULTS)/3_place.odb
	$(call content_hash,$(STAMPS)/resize.hash $(call stage_files,$(CTS_VARS)),$(call stage_settings,$(CTS_VARS)))

$(ORFS_RESULTS)/4_cts.odb: $(STAMPS)/cts.hash
	$(ORFS) do-cts

cts: $(ORFS_RESULTS)/4_cts.odb

$(STAMPS)/grt.hash: FORCE $(ORFS_RESULTS)/4_cts.odb
	$(call content_hash,$(STAMPS)/cts.hash $(call stage_files,$(GRT_VARS)),$(call stage_settings,$(GRT_VARS)))

$(ORFS_RESULTS)/5_1_grt.odb: $(STAMPS)/grt.hash
	$(ORFS) do-grt

grt: $(ORFS_RESULTS)/5_1_grt.odb

$(STAMPS)/route.hash: FORCE $(ORFS_RESULTS)/5_1_grt.odb
	$(call content_hash,$(STAMPS)/grt.hash $(call stage_files,$(ROUTE_VARS)),$(call stage_settings,$(ROUTE_VARS)))

$(ORFS_RESULTS)/5_route.odb: $(STAMPS)/route.hash
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(ORFS_RESULTS)/5_route.odb

$(STAMPS)/final.hash: FORCE $(ORFS_RESULTS)/5_route.odb
	$(call content_hash,$(STAMPS)/route.hash $(call stage_files,$(FINAL_VARS)),$(call stage_settings,$(FINAL_VARS)))

$(ORFS_RESULTS)/6_final.gds: $(STAMPS)/final.hash
	$(ORFS) do-finish do-gds

final: $(ORFS_RESULTS)/6_final.gds

# the final stage writes the database, DEF and parasitics with the GDS
$(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.def $(ORFS_RESULTS)/6_final.spef: $(ORFS_RESULTS)/6_final.gds

# checks on the placed design: constraints, macros, supplies; writes the DEF and netlist that later checks read
$(PLACED)/placed.def: $(ORFS_RESULTS)/3_3_place_gp.odb $(FLOW_SDC) flow/check_place.tcl
	@mkdir -p $(PLACED)
	LPM_DB=$(ORFS_RESULTS)/3_3_place_gp.odb LPM_SDC=$(FLOW_SDC) LPM_OUT=$(PLACED) \
	LPM_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(RUN_LAYOUT_SCRIPT) flow/check_place.tcl 2>&1 | tee $(PLACED)/check_place.log; test $${PIPESTATUS[0]} -eq 0

checks: $(PLACED)/placed.def

# the same checks and timing report after repair and detailed placement
$(PLACED)/resized/placed.def: $(ORFS_RESULTS)/3_place.odb $(FLOW_SDC) flow/check_place.tcl
	@mkdir -p $(PLACED)/resized
	LPM_DB=$(ORFS_RESULTS)/3_place.odb LPM_SDC=$(FLOW_SDC) LPM_OUT=$(PLACED)/resized \
	LPM_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(RUN_LAYOUT_SCRIPT) flow/check_place.tcl 2>&1 | tee $(PLACED)/resized/check_place.log; test $${PIPESTATUS[0]} -eq 0

checks-resized: $(PLACED)/resized/placed.def

# equivalence of the placed netlist, scan stitched, with the RTL; the check takes no path through a link
BUILD_REAL = $(shell realpath -m $(BUILD))
EQUIV_LIBS = $(patsubst $(abspath $(BUILD))/%,$(BUILD_REAL)/%,$(SLOW_LIBS))
EQUIV_LIB_LIST = $(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))
# With the macro clock gates the proof decides on two threads and ends without
# an answer on four, so it is pinned to two.
EQUIV_THREADS = 2
$(EQUIV_OUT)/equivalent: $(PLACED)/placed.def $(SYNTH_OUT)/$(TOP).v $(EQUIV_TEMPLATE)
	rm -rf $(EQUIV_OUT) && mkdir -p $(EQUIV_OUT)/in
	$(RUN_REFERENCE) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o $(EQUIV_OUT)/in/reference.v $(RTL_FILES) \
		> $(EQUIV_OUT)/reference.log 2>&1
	cp $(PLACED)/placed_for_equiv.v $(EQUIV_OUT)/in/placed.v
	cp -r $(SYNTH_OUT)/stages $(EQUIV_OUT)/in/stages
	sed -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		$(EQUIV_TEMPLATE) > $(EQUIV_OUT)/job.yaml
	cd $$(realpath $(EQUIV_OUT)) && $(RUN_EQUIVALENCE) job.yaml > equiv.log 2>&1; \
		status=$$?; grep -h Verdict equiv.log || tail -5 equiv.log; exit $$status
	@touch $@

equiv: $(EQUIV_OUT)/equivalent

# floorplan and scan targets on the placed design
FLOORPLAN_CHECK = $(firstword $(wildcard scripts/check_floorplan.*))
check-floorplan: $(PLACED)/placed.def
	@test -n "$(FLOORPLAN_CHECK)" || { echo "error: no scripts/check_floorplan.*"; exit 1; }
	LPM_DB=$(ORFS_RESULTS)/3_3_place_gp.odb LPM_DEF=$(PLACED)/placed.def LPM_CONFIG=flow/config.mk \
	$(if $(filter %.tcl,$(FLOORPLAN_CHECK)),$(RUN_LAYOUT_SCRIPT),python3) $(FLOORPLAN_CHECK)

# the floorplan check's bad inputs: each case breaks the placed design and expects the check to name every fault
check-floorplan-cases: $(ORFS_RESULTS)/3_3_place_gp.odb
	@status=0; for case_script in tests/cases/floorplan_mutations.tcl tests/cases/floorplan_zone_mutations.tcl; do \
		LPM_DB=$(ORFS_RESULTS)/3_3_place_gp.odb LPM_CASE=$$case_script LPM_CONFIG=flow/config.mk \
			$(RUN_LAYOUT_SCRIPT) tests/cases/floorplan_cases.tcl > $(BUILD)/$$(basename $$case_script .tcl).log 2>&1 || status=1; \
		grep -h -e '^MUTATIONS CAUGHT' -e '^MUTATION NOT CAUGHT' $(BUILD)/$$(basename $$case_script .tcl).log \
			|| { echo "FLOORPLAN CASE FAIL $$case_script: no verdict"; status=1; }; \
	done; exit $$status

# scan shift through every chain of the routed design, with the tree and hold buffers, then the bad inputs
SCAN_STITCH_LOG = $(BUILD)/orfs/logs/asap7/$(TOP)/base/3_3_place_gp.log
SCAN_SHIFT_DB ?= $(ORFS_RESULTS)/6_final.odb
scan-shift: $(SCAN_SHIFT_DB)
	$(RUN_SCAN_SHIFT) --db $(SCAN_SHIFT_DB) --log $(SCAN_STITCH_LOG) --work $(BUILD)/scan_shift
	$(RUN_SCAN_SHIFT_CASES) --db $(SCAN_SHIFT_DB) --log $(SCAN_STITCH_LOG)

# static drop in scan shift, as an estimate: simulated shift activity, typical power, the calibrated grid estimate
SHIFT_IR_RESULTS ?= $(ORFS_RESULTS)
SHIFT_IR_SIGNOFF ?= $(BUILD)/so_final
SHIFT_IR_OUT = $(BUILD)/shift_ir
SHIFT_IR_PATTERN ?= random
KIT_LIB = $(KIT_PLATFORM)/lib/NLDM
TT_LIBS = $(foreach vt,RVT LVT SLVT,$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
	$(foreach macro,$(MACRO_NAMES),$(KIT_LIB)/$(macro).lib)
OPENROAD_RUN = openroad -exit -no_init -threads 3
shift-ir: $(SHIFT_IR_RESULTS)/6_final.v $(SHIFT_IR_RESULTS)/6_final.spef $(SHIFT_IR_SIGNOFF)/layout/final.odb
	rm -rf $(SHIFT_IR_OUT) && mkdir -p $(SHIFT_IR_OUT)
	$(RUN_SHIFT_ACTIVITY) --netlist $(SHIFT_IR_RESULTS)/6_final.v --out $(abspath $(SHIFT_IR_OUT))/shift.saif \
		--pattern $(SHIFT_IR_PATTERN) --work $(SHIFT_IR_OUT)/sim
	LPM_LIBS="$(TT_LIBS)" LPM_DB=$(SHIFT_IR_SIGNOFF)/layout/final.odb LPM_SPEF=$(SHIFT_IR_RESULTS)/6_final.spef \
		LPM_SDC="constraints/lpm_slice_shift.sdc $(COMMON_SDC)" LPM_SAIF=$(SHIFT_IR_OUT)/shift.saif \
		LPM_SAIF_SCOPE=shift_activity_tb/dut LPM_OUT=$(SHIFT_IR_OUT) LPM_UNANNOTATED_MAX=0.03 \
		$(OPENROAD_RUN) scripts/shift_power.tcl > $(SHIFT_IR_OUT)/power.log 2>&1 || { tail -5 $(SHIFT_IR_OUT)/power.log; exit 1; }
	LPM_IR_DB=$(SHIFT_IR_SIGNOFF)/layout/final.odb LPM_IR_OUT=$(abspath $(SHIFT_IR_OUT))/ir LAYOUT_SUPPLY_VOLTS=0.7 \
		LPM_IR_POWER=$(abspath $(SHIFT_IR_OUT))/instances.tsv LPM_IR_SOURCES=signoff/power_sources.toml \
		$(OPENROAD_RUN) scripts/ir_grid.tcl > $(SHIFT_IR_OUT)/ir.log 2>&1 || { tail -5 $(SHIFT_IR_OUT)/ir.log; exit 1; }
	python3 scripts/shift_ir_report.py --power $(SHIFT_IR_OUT)/instances.tsv --estimate $(SHIFT_IR_OUT)/ir/ir_estimate.rpt \
		--folder $(SHIFT_IR_OUT)/ir > $(SHIFT_IR_OUT)/report.txt; status=$$?; cat $(SHIFT_IR_OUT)/report.txt; exit $$status

# the bad inputs of the shift-mode drop: the activity step's simulated anew, the power step's and the report's made
# from the outputs of the last make shift-ir, which must have had the same settings
SHIFT_IR_CASES_OUT = $(BUILD)/shift_ir_cases
shift-ir-cases: $(SHIFT_IR_RESULTS)/6_final.v $(SHIFT_IR_RESULTS)/6_final.spef $(SHIFT_IR_SIGNOFF)/layout/final.odb
	rm -rf $(SHIFT_IR_CASES_OUT) && mkdir -p $(SHIFT_IR_CASES_OUT)
	@status=0; \
	$(RUN_SHIFT_ACTIVITY_CASES) --netlist $(SHIFT_IR_RESULTS)/6_final.v --work $(SHIFT_IR_CASES_OUT)/activity || status=1; \
	python3 tests/cases/shift_ir_cases.py --run $(SHIFT_IR_OUT) --work $(SHIFT_IR_CASES_OUT)/power \
		--libs "$(TT_LIBS)" --db $(SHIFT_IR_SIGNOFF)/layout/final.odb --spef $(SHIFT_IR_RESULTS)/6_final.spef \
		--sdc "constraints/lpm_slice_shift.sdc $(COMMON_SDC)" --scope shift_activity_tb/dut \
		--sources signoff/power_sources.toml --openroad "openroad -exit -no_init -threads 1" --jobs 3 || status=1; \
	exit $$status

# clock trees: insertion, skew and port registers per clock, one corner a session
CLOCK_REPORT_DB ?= $(ORFS_RESULTS)/4_cts.odb
CLOCK_REPORT_SPEF ?=
CLOCK_REPORT_OUT = $(BUILD)/clock_report
MODE_SDC_func = $(FUNC_SDC) $(COMMON_SDC)
PORT_SKEW_PS = 30
clock-report: $(CLOCK_REPORT_DB)
	@mkdir -p $(CLOCK_REPORT_OUT)
	@status=0; for corner in SLOW FAST; do \
		if [ $$corner = SLOW ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
		LPM_DB=$(CLOCK_REPORT_DB) LPM_SPEF=$(CLOCK_REPORT_SPEF) LPM_LIBS="$$libs" LPM_CORNER=$$corner \
		LPM_SDC="$(MODE_SDC_func)" LPM_PORT_SKEW_PS=$(PORT_SKEW_PS) LPM_OUT=$(CLOCK_REPORT_OUT)/$$corner.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
		$(RUN_LAYOUT_SCRIPT) scripts/clock_report.tcl > $(CLOCK_REPORT_OUT)/$$corner.log 2>&1 || status=1; \
		sed -n '1,4p' $(CLOCK_REPORT_OUT)/$$corner.rpt; grep -h '^FAIL\|^CLOCK REPORT' $(CLOCK_REPORT_OUT)/$$corner.log \
			|| { echo "CLOCK REPORT FAIL $$corner: no verdict"; status=1; }; \
	done; exit $$status

# the clock report's bad input: a port register on the clock port's own net must fail it
clock-report-cases: $(CLOCK_REPORT_DB)
	@mkdir -p $(CLOCK_REPORT_OUT)/cases
	LPM_DB=$(CLOCK_REPORT_DB) LPM_LIBS="$(SLOW_LIBS)" LPM_BAD_DB=$(CLOCK_REPORT_OUT)/cases/early_register.odb \
		$(RUN_LAYOUT_SCRIPT) tests/cases/clock_port_register_early.tcl > $(CLOCK_REPORT_OUT)/cases/make.log 2>&1
	@if LPM_DB=$(CLOCK_REPORT_OUT)/cases/early_register.odb LPM_LIBS="$(SLOW_LIBS)" LPM_CORNER=SLOW \
		LPM_SDC="$(MODE_SDC_func)" LPM_PORT_SKEW_PS=$(PORT_SKEW_PS) LPM_OUT=$(CLOCK_REPORT_OUT)/cases/early.rpt \
		PLATFORM_DIR=$(PLATFORM_DIR) $(RUN_LAYOUT_SCRIPT) scripts/clock_report.tcl > $(CLOCK_REPORT_OUT)/cases/early.log 2>&1; then \
		echo "CLOCK CASE FAIL: the early port register was not found"; exit 1; \
	elif grep -q 'lies .* ps from the mean' $(CLOCK_REPORT_OUT)/cases/early.log; then \
		grep -h '^FAIL' $(CLOCK_REPORT_OUT)/cases/early.log; echo "CLOCK CASE PASS: the early port register fails the report"; \
	else \
		echo "CLOCK CASE FAIL: the report failed for another reason"; tail -3 $(CLOCK_REPORT_OUT)/cases/early.log; exit 1; \
	fi

# layout targets that sign-off does not measure, on the final layout, and the bad inputs of those checks
LAYOUT_CHECK_DB ?= $(ORFS_RESULTS)/6_final.odb
LAYOUT_CHECK_GDS ?= $(ORFS_RESULTS)/6_final.gds
LAYOUT_CHECK_DEF ?= $(ORFS_RESULTS)/6_final.def
LAYOUT_CHECK_LYT ?= $(BUILD)/orfs/objects/asap7/$(TOP)/base/klayout.lyt
LAYOUT_CHECK_OUT = $(BUILD)/layout_checks
PYTHON_EXE ?= python3
layout-checks: $(LAYOUT_CHECK_DB) $(LAYOUT_CHECK_GDS)
	@mkdir -p $(LAYOUT_CHECK_OUT)
	@status=0; \
	LPM_DB=$(LAYOUT_CHECK_DB) LPM_REPORT=$(LAYOUT_CHECK_OUT)/check_layout.rpt \
		$(RUN_LAYOUT_SCRIPT) scripts/check_layout.tcl > $(LAYOUT_CHECK_OUT)/check_layout.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|LAYOUT CHECK)' $(LAYOUT_CHECK_OUT)/check_layout.log || status=1; \
	$(PYTHON_EXE) scripts/check_gds_layers.py --gds $(LAYOUT_CHECK_GDS) --kit $(KIT_PLATFORM) \
		--def $(LAYOUT_CHECK_DEF) --lyt $(LAYOUT_CHECK_LYT) --report $(LAYOUT_CHECK_OUT)/check_gds_layers.rpt || status=1; \
	exit $$status

LAYOUT_CASES = $(filter-out %/layout_expect.tcl,$(wildcard tests/cases/layout_*.tcl))
layout-checks-cases: $(LAYOUT_CHECK_DB) $(LAYOUT_CHECK_GDS)
	@mkdir -p $(LAYOUT_CHECK_OUT)/cases
	@status=0; \
	for case_script in $(LAYOUT_CASES); do \
		name=$$(basename $$case_script .tcl); \
		LPM_DB=$(LAYOUT_CHECK_DB) LPM_PLACED_DEF=$(ORFS_RESULTS)/3_place_layout.def LPM_KIT_PLATFORM=$(KIT_PLATFORM) \
			LPM_REPORT=$(LAYOUT_CHECK_OUT)/cases/$$name/check_layout.rpt \
			$(RUN_LAYOUT_SCRIPT) $$case_script > $(LAYOUT_CHECK_OUT)/cases/$$name.log 2>&1 || status=1; \
		grep -h -e '^LAYOUT CASE' -e '^NOT CAUGHT' -e '^FALSE FINDING' $(LAYOUT_CHECK_OUT)/cases/$$name.log \
			|| { echo "LAYOUT CASE FAIL $$name: no verdict, see $(LAYOUT_CHECK_OUT)/cases/$$name.log"; status=1; }; \
	done; \
	LAYOUT_RUN="$(RUN_LAYOUT_SCRIPT)" tests/cases/layout_bad_databases.sh $(LAYOUT_CHECK_DB) $(LAYOUT_CHECK_OUT)/cases/databases || status=1; \
	$(PYTHON_EXE) tests/cases/layout_gds_cases.py --gds $(LAYOUT_CHECK_GDS) --kit $(KIT_PLATFORM) \
		--work $(LAYOUT_CHECK_OUT)/cases/gds || status=1; \
	exit $$status

# static drop estimate
# IR_SIGNOFF names a sign-off output folder: its layout and instance powers are
# taken, and the estimate is set beside its own drop (the calibration). Without
# it the estimate reads a layout of the flow (IR_DB) with the instance powers
# of IR_POWER, or at a flat activity. The estimate runs in OpenROAD, whose drop
# solver sign-off also uses: the layout program's own solver gave the macros up
# to 27 mV more on run rt5.
IR_SIGNOFF ?=
IR_DB ?= $(ORFS_RESULTS)/6_final.odb
IR_POWER ?= $(if $(IR_SIGNOFF),$(IR_SIGNOFF)/power/instances.tsv)
IR_OUT = $(BUILD)/ir_estimate
IR_ENV = LPM_IR_OUT=$(abspath $(IR_OUT)) LPM_IR_POWER=$(abspath $(IR_POWER)) \
	LPM_IR_SOURCES=$(CURDIR)/signoff/power_sources.toml LAYOUT_SUPPLY_VOLTS=$(LAYOUT_SUPPLY_VOLTS) \
	LAYOUT_CELL_POWER_MW=$(LAYOUT_CELL_POWER_MW) $(if $(IR_POWER),,LPM_IR_LIBS="$(HANDOFF_LIBS_tt)")
# With the stated power alone, as the specification's IR budget takes the macros, each rail must stay within
# IR_STATED_LIMIT percent, and the estimate fails above it.
IR_STATED_LIMIT = 3.0
IR_LIMIT_ARGUMENT = $(if $(filter 1,$(LPM_IR_STATED_ONLY)),--limit $(IR_STATED_LIMIT))
ir-estimate:
	@mkdir -p $(IR_OUT)
	$(if $(IR_SIGNOFF),LPM_IR_LAYOUT=$(IR_SIGNOFF)/layout/final.odb,LPM_IR_DEF=$(abspath $(IR_DB:.odb=.def)) \
		LPM_IR_LEFS="$(PLATFORM_OUT)/lef/asap7_tech_1x_201209.lef $(PLATFORM_OUT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(PLATFORM_OUT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_OUT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ADDITIONAL_LEFS)") \
		$(IR_ENV) openroad -exit -no_init -threads $(THREADS) scripts/ir_estimate_run.tcl > $(IR_OUT)/ir_estimate.log 2>&1
	@status=0; for net in VDD VSS; do \
		python3 scripts/ir_map.py $(IR_OUT)/$$net.voltage.csv $$net $(LAYOUT_SUPPLY_VOLTS) $(IR_LIMIT_ARGUMENT) \
			$(if $(IR_SIGNOFF),--against $(IR_SIGNOFF)/ir/$$net.voltage.csv) > $(IR_OUT)/$$net.map || status=1; \
		head -1 $(IR_OUT)/$$net.map; \
		$(if $(IR_LIMIT_ARGUMENT),grep '^IR LIMIT' $(IR_OUT)/$$net.map || { echo "IR LIMIT FAIL $$net: no verdict"; status=1; };) \
	done; exit $$status

# drop trials: the grid rebuilt on a placed or routed database (TRIAL_DB) with the
# checkout's layout settings, or at every offset of a 12.5 um sweep of the feed
# lattice, solved with the calibrated estimate. TRIAL_POWER is an instance power
# table of the same layout; make trial-power fills one from a reference run's table
# for a layout whose buffers differ, and make uniform-power one of UNIFORM_MW spread
# evenly over the placed area. LPM_IR_STATED_ONLY=1 takes each macro at its stated
# power alone, LPM_IR_TABLE_ONLY=1 at the table's alone.
TRIAL_DB ?= $(ORFS_RESULTS)/5_1_grt.odb
TRIAL_POWER ?= $(BUILD)/trial/power.tsv
TRIAL_REFERENCE ?=
TRIAL_OUT ?= $(BUILD)/trial
TRIAL_JOBS ?= 4
TRIAL_ENV = LAYOUT_RUN="$(LAYOUT_EXE) -exit -no_init -threads $(THREADS)" THREADS=$(THREADS) \
	PLATFORM_LEF=$(abspath $(PLATFORM_OUT))/lef
trial-power:
	@test -n "$(TRIAL_REFERENCE)" || { echo "error: TRIAL_REFERENCE names no power table"; exit 1; }
	@mkdir -p $(dir $(TRIAL_POWER))
	LPM_DB=$(TRIAL_DB) LPM_REFERENCE=$(TRIAL_REFERENCE) LPM_OUT=$(abspath $(TRIAL_POWER)) \
		$(RUN_LAYOUT_SCRIPT) scripts/trial_power.tcl > $(TRIAL_POWER).log 2>&1 || { tail -5 $(TRIAL_POWER).log; exit 1; }
	@grep FLW-0986 $(TRIAL_POWER).log
UNIFORM_MW ?= 47.6
uniform-power:
	@mkdir -p $(dir $(TRIAL_POWER))
	LPM_DB=$(TRIAL_DB) LPM_TOTAL_MW=$(UNIFORM_MW) LPM_OUT=$(abspath $(TRIAL_POWER)) \
		$(RUN_LAYOUT_SCRIPT) scripts/uniform_power.tcl > $(TRIAL_POWER).log 2>&1 || { tail -5 $(TRIAL_POWER).log; exit 1; }
	@grep FLW-0987 $(TRIAL_POWER).log
ir-trial:
	$(TRIAL_ENV) scripts/ir_trial.sh $(abspath $(TRIAL_DB)) $(abspath $(TRIAL_POWER)) $(abspath $(TRIAL_OUT))/grid
ir-sweep:
	$(TRIAL_ENV) scripts/ir_sweep.sh $(abspath $(TRIAL_DB)) $(abspath $(TRIAL_POWER)) $(abspath $(TRIAL_OUT))/sweep $(TRIAL_JOBS)

# pictures of the routed layout and of the global route's congestion, for runs/
PICTURE_OUT = $(BUILD)/pictures
pictures: $(ORFS_RESULTS)/6_final.gds
	@mkdir -p $(PICTURE_OUT)
	$(PYTHON_EXE) scripts/layout_picture.py $(ORFS_RESULTS)/6_final.gds $(KIT_PLATFORM)/KLayout/asap7.lyp \
		$(ORFS_RESULTS)/6_final.def $(PICTURE_OUT)/layout.png $(ADDITIONAL_LEFS)
	$(MAKE) --no-print-directory congestion-map CONGESTION_OUT=$(PICTURE_OUT)

# the global route's congestion map of a database (the flow's global route by default)
CONGESTION_DB ?= $(ORFS_RESULTS)/5_1_grt.odb
CONGESTION_OUT ?= $(BUILD)/congestion
congestion-map:
	@mkdir -p $(CONGESTION_OUT)
	LAYOUT_CONGESTION_DB=$(CONGESTION_DB) LAYOUT_CONGESTION_DIR=$(CONGESTION_OUT) \
		FASTROUTE_TCL=flow/fastroute.tcl MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
		MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) LAYOUT_LAYER_ADJUSTMENT=$(LAYOUT_LAYER_ADJUSTMENT) \
		$(RUN_LAYOUT_SCRIPT) flow/congestion.tcl > $(CONGESTION_OUT)/congestion.log 2>&1
	python3 scripts/congestion_map.py $(CONGESTION_OUT) $(CONGESTION_OUT)/congestion.png

# global route of a routed database with the grid's tap-column stacks rebuilt: as they are, with the pads on M4
# and M6 as bars along the track, every second stack, and none; then the nets on the over-full edges
STACK_PROBE_DB ?= $(ORFS_RESULTS)/5_1_grt.odb
STACK_PROBE_OUT = $(BUILD)/stack_probe
STACK_PROBE_MODES = orig bar half none
stack-probe: $(STACK_PROBE_DB)
	@status=0; for mode in $(STACK_PROBE_MODES); do \
		rm -rf $(STACK_PROBE_OUT)/$$mode && mkdir -p $(STACK_PROBE_OUT)/$$mode; \
		LPM_DB=$(STACK_PROBE_DB) LPM_MODE=$$mode LPM_OUT=$(STACK_PROBE_OUT)/$$mode FASTROUTE_TCL=flow/fastroute.tcl \
			MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
			MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) LAYOUT_LAYER_ADJUSTMENT=$(LAYOUT_LAYER_ADJUSTMENT) \
			$(RUN_LAYOUT_SCRIPT) scripts/stack_probe.tcl > $(STACK_PROBE_OUT)/$$mode/probe.log 2>&1 \
			|| { echo "$$mode: probe failed, see $(STACK_PROBE_OUT)/$$mode/probe.log"; status=1; continue; }; \
		python3 scripts/congestion_nets.py $(STACK_PROBE_OUT)/$$mode > $(STACK_PROBE_OUT)/$$mode/over_edges.txt || status=1; \
		echo "$$mode: $$(head -1 $(STACK_PROBE_OUT)/$$mode/over_edges.txt)"; \
	done; exit $$status

# hand-off views of the routed block: GDS, abstract, timing models at SS, TT and FF, netlists, parasitics,
# constraints and the set-up script of the seven-layer technology
HANDOFF_DB ?= $(ORFS_RESULTS)/6_final.odb
HANDOFF_DEF ?= $(ORFS_RESULTS)/6_final.def
HANDOFF_SPEF ?= $(ORFS_RESULTS)/6_final.spef
HANDOFF_GDS ?= $(ORFS_RESULTS)/6_final.gds
HANDOFF_LYT ?= $(BUILD)/orfs/objects/asap7/$(TOP)/base/klayout.lyt
HANDOFF_OUT = $(BUILD)/handoff
HANDOFF_MODEL_SDC = $(HANDOFF_OUT)/work/lpm_slice_common_model.sdc
HANDOFF_CORNERS = ss tt ff
HANDOFF_LIBS_ss = $(SLOW_LIBS)
HANDOFF_LIBS_tt = $(subst _SS_,_TT_,$(SLOW_CELL_LIBS)) $(MACRO_LIBS)
HANDOFF_LIBS_ff = $(FAST_LIBS)
CORE_PERIOD_PS ?= 1000
HANDOFF_CHECK_ARGS = --core-period $(CORE_PERIOD_PS) --def $(HANDOFF_DEF) --spef $(HANDOFF_SPEF) --gds $(HANDOFF_GDS) --lyt $(HANDOFF_LYT) \
	--kit $(KIT_PLATFORM) --tech-lef $(PLATFORM_OUT)/lef/asap7_tech_1x_201209.lef --layout-run "$(RUN_LAYOUT_SCRIPT)"
handoff: $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_SPEF) $(HANDOFF_GDS)
	rm -rf $(HANDOFF_OUT) && mkdir -p $(HANDOFF_OUT)/work
	grep -v '^ *set_driving_cell' $(COMMON_SDC) > $(HANDOFF_MODEL_SDC)
	cat $(FUNC_SDC) $(COMMON_SDC) > $(HANDOFF_OUT)/$(TOP)_func.sdc
	cat constraints/lpm_slice_shift.sdc $(COMMON_SDC) > $(HANDOFF_OUT)/$(TOP)_shift.sdc
	cp $(HANDOFF_SPEF) $(HANDOFF_OUT)/$(TOP).spef
	cp $(HANDOFF_GDS) $(HANDOFF_OUT)/$(TOP).gds
	cp flow/platform/make_platform.tcl $(HANDOFF_OUT)/make_platform.tcl
	LPM_DB=$(HANDOFF_DB) LPM_OUT=$(HANDOFF_OUT) $(RUN_LAYOUT_SCRIPT) flow/handoff_views.tcl \
		> $(HANDOFF_OUT)/work/views.log 2>&1 || { tail -5 $(HANDOFF_OUT)/work/views.log; exit 1; }
	@$(foreach corner,$(HANDOFF_CORNERS),echo "timing model $(corner)"; \
		LPM_DB=$(HANDOFF_DB) LPM_LIBS="$(HANDOFF_LIBS_$(corner))" LPM_SDC="$(FUNC_SDC) $(HANDOFF_MODEL_SDC)" \
		LPM_SPEF=$(HANDOFF_SPEF) LPM_CORNER=$(corner) LPM_OUT=$(HANDOFF_OUT)/$(TOP)_$(corner).lib \
		LPM_REPORT=$(HANDOFF_OUT)/$(TOP)_$(corner).rpt $(RUN_LAYOUT_SCRIPT) flow/handoff_timing.tcl \
			> $(HANDOFF_OUT)/work/timing_$(corner).log 2>&1 || { tail -5 $(HANDOFF_OUT)/work/timing_$(corner).log; exit 1; };)
	python3 scripts/check_handoff.py --views $(HANDOFF_OUT) --model-sdc $(HANDOFF_MODEL_SDC) \
		--work $(HANDOFF_OUT)/work/check $(HANDOFF_CHECK_ARGS)

# the hand-off check's bad inputs, each made from the views just written, among them the slow model written under
# the derates
handoff-cases: handoff
	@mkdir -p $(HANDOFF_OUT)/cases/derated
	LPM_DB=$(HANDOFF_DB) LPM_LIBS="$(HANDOFF_LIBS_ss)" LPM_SDC="$(FUNC_SDC) $(HANDOFF_MODEL_SDC)" \
		LPM_SPEF=$(HANDOFF_SPEF) LPM_CORNER=ss LPM_OUT=$(HANDOFF_OUT)/cases/derated/$(TOP)_ss.lib \
		LPM_REPORT=$(HANDOFF_OUT)/cases/derated/$(TOP)_ss.rpt $(RUN_LAYOUT_SCRIPT) tests/cases/handoff_derated_model.tcl \
		> $(HANDOFF_OUT)/cases/derated/timing.log 2>&1 || { tail -5 $(HANDOFF_OUT)/cases/derated/timing.log; exit 1; }
	python3 tests/cases/handoff_bad_views.py --views $(HANDOFF_OUT) --work $(HANDOFF_OUT)/cases \
		--common-sdc $(COMMON_SDC) --model-sdc $(HANDOFF_MODEL_SDC) \
		--derated-model $(HANDOFF_OUT)/cases/derated/$(TOP)_ss.lib -- $(HANDOFF_CHECK_ARGS)

# four-state simulation of the RTL and the synthesized netlist from an unknown start, and its bad inputs
four-state: $(SYNTH_OUT)/$(TOP).v
	$(RUN_FOUR_STATE) --netlist $(SYNTH_OUT)/$(TOP).v --work $(BUILD)/four_state

four-state-cases:
	$(RUN_FOUR_STATE_CASES) --work $(BUILD)/four_state_cases

# power-up reset from a random two-state start, and its bad inputs
random-start:
	$(RUN_RANDOM_START) --work $(BUILD)/random_start
	$(RUN_RANDOM_START) --cases --work $(BUILD)/random_start_cases

# sign-off before routing, on the placed DEF
early: $(PLACED)/placed.def
	signoff run signoff/$(TOP).toml --early $(PLACED)/placed.def

# unit bench of the free-node manager, and the changed copies that it must fail
unit:
	BUILD=$(abspath $(BUILD))/unit/free_nodes sh tests/unit/free_nodes/run.sh

unit-cases:
	BUILD=$(abspath $(BUILD))/unit/free_nodes_cases sh tests/unit/free_nodes/cases.sh

# unit benches of the updater and the whole-block smoke and scrub benches, short runs with fixed seeds;
# each bench is built once at -O0, which compiles the updater bench in under a minute
UPDATER_RUNS = '+test=basic +seed=1' '+test=errors +seed=1' '+test=random +seed=1 +ops=40' \
	'+test=slice +seed=1 +ops=40' '+test=scrubs +seed=1' '+test=churn +seed=1 +rounds=2 +hosts=24' \
	'+test=cover +seed=1 +hosts=8' '+test=shrink_root' 'smoke' 'scrub +verilator+seed+1'
unit-updater:
	@mkdir -p $(BUILD)/unit/updater
	@status=0; for run in $(UPDATER_RUNS); do \
		log=$(BUILD)/unit/updater/$$(echo $$run | tr -c 'a-z0-9=\n' '_').log; \
		BUILD=$(abspath $(BUILD))/unit/updater UNIT_JOBS=4 UNIT_CFLAGS=-O0 sh tests/unit/updater/run.sh $$run > $$log 2>&1; \
		if [ $$? -eq 0 ] && grep -aq '^\(UNIT\|SMOKE\|SCRUB\) PASS' $$log; then echo "pass  $$run"; \
		else echo "FAIL  $$run, see $$log"; status=1; fi; \
	done; exit $$status

# the updater bench's checks on three changed copies of the updater, each of which must fail it
unit-updater-cases:
	BUILD=$(abspath $(BUILD))/unit/updater_cases UNIT_JOBS=4 UNIT_CFLAGS=-O0 sh tests/unit/updater/cases.sh

# the whole-block bench's root separator shrink case on the RTL and on a changed copy that it must fail
bench-cases:
	BUILD=$(abspath $(BUILD))/bench_cases BENCH_JOBS=4 sh tests/cases/bench_shrink_root.sh

# protocol models
model:
	$(MAKE) -C model

# what CI runs
test ci:
	bash .ci/run

# the whole sign-off of revision 1, of revision 2 and of the speed grade from a clean build, one after the other,
# each with the project's own checks on its routed layout
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv, to be committed
FINAL_CHECKS = CLOCK_REPORT_DB=$(ORFS_RESULTS)/6_final.odb CLOCK_REPORT_SPEF=$(ORFS_RESULTS)/6_final.spef
SIGNOFF_ARGS ?=
signoff: final
	$(MAKE) --no-print-directory unit unit-cases unit-updater unit-updater-cases bench-cases
	$(MAKE) --no-print-directory scan-shift
	$(MAKE) --no-print-directory layout-checks layout-checks-cases
	$(MAKE) --no-print-directory $(FINAL_CHECKS) clock-report clock-report-cases
	$(MAKE) --no-print-directory handoff-cases
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS)
	LPM_IR_STATED_ONLY=1 $(MAKE) --no-print-directory ir-estimate IR_SIGNOFF=$(BUILD)/signoff/$(TOP)
	$(MAKE) --no-print-directory shift-ir SHIFT_IR_SIGNOFF=$(BUILD)/signoff/$(TOP)
	$(MAKE) --no-print-directory signoff-rev2
	$(MAKE) --no-print-directory signoff-sg

clean:
	rm -rf $(BUILD)/*

FORCE:

# revision 2 (register clears): its patched sources, and its layout at 1.0 GHz
include eco/rev2.mk
include flow/rev2.mk

# the speed grade of revision 2 at 1.1 GHz
include speed/speed.mk
