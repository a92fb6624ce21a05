# revision 2: the register clears, as patches to a copy of the sources

REV2 = $(BUILD)/rev2
REV2_SRC = $(REV2)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
REV2_INPUTS = $(ECO_PATCHES) design.json $(RTL_LIST) $(RTL_FILES) $(sort $(shell git ls-files tb model tests/unit 2>/dev/null))

# the patched copy of rtl/, tb/, model/, the unit benches and the design description, with its own file list
$(STAMPS)/rev2_src.hash: FORCE
	$(call content_hash,$(REV2_INPUTS) eco/rev2.mk,)

$(REV2_SRC)/.applied: $(STAMPS)/rev2_src.hash
	rm -rf $(REV2_SRC) && mkdir -p $(REV2_SRC)
	cp -r rtl tb model design.json $(REV2_SRC)/
	mkdir -p $(REV2_SRC)/tests && cp -r tests/unit $(REV2_SRC)/tests/
	for patch_file in $(ECO_PATCHES); do \
		patch -s -p1 -d $(REV2_SRC) --no-backup-if-mismatch < $$patch_file || exit 1; done
	sed -e 's|^rtl/|$(REV2_SRC)/rtl/|' $(RTL_LIST) > $(REV2_SRC)/files.f
	sed -e 's#"\(rtl\|tb\)/#"$(REV2_SRC)/\1/#' $(REV2_SRC)/design.json > $(REV2)/design.json
	@touch $@

rev2-src: $(REV2_SRC)/.applied

# revision 2's bench on the patched copy
rev2-bench: $(REV2_SRC)/.applied
	signoff run signoff/$(TOP)_rev2.toml --only lock,design,bench --out $(REV2)/signoff_bench

# the unit benches on the patched copy
rev2-unit: $(REV2_SRC)/.applied
	CLEARS_BUILD=$(abspath $(REV2))/unit_clears bash $(REV2_SRC)/tests/unit/clears/run.sh
	CDC_BUILD=$(abspath $(REV2))/unit_cdc bash $(REV2_SRC)/tests/unit/cdc/run.sh
	BUILD=$(abspath $(REV2))/unit_free_nodes sh $(REV2_SRC)/tests/unit/free_nodes/run.sh

.PHONY: rev2-src rev2-bench rev2-unit

