# the ECO stage of revision 2 on revision 1's routed database (runs ec1 and pr1). It is not included in the
# build: it runs, with power_eco/power.mk, as part of make at commit 4cc191a.

REV2_SYNTH = $(REV2)/synth

# the patched copy synthesized with the script of revision 1
$(REV2_SYNTH)/$(TOP).v: $(REV2_SRC)/.applied $(STAMPS)/synth.hash $(PLATFORM_OUT)/.derived
	@mkdir -p $(REV2_SYNTH)
	$(RUN_SYNTHESIS) $(PLATFORM_OUT) $(REV2_SRC)/files.f $(REV2_SYNTH) $(THREADS) \
		constraints/lpm_slice_func.sdc $(COMMON_SDC) > $(REV2_SYNTH)/synth.log 2>&1 || { tail -5 $(REV2_SYNTH)/synth.log; exit 1; }

rev2-synth: $(REV2_SYNTH)/$(TOP).v

# equivalence of a revision 2 netlist, scan stitched, with the patched RTL
REV2_RTL_FILES = $(shell sed -e 's/\/\/.*//' -e '/^\s*$$/d' -e '/^\s*+/d' $(REV2_SRC)/files.f 2>/dev/null)
define rev2_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(RUN_REFERENCE) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o $(1)/in/reference.v $(REV2_RTL_FILES) \
		> $(1)/reference.log 2>&1
	cp $(2) $(1)/in/placed.v
	cp -r $(REV2_SYNTH)/stages $(1)/in/stages
	sed -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		$(EQUIV_TEMPLATE) > $(1)/job.yaml
	cd $$(realpath $(1)) && $(RUN_EQUIVALENCE) job.yaml > equiv.log 2>&1; \
		status=$$?; grep -h Verdict equiv.log || tail -5 equiv.log; exit $$status
endef

include tools/eco.mk

# the ECO on revision 1's routed database
REV2_ECO = $(REV2)/eco
ROUTED_START = $(ORFS_RESULTS)/5_2_route.odb
ECO_LEF = $(PLATFORM_OUT)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(foreach macro,$(MACRO_NAMES),$(PLATFORM_OUT)/lef/$(macro).lef)
ECO_LIBERTY = $(PLATFORM_OUT)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*
ECO_FILES = scripts/eco_cone.py $(ECO_TOOL_FILES) eco/apply.tcl eco/instances.tcl eco/frozen.py

$(STAMPS)/rev2_eco.hash: FORCE $(REV2_SYNTH)/$(TOP).v $(ORFS_RESULTS)/5_route.odb
	$(call content_hash,$(SYNTH_OUT)/$(TOP).v $(REV2_SYNTH)/$(TOP).v $(ROUTED_START) $(ORFS_RESULTS)/5_route.sdc $(ECO_FILES),'HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN)')

# cone patch, checked by equivalence before it touches the database
$(REV2_ECO)/patch.txt: $(STAMPS)/rev2_eco.hash
	rm -rf $(REV2_ECO) && mkdir -p $(REV2_ECO)
	LPM_DB=$(ROUTED_START) LPM_OUT=$(REV2_ECO)/instances.tsv $(RUN_LAYOUT_SCRIPT) eco/instances.tcl > $(REV2_ECO)/instances.log 2>&1
	ECO_WORK=$(REV2_ECO)/cone ECO_LIBS="$(EQUIV_LIB_LIST)" ECO_START=$(SYNTH_OUT)/$(TOP).v ECO_PATCHED=$(REV2_SYNTH)/$(TOP).v \
		ECO_INSTANCES=$(REV2_ECO)/instances.tsv ECO_CONE=scripts/eco_cone.py ECO_LEF="$(ECO_LEF)" ECO_LIBERTY="$(ECO_LIBERTY)" \
		ECO_PATCH=$@ ECO_SUMMARY=$(REV2_ECO)/cone.tsv $(RUN_ECO_CONE) 2>&1 | tee $(REV2_ECO)/cone.log; test $${PIPESTATUS[0]} -eq 0
	grep -v '^endpoint\|^cell class' $(REV2_ECO)/cone.tsv

rev2-patch: $(REV2_ECO)/patch.txt

# the patch in the routed database, placed, repaired, routed, and its netlist checked against the patched one
$(REV2_ECO)/5_2_route.odb: $(REV2_ECO)/patch.txt
	LPM_SLOW_LIBS="$(SLOW_LIBS)" LPM_FAST_LIBS="$(FAST_LIBS)" LPM_DB=$(ROUTED_START) LPM_SDC=$(ORFS_RESULTS)/5_route.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) LPM_OUT=$(REV2_ECO) LPM_PATCH=$< LPM_SETUP_MARGIN=0 LPM_HOLD_MARGIN=$(HOLD_SLACK_MARGIN) \
		$(RUN_LAYOUT_SCRIPT) eco/apply.tcl > $(REV2_ECO)/apply.log 2>&1 || { tail -5 $(REV2_ECO)/apply.log; exit 1; }
	grep '^eco:' $(REV2_ECO)/apply.log
	ECO_WORK=$(REV2_ECO)/check ECO_LIBS="$(EQUIV_LIB_LIST)" ECO_PATCHED=$(REV2_SYNTH)/$(TOP).v \
		ECO_CANDIDATE=$(REV2_ECO)/eco_for_equiv.v $(RUN_ECO_CHECK)
	python3 eco/frozen.py --removed $(REV2_ECO)/removed.txt --out $(REV2_ECO)/frozen.toml
	@cmp -s $(REV2_ECO)/frozen.toml signoff/$(TOP)_rev2.frozen.toml || \
		{ echo "error: the committed frozen table lists other removed cells than this ECO; see make rev2-frozen"; exit 1; }

