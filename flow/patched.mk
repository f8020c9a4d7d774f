# patched copy of the sources
ECO_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv tests/cases/*))

$(PATCHED)/inputs.sha: FORCE
	$(call stamp,$@,patch,$(ECO_PATCHES) $(ECO_SOURCES))

$(PATCHED)/applied: $(PATCHED)/inputs.sha
	rm -rf $(PATCHED)/rtl $(PATCHED)/tb $(PATCHED)/tests
	mkdir -p $(PATCHED)/tests
	cp -r rtl tb $(PATCHED)/ && cp -r tests/cases $(PATCHED)/tests/cases
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(PATCHED) < $$patch || exit 1; done
	touch $@

.PHONY: patched

patched: $(PATCHED)/applied

$(RTL_FILES): $(PATCHED)/applied ;

$(SYNTH)/inputs.sha: $(PATCHED)/applied
