# finer gates of the level against the plan's opening rule, with a checker bound into the patched bench
GATE_ENABLES = $(CHECKS)/gate_enables
GATE_ENABLE_RUNS = $(BENCH_RUNS)

.PHONY: check-gate-enables

# the two-state bench as tb/bench.mk builds it, with the checker added; the file list is taken when the recipe runs,
# after the patched copy exists
gate_enable_files = $(1) $(RTL_MODELS) $(CHECK_TB)/sge_tb.sv $(CHECK_TB)/sge_checks.sv \
	$(CHECK_TB)/$(notdir $(GATE_ENABLE_CHECKER))

gate_enable_build = $(call bench_build,$(1),$(2)) \
	|| { echo "FAIL gate_enables: the bench did not build, see $(1).log"; exit 1; }

# Each run appends the counts of every gate, so the old ones go first.
gate_enable_runs = for run in $(2); do \
	  rm -f $(1)/$$run.counts; \
	  $(1)/sge_tb +test=$$run +bound_checks=all $(CHECK_CASES) +period_ns=$(BENCH_PERIOD_NS) \
	    +gate_enable_counts=$(1)/$$run.counts > $(1)/$$run.log 2>&1; \
	  echo $$? > $(1)/$$run.exit; \
	done

gate_enable_ready = $(if $(GATE_ENABLE_CHECKER),,$(error the level $(LEVEL) sets no GATE_ENABLE_CHECKER))

gate_enable_verdict = $(PYTHON) checks/gate_enables.py --package $(CHECK_RTL)/sge_pkg.sv --work $(1) $(2)

$(GATE_ENABLES)/clean/sge_tb: $(RTL_FILES) $(GATE_ENABLE_CHECKER)
	$(gate_enable_ready)
	@$(call gate_enable_build,$(@D),$(call gate_enable_files,$(RTL_FILES)))

check-gate-enables: $(GATE_ENABLES)/clean/sge_tb
	@$(call gate_enable_runs,$(GATE_ENABLES)/clean,$(GATE_ENABLE_RUNS))
	@$(call gate_enable_verdict,$(GATE_ENABLES)/clean,$(GATE_ENABLE_RUNS))