rev2-eco: $(REV2_ECO)/5_2_route.odb

# fill, final report, parasitics and GDS by the stock steps, in a work folder of its own
REV2_ORFS = $(REV2)/orfs
REV2_RESULTS = $(REV2_ORFS)/results/asap7/$(TOP)/base
$(REV2_RESULTS)/6_final.gds: $(REV2_ECO)/5_2_route.odb
	rm -rf $(REV2_ORFS) && mkdir -p $(REV2_RESULTS) $(REV2_ORFS)/objects/asap7/$(TOP)
	cp $(REV2_ECO)/5_2_route.odb $(REV2_RESULTS)/5_2_route.odb
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(REV2_RESULTS)/5_1_grt.sdc
	cp -r $(BUILD)/orfs/objects/asap7/$(TOP)/base $(REV2_ORFS)/objects/asap7/$(TOP)/base
	$(ORFS) WORK_HOME=$(abspath $(REV2_ORFS)) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

$(REV2_RESULTS)/6_final.def $(REV2_RESULTS)/6_final.odb $(REV2_RESULTS)/6_final.spef: $(REV2_RESULTS)/6_final.gds

rev2-final: $(REV2_RESULTS)/6_final.gds

# revision 1's routed database as the frozen check's start, and the start cells that the ECO removed
$(REV2)/start.def: $(ORFS_RESULTS)/5_route.odb
	@mkdir -p $(REV2)
	echo 'read_db $(ROUTED_START); write_def $@' > $(REV2)/start_def.tcl
	$(RUN_LAYOUT_SCRIPT) $(REV2)/start_def.tcl > $(REV2)/start_def.log 2>&1 || { tail -3 $(REV2)/start_def.log; exit 1; }

rev2-frozen: $(REV2_ECO)/5_2_route.odb
	python3 eco/frozen.py --removed $(REV2_ECO)/removed.txt --out signoff/lpm_slice_rev2.frozen.toml

.PHONY: rev2-patch rev2-eco rev2-final rev2-frozen

# the project's own checks on revision 2's layout and netlist; the layout checks are called here with their
# inputs, since a LAYOUT_ setting given to make counts as a floorplan setting and would rebuild revision 1
REV2_LYT = $(REV2_ORFS)/objects/asap7/$(TOP)/base/klayout.lyt
rev2-checks: $(REV2_RESULTS)/6_final.gds $(REV2_SYNTH)/$(TOP).v
	$(RUN_SCAN_SHIFT) --db $(REV2_RESULTS)/6_final.odb --log $(SCAN_STITCH_LOG) --work $(REV2)/scan_shift
	@mkdir -p $(REV2)/layout_checks
	LPM_DB=$(REV2_RESULTS)/6_final.odb LPM_REPORT=$(REV2)/layout_checks/check_layout.rpt \
		$(RUN_LAYOUT_SCRIPT) scripts/check_layout.tcl > $(REV2)/layout_checks/check_layout.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|LAYOUT CHECK)' $(REV2)/layout_checks/check_layout.log; exit $$status
	$(PYTHON_EXE) scripts/check_gds_layers.py --gds $(REV2_RESULTS)/6_final.gds --kit $(KIT_PLATFORM) \
		--def $(REV2_RESULTS)/6_final.def --lyt $(REV2_LYT) --report $(REV2)/layout_checks/check_gds_layers.rpt
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DB=$(REV2_RESULTS)/6_final.odb \
		CLOCK_REPORT_SPEF=$(REV2_RESULTS)/6_final.spef CLOCK_REPORT_OUT=$(REV2)/clock_report
	$(RUN_FOUR_STATE) --netlist $(REV2_SYNTH)/$(TOP).v --rtl-list $(REV2_SRC)/files.f \
		--bench $(REV2_SRC)/tb/four_state/four_state_tb.sv --work $(REV2)/four_state

# scan shift drop of revision 2, after its sign-off has written the layout database it reads
rev2-shift-ir: $(REV2_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory shift-ir SHIFT_IR_RESULTS=$(REV2_RESULTS) SHIFT_IR_SIGNOFF=$(BUILD)/signoff/$(TOP)_rev2 \
		SHIFT_IR_OUT=$(REV2)/shift_ir

.PHONY: rev2-checks rev2-shift-ir

# hand-off views of revision 2, and their check
REV2_HANDOFF = HANDOFF_DB=$(REV2_RESULTS)/6_final.odb HANDOFF_DEF=$(REV2_RESULTS)/6_final.def \
	HANDOFF_SPEF=$(REV2_RESULTS)/6_final.spef HANDOFF_GDS=$(REV2_RESULTS)/6_final.gds HANDOFF_LYT=$(REV2_LYT) \
	HANDOFF_OUT=$(REV2)/handoff
rev2-handoff: $(REV2_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(REV2_HANDOFF) handoff

.PHONY: rev2-handoff

# pictures of revision 2's layout, of the ECO's new cells and of its global route's congestion
rev2-pictures: $(REV2_RESULTS)/6_final.gds
	@mkdir -p $(REV2)/pictures
	$(PYTHON_EXE) scripts/layout_picture.py $(REV2_RESULTS)/6_final.gds $(KIT_PLATFORM)/KLayout/asap7.lyp \
		$(REV2_RESULTS)/6_final.def $(REV2)/pictures/layout.png $(ADDITIONAL_LEFS)
	$(PYTHON_EXE) scripts/eco_picture.py $(REV2_RESULTS)/6_final.def $(REV2)/pictures/eco_cells.png eco2_ $(ADDITIONAL_LEFS)
	$(MAKE) --no-print-directory congestion-map CONGESTION_DB=$(REV2_ECO)/5_2_route.odb CONGESTION_OUT=$(REV2)/pictures

.PHONY: rev2-pictures
