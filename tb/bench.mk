PYTHON ?= python3

BENCH_RUNS = workload idle review_passes review_errors arith saturation backpressure registers \
  reset_traffic reset_min reset_sweep peak_grants
BENCH_RESET_RUNS = reset_traffic reset_min reset_sweep
BENCH_FILES = rtl/sge_pkg.sv $(filter-out rtl/sge_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard tb/models/*.sv)) tb/sge_tb.sv tb/sge_checks.sv
BENCH_BUILD = build/bench
BENCH_PERIOD_NS ?= 0.9434
BENCH_THREADS = 3
BENCH_SEEDS = 1 2 3

.PHONY: bench bench-sim bench-random-start bench-cases bench-cases-check bench-faults

# A run passes when it exits cleanly and its last line, after the two-state
# simulator's closing report, is BENCH PASS.
bench_verdict = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'

# two-state runs, built as the sign-off builds them, with the bound checkers added
bench_build = rm -rf $(1) && mkdir -p $(1) && \
  verilator --binary --timing --assert -j $(BENCH_THREADS) -Wno-fatal --timescale 1ns/1ps --top-module sge_tb \
  --Mdir $(1) -o sge_tb $(2) > $(1).log 2>&1 || (grep -A3 '%Error' $(1).log; exit 1)

$(BENCH_BUILD)/two_state/sge_tb: $(BENCH_FILES)
	$(call bench_build,$(@D),$(BENCH_FILES))

bench-%: $(BENCH_BUILD)/two_state/sge_tb
	$< +test=$* +bound_checks=all +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/two_state/$*.log 2>&1 \
	  && $(call bench_verdict,$(BENCH_BUILD)/two_state/$*.log) \
	  || (grep -v '^- ' $(BENCH_BUILD)/two_state/$*.log | tail -n 5; exit 1)
	grep '^FIGURE\|^BENCH' $(BENCH_BUILD)/two_state/$*.log

bench: $(BENCH_BUILD)/two_state/sge_tb
	@failed=""; for run in $(BENCH_RUNS); do \
	  verdict=pass; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run > /dev/null 2>&1 || { failed="$$failed $$run"; verdict=FAIL; }; \
	  printf '%-14s %-4s %s\n' $$run $$verdict "$$(grep -v '^- ' $(BENCH_BUILD)/two_state/$$run.log | tail -n 1)"; \
	done; test -z "$$failed" || (echo "failed:$$failed"; exit 1)

# four-state runs, with the simulator's command line from the tools include
$(BENCH_BUILD)/files.f: $(BENCH_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_FILES) > $@

bench_simulator_ready = $(if $(value simulate),,$(error the four-state simulator's command, simulate, is not defined))

bench-sim-%: $(BENCH_BUILD)/files.f
	$(bench_simulator_ready)
	mkdir -p $(BENCH_BUILD)/four_state
	$(call simulate,$<,sge_tb,1) +test=$* +bound_checks=all +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/four_state/$*.log 2>&1 \
	  && $(call bench_verdict,$(BENCH_BUILD)/four_state/$*.log) \
	  || (grep -v '^ ' $(BENCH_BUILD)/four_state/$*.log | tail -n 5; exit 1)

bench-sim: $(BENCH_BUILD)/files.f
	@failed=""; for run in $(BENCH_RUNS); do \
	  verdict=pass; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-sim-$$run > /dev/null 2>&1 || { failed="$$failed $$run"; verdict=FAIL; }; \
	  printf '%-14s %-4s %s\n' $$run $$verdict "$$(grep -v '^ ' $(BENCH_BUILD)/four_state/$$run.log | tail -n 1)"; \
	done; test -z "$$failed" || (echo "failed:$$failed"; exit 1)

# reset runs from a random start state of the block
bench-random-start: $(BENCH_BUILD)/files.f
	$(bench_simulator_ready)
	@mkdir -p $(BENCH_BUILD)/random_start
	@failed=""; for seed in $(BENCH_SEEDS); do for run in $(BENCH_RESET_RUNS); do \
	  log=$(BENCH_BUILD)/random_start/$$run-$$seed.log; \
	  verdict=pass; \
	  $(call simulate_random_start,$<,sge_tb,$$seed,sge) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 \
	    && $(call bench_verdict,$$log) || { failed="$$failed $$run/$$seed"; verdict=FAIL; }; \
	  printf '%-14s seed %s %-4s %s\n' $$run $$seed $$verdict "$$(grep -v '^ ' $$log | tail -n 1)"; \
	done; done; test -z "$$failed" || (echo "failed:$$failed"; exit 1)

# the committed cases and their generator
bench-cases:
	$(PYTHON) tests/gen_cases.py

bench-cases-check:
	rm -rf $(BENCH_BUILD)/cases
	$(PYTHON) tests/gen_cases.py --out $(BENCH_BUILD)/cases > /dev/null
	for file in $(BENCH_BUILD)/cases/*; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done

# Each forced fault must fail its run with the line that names the broken rule.
BENCH_FAULT_FILES = $(BENCH_FILES) tb/sge_faults.sv

$(BENCH_BUILD)/faults/sge_tb: $(BENCH_FAULT_FILES)
	$(call bench_build,$(@D),$(BENCH_FAULT_FILES))

bench-faults: $(BENCH_BUILD)/faults/sge_tb
	@failed=0; number=0; \
	while IFS='|' read -r arguments expected; do \
	  case "$$arguments" in ''|'#'*) continue;; esac; \
	  number=$$((number + 1)); \
	  expected=$$(echo "$$expected" | sed 's/^ *//'); \
	  log=$(BENCH_BUILD)/faults/fault-$$number.log; \
	  $< $$arguments +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log && grep -qF "$$expected" $$log; then \
	    verdict=fails; \
	  else \
	    verdict=MISSED; failed=1; \
	  fi; \
	  printf '%-6s %-45s %s\n' $$verdict "$$arguments" "$$expected"; \
	done < tests/cases/bench_faults.txt; \
	test $$failed -eq 0
