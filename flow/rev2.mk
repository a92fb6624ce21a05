# revision 2 at 1.0 GHz, laid out from its patched RTL through the whole flow in a build folder of its own, with
# the stage rules and settings of revision 1

RT = $(BUILD)/rt
RT_RESULTS = $(RT)/orfs/results/asap7/$(TOP)/base
RT_SIGNOFF = $(BUILD)/signoff/$(TOP)_rev2
RT_MAKE = $(MAKE) --no-print-directory BUILD=$(RT) BUILD_ROOT=$(abspath $(RT)) RTL_LIST=$(REV2_SRC)/files.f

# any stage or check of revision 1's rules on revision 2: make rt-route, rt-handoff, rt-pictures ...
rt-%: $(REV2_SRC)/.applied FORCE
	$(RT_MAKE) $*

# the project's own checks on revision 2's routed layout: scan shift through every chain, layout checks, the
# clock report at the port registers, the four-state run of its netlist on revision 2's RTL and bench, and the
# unit benches on the patched copy
rt-checks: $(REV2_SRC)/.applied
	$(RT_MAKE) final
	$(RT_MAKE) scan-shift
	$(RT_MAKE) layout-checks
	$(RT_MAKE) clock-report CLOCK_REPORT_DB=$(abspath $(RT_RESULTS))/6_final.odb \
		CLOCK_REPORT_SPEF=$(abspath $(RT_RESULTS))/6_final.spef
	$(RUN_FOUR_STATE) --netlist $(RT)/synth/$(TOP).v --rtl-list $(REV2_SRC)/files.f \
		--bench $(REV2_SRC)/tb/four_state/four_state_tb.sv --work $(RT)/four_state
	$(MAKE) --no-print-directory rev2-unit

# drop in scan shift after revision 2's sign-off, and the estimate of func mode with each macro at exactly its
# stated power
rt-shift-ir: $(REV2_SRC)/.applied
	$(RT_MAKE) shift-ir SHIFT_IR_SIGNOFF=$(abspath $(RT_SIGNOFF))
rt-ir-stated: $(REV2_SRC)/.applied
	LPM_IR_STATED_ONLY=1 $(RT_MAKE) ir-estimate IR_SIGNOFF=$(abspath $(RT_SIGNOFF))

# the whole sign-off of revision 2 after its own checks
signoff-rev2: rt-checks
	signoff run signoff/$(TOP)_rev2.toml $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory rt-ir-stated rt-shift-ir

.PHONY: rt-checks rt-shift-ir rt-ir-stated signoff-rev2
