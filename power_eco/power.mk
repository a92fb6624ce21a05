# layout pr1 of revision 2: power recovered by threshold-voltage swaps chosen by slack, as an ECO on ec1's routed
# database as make builds it (runs/power_recovery.rst). Function, placement, clock tree and wires stay ec1's.

PR1 = $(BUILD)/pr1
PR1_START = $(REV2_ECO)/5_2_route.odb
PR1_ECO = $(PR1)/eco
PR1_EC1_SIGNOFF = $(PR1)/ec1_parasitics
PR1_SPEF = $(PR1_EC1_SIGNOFF)/parasitics
# a path that a swap brings below this slack at SS (ps) has that swap undone; ec1's worst path stays as it is
PR1_MARGIN = 40
# slack thresholds of the batches, in ps, from the most slack down
PR1_BINS = 300 200 150 100 75 60 50
PR1_FILES = power_eco/power.mk power_eco/slack.tcl power_eco/swap.tcl scripts/vt_pin_shapes.py \
	constraints/lpm_slice_func.sdc constraints/lpm_slice_shift.sdc $(COMMON_SDC)
KIT_CELL_LEFS = $(foreach vt,SL L R,$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PR1_SETTINGS = 'PR1_MARGIN=$(PR1_MARGIN)' 'PR1_BINS=$(PR1_BINS)' 'THREADS=$(THREADS)'

# the sign-off's extracted parasitics of ec1, at SS, TT and FF, by its own parasitics check
$(STAMPS)/pr1_parasitics.hash: FORCE $(REV2_RESULTS)/6_final.gds
	$(call content_hash,$(REV2_RESULTS)/6_final.def $(REV2_RESULTS)/6_final.gds signoff/$(TOP)_rev2.toml,)

$(PR1_SPEF)/SS.spef: $(STAMPS)/pr1_parasitics.hash
	rm -rf $(PR1_EC1_SIGNOFF) && mkdir -p $(PR1)
	signoff run signoff/$(TOP)_rev2.toml --only parasitics --out $(PR1_EC1_SIGNOFF) > $(PR1)/ec1_parasitics.log 2>&1; \
		status=$$?; tail -2 $(PR1)/ec1_parasitics.log; test $$status -eq 0 && test -s $@ && test -s $(PR1_SPEF)/FF.spef

pr1-parasitics: $(PR1_SPEF)/SS.spef

$(STAMPS)/pr1.hash: FORCE $(PR1_SPEF)/SS.spef
	$(call content_hash,$(PR1_START) $(PR1_SPEF)/SS.spef $(PR1_FILES) $(KIT_CELL_LEFS) $(SLOW_LIBS),$(PR1_SETTINGS))

# the swaps: pin shapes of the three libraries compared in the kit's LEF (a swap with other pin shapes would need
# a new route, which this stage does not make, so it stops there); the other mode's slack; swaps chosen in func
# mode; then checks in shift and func mode by turns, each setting back the swaps on its paths below the margin
# (a cell set back to a lower threshold loads its driver a little more, which can move a path of the other mode),
# until a check in each mode sets back nothing; the settled swaps applied to the database and timed once more
$(PR1_ECO)/5_2_route.odb: $(STAMPS)/pr1.hash
	rm -rf $(PR1_ECO) && mkdir -p $(PR1_ECO)/func $(PR1_ECO)/final $(PR1_ECO)/slack
	python3 scripts/vt_pin_shapes.py --lef $(KIT_CELL_LEFS) --report $(PR1_ECO)/vt_pins.tsv --require-equal
	LPM_LIBS="$(SLOW_LIBS)" LPM_DB=$(PR1_START) LPM_SDC="constraints/lpm_slice_shift.sdc $(COMMON_SDC)" \
		LPM_SPEF=$(PR1_SPEF)/SS.spef LPM_OUT=$(PR1_ECO)/slack/ec1_shift_SS.tsv \
		$(RUN_LAYOUT_SCRIPT) power_eco/slack.tcl > $(PR1_ECO)/slack/ec1_shift_SS.log 2>&1 || { tail -5 $(PR1_ECO)/slack/ec1_shift_SS.log; exit 1; }
	LPM_LIBS="$(SLOW_LIBS)" LPM_DB=$(PR1_START) LPM_SDC="$(MODE_SDC_func)" LPM_SPEF=$(PR1_SPEF)/SS.spef \
		LPM_MARGIN=$(PR1_MARGIN) LPM_BINS="$(PR1_BINS)" LPM_OTHER_SLACK=$(PR1_ECO)/slack/ec1_shift_SS.tsv LPM_OUT=$(PR1_ECO)/func \
		$(RUN_LAYOUT_SCRIPT) power_eco/swap.tcl > $(PR1_ECO)/func/swap.log 2>&1 || { tail -5 $(PR1_ECO)/func/swap.log; exit 1; }
	@previous=$(PR1_ECO)/func/swaps.tsv; settled=0; \
	for round in 1 2 3 4 5 6; do \
		if [ $$((round % 2)) -eq 1 ]; then mode=shift; else mode=func; fi; \
		out=$(PR1_ECO)/round$$round; mkdir -p $$out; \
		LPM_LIBS="$(SLOW_LIBS)" LPM_DB=$(PR1_START) LPM_SDC="constraints/lpm_slice_$$mode.sdc $(COMMON_SDC)" \
			LPM_SPEF=$(PR1_SPEF)/SS.spef LPM_MARGIN=$(PR1_MARGIN) LPM_START_SWAPS=$$previous LPM_OUT=$$out \
			$(RUN_LAYOUT_SCRIPT) power_eco/swap.tcl > $$out/swap.log 2>&1 || { tail -5 $$out/swap.log; exit 1; }; \
		echo "round $$round, $$mode: $$(grep -h 'check in this mode' $$out/swap.log)"; \
		if cmp -s $$previous $$out/swaps.tsv; then settled=$$((settled + 1)); else settled=0; fi; \
		previous=$$out/swaps.tsv; \
		if [ $$settled -ge 2 ]; then break; fi; \
	done; \
	if [ $$settled -lt 2 ]; then echo "error: the checks in func and shift mode did not settle in six rounds"; exit 1; fi; \
	cp $$previous $(PR1_ECO)/swaps.tsv
	LPM_LIBS="$(SLOW_LIBS)" LPM_DB=$(PR1_START) LPM_SDC="$(MODE_SDC_func)" LPM_SPEF=$(PR1_SPEF)/SS.spef \
		LPM_MARGIN=$(PR1_MARGIN) LPM_START_SWAPS=$(PR1_ECO)/swaps.tsv LPM_OUT=$(PR1_ECO)/final \
		LPM_WRITE_DB=$(abspath $(PR1_ECO))/5_2_route.new.odb \
		$(RUN_LAYOUT_SCRIPT) power_eco/swap.tcl > $(PR1_ECO)/final/swap.log 2>&1 || { tail -5 $(PR1_ECO)/final/swap.log; exit 1; }
	grep -h '^power_eco:' $(PR1_ECO)/func/swap.log $(PR1_ECO)/final/swap.log
	@cmp -s $(PR1_ECO)/swaps.tsv $(PR1_ECO)/final/swaps.tsv || \
		{ echo "error: the database's own timing set back swaps that the settled checks kept"; exit 1; }
	mv $(PR1_ECO)/5_2_route.new.odb $@

pr1-eco: $(PR1_ECO)/5_2_route.odb

# slack of every cell after the swaps, setup at SS and hold at FF in both modes, with ec1's extracted parasitics
# (the swaps change no wire)
pr1-slack: $(PR1_ECO)/5_2_route.odb
	@status=0; for mode in func shift; do for corner in SS FF; do \
		if [ $$corner = SS ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
		LPM_LIBS="$$libs" LPM_DB=$(PR1_ECO)/5_2_route.odb LPM_SDC="constraints/lpm_slice_$$mode.sdc $(COMMON_SDC)" \
			LPM_SPEF=$(PR1_SPEF)/$$corner.spef LPM_OUT=$(PR1_ECO)/slack/pr1_$${mode}_$$corner.tsv \
			$(RUN_LAYOUT_SCRIPT) power_eco/slack.tcl > $(PR1_ECO)/slack/pr1_$${mode}_$$corner.log 2>&1 || status=1; \
		echo "$$mode $$corner: $$(grep -h '^worst slack' $(PR1_ECO)/slack/pr1_$${mode}_$$corner.log | tr '\n' ' ')"; \
	done; done; exit $$status

# the pin-shape comparison's bad input: one pin of one LVT master moved by a track must be found
pr1-cases:
	@mkdir -p $(PR1)/cases
	python3 tests/cases/vt_pin_shapes_cases.py --lef $(KIT_CELL_LEFS) --work $(PR1)/cases

.PHONY: pr1-parasitics pr1-eco pr1-slack pr1-cases

# fill, final report, parasitics and GDS by the stock steps, in a work folder of its own
PR1_ORFS = $(PR1)/orfs
PR1_RESULTS = $(PR1_ORFS)/results/asap7/$(TOP)/base
$(PR1_RESULTS)/6_final.gds: $(PR1_ECO)/5_2_route.odb
	rm -rf $(PR1_ORFS) && mkdir -p $(PR1_RESULTS) $(PR1_ORFS)/objects/asap7/$(TOP)
	cp $(PR1_ECO)/5_2_route.odb $(PR1_RESULTS)/5_2_route.odb
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(PR1_RESULTS)/5_1_grt.sdc
	cp -r $(BUILD)/orfs/objects/asap7/$(TOP)/base $(PR1_ORFS)/objects/asap7/$(TOP)/base
	$(ORFS) WORK_HOME=$(abspath $(PR1_ORFS)) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

$(PR1_RESULTS)/6_final.def $(PR1_RESULTS)/6_final.odb $(PR1_RESULTS)/6_final.spef $(PR1_RESULTS)/6_final.v: $(PR1_RESULTS)/6_final.gds

pr1-final: $(PR1_RESULTS)/6_final.gds

# ec1's routed database as the frozen check's start
$(PR1)/start.def: $(PR1_START)
	@mkdir -p $(PR1)
	echo 'read_db $(PR1_START); write_def $@' > $(PR1)/start_def.tcl
	$(RUN_LAYOUT_SCRIPT) $(PR1)/start_def.tcl > $(PR1)/start_def.log 2>&1 || { tail -3 $(PR1)/start_def.log; exit 1; }

.PHONY: pr1-final

# the project's own checks on pr1's layout: scan shift through every chain, layout checks, clock report; the
# four-state run is revision 2's, since the swaps change no function and the netlist it reads is the synthesized one
PR1_LYT = $(PR1_ORFS)/objects/asap7/$(TOP)/base/klayout.lyt
pr1-checks: $(PR1_RESULTS)/6_final.gds $(REV2_SYNTH)/$(TOP).v
	$(RUN_SCAN_SHIFT) --db $(PR1_RESULTS)/6_final.odb --log $(SCAN_STITCH_LOG) --work $(PR1)/scan_shift
	@mkdir -p $(PR1)/layout_checks
	LPM_DB=$(PR1_RESULTS)/6_final.odb LPM_REPORT=$(PR1)/layout_checks/check_layout.rpt \
		$(RUN_LAYOUT_SCRIPT) scripts/check_layout.tcl > $(PR1)/layout_checks/check_layout.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|LAYOUT CHECK)' $(PR1)/layout_checks/check_layout.log; exit $$status
	$(PYTHON_EXE) scripts/check_gds_layers.py --gds $(PR1_RESULTS)/6_final.gds --kit $(KIT_PLATFORM) \
		--def $(PR1_RESULTS)/6_final.def --lyt $(PR1_LYT) --report $(PR1)/layout_checks/check_gds_layers.rpt
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DB=$(PR1_RESULTS)/6_final.odb \
		CLOCK_REPORT_SPEF=$(PR1_RESULTS)/6_final.spef CLOCK_REPORT_OUT=$(PR1)/clock_report
	$(RUN_FOUR_STATE) --netlist $(REV2_SYNTH)/$(TOP).v --rtl-list $(REV2_SRC)/files.f \
		--bench $(REV2_SRC)/tb/four_state/four_state_tb.sv --work $(PR1)/four_state

# scan shift drop of pr1, after its sign-off has written the layout database it reads
pr1-shift-ir: $(PR1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory shift-ir SHIFT_IR_RESULTS=$(PR1_RESULTS) SHIFT_IR_SIGNOFF=$(BUILD)/signoff/$(TOP)_pr1 \
		SHIFT_IR_OUT=$(PR1)/shift_ir

# hand-off views of pr1 (release 1.3), and their check
PR1_HANDOFF = HANDOFF_DB=$(PR1_RESULTS)/6_final.odb HANDOFF_DEF=$(PR1_RESULTS)/6_final.def \
	HANDOFF_SPEF=$(PR1_RESULTS)/6_final.spef HANDOFF_GDS=$(PR1_RESULTS)/6_final.gds HANDOFF_LYT=$(PR1_LYT) \
	HANDOFF_OUT=$(PR1)/handoff
pr1-handoff: $(PR1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(PR1_HANDOFF) handoff

# pictures of pr1's layout and of the swapped cells
pr1-pictures: $(PR1_RESULTS)/6_final.gds
	@mkdir -p $(PR1)/pictures
	$(PYTHON_EXE) scripts/layout_picture.py $(PR1_RESULTS)/6_final.gds $(KIT_PLATFORM)/KLayout/asap7.lyp \
		$(PR1_RESULTS)/6_final.def $(PR1)/pictures/layout.png $(ADDITIONAL_LEFS)
	$(PYTHON_EXE) scripts/swap_picture.py $(PR1_RESULTS)/6_final.def $(PR1)/pictures/swaps.png $(PR1_ECO)/final/swaps.tsv \
		$(ADDITIONAL_LEFS)

# the whole sign-off of ec1 (release 1.2), which make signoff no longer runs
signoff-ec1: rev2-final
	$(MAKE) --no-print-directory rev2-checks rev2-unit $(REV2)/start.def
	signoff run signoff/$(TOP)_rev2.toml $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory rev2-shift-ir

.PHONY: pr1-checks pr1-shift-ir pr1-handoff pr1-pictures signoff-ec1

# endpoints of ec1 and pr1 by slack band at SS in both modes, and their worst paths, with ec1's parasitics
pr1-endpoints: $(PR1_ECO)/5_2_route.odb
	@mkdir -p $(PR1)/endpoints
	@status=0; for layout in ec1 pr1; do for mode in func shift; do \
		if [ $$layout = ec1 ]; then db=$(PR1_START); else db=$(PR1_ECO)/5_2_route.odb; fi; \
		LPM_LIBS="$(SLOW_LIBS)" LPM_DB=$$db LPM_SDC="constraints/lpm_slice_$$mode.sdc $(COMMON_SDC)" LPM_SPEF=$(PR1_SPEF)/SS.spef \
			$(RUN_LAYOUT_SCRIPT) power_eco/endpoints.tcl > $(PR1)/endpoints/$${layout}_$$mode.log 2>&1 || status=1; \
		echo "$$layout $$mode: $$(grep -h '^endpoints below' $(PR1)/endpoints/$${layout}_$$mode.log | sed 's/endpoints //' | tr '\n' ' ')"; \
	done; done; exit $$status

.PHONY: pr1-endpoints
