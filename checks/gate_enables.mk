# finer gates of the level against the plan's opening rule, with a checker bound into the patched bench
GATE_ENABLES = $(CHECKS)/gate_enables
GATE_ENABLE_RUNS = $(BENCH_RUNS)

.PHONY: check-gate-enables check-gate-enables-fails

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

# The check must fail on copies of the RTL with one gate held open, one of each kind, and with the crossbar word gates
# without their engine_clear term. Each mutant is a sed script whose first line names the file that it changes. The
# review_errors run alone opens, forces and closes every gate on the clean RTL, and the mutants' benches are built
# without C++ optimization, in a third of the time, since each run ends at the bench's tenth error.
GATE_MUTANTS = $(GATE_ENABLES)/mutants
GATE_MUTANT_NAMES = $(patsubst tests/cases/gate_mutant_%.sed,%,$(sort $(wildcard tests/cases/gate_mutant_*.sed)))
GATE_MUTANT_RUNS = review_errors
GATE_MUTANT_OPTIONS = -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(GATE_MUTANTS)/%/verdict.txt: tests/cases/gate_mutant_%.sed $(RTL_FILES) $(GATE_ENABLE_CHECKER) checks/gate_enables.py
	$(gate_enable_ready)
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r $(CHECK_RTL) $(@D)/rtl
	@file=$$(sed -n '1s/^# //p' $<); \
	  sed -f $< $(CHECK_RTL)/$$file > $(@D)/rtl/$$file && ! cmp -s $(CHECK_RTL)/$$file $(@D)/rtl/$$file \
	  || { echo "FAIL gate_enables: mutant $* changes nothing in '$$file'"; exit 1; }
	@$(call gate_enable_build,$(@D)/bench,$(call gate_enable_files,$(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES)))) \
	  $(GATE_MUTANT_OPTIONS))
	@$(call gate_enable_runs,$(@D)/bench,$(GATE_MUTANT_RUNS))
	@$(call gate_enable_verdict,$(@D)/bench,$(GATE_MUTANT_RUNS)) > $(@D)/judged.txt; \
	  code=$$?; sed 's/^/mutant $*: /' $(@D)/judged.txt > $@; \
	  test $$code -eq 1 || echo "mutant $*: not caught, the check exited with $$code" >> $@
	@grep -F "FAIL gate_enables: " $@ | grep -v 'has no edge\|problems in' | head -n 3

check-gate-enables-fails: $(foreach name,$(GATE_MUTANT_NAMES),$(GATE_MUTANTS)/$(name)/verdict.txt)
	@cat $^ > $(GATE_MUTANTS)/verdicts.txt
	@$(PYTHON) scripts/expect_lines.py $(GATE_MUTANTS)/verdicts.txt tests/cases/gate_mutants.expected
