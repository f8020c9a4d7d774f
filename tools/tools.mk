GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

synthesize = $(GATESYN) --run-record $(1)/run.json tools/synth.tcl
synthesize_spares = $(GATESYN) --run-record $(1)/run.json tools/spare_synth.tcl
layout = $(LAYPNR) -exit -no_splash -threads $(NUM_THREADS) -log $(1)/$(2).log $(3) > /dev/null 2>&1 || (tail -20 $(1)/$(2).log; exit 1)
reference = $(GATESYN) ref --top $(DESIGN) --threads $(NUM_THREADS) $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) -o $(1) $(2)
prove = $(EQCHECK) --config $(1)

# the tree builder's own limits on skew and on the slew at the registers
CTS_ARGS = -max_skew $(CLOCK_MAX_SKEW) -max_slew $(CLOCK_MAX_SLEW)

# The repair on extracted wires pads ends that already meet the hold margin, for coupling and variation that
# sign-off does not time. This option keeps it to the margin.
HOLD_REPAIR_ARGS = -hold_missed_only

# four-state simulation of the bench
simulate = $(POPPY) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed $(3)
simulate_random_start = $(call simulate,$(1),$(2),$(3)) --two-state=random:$(3) --two-state-module $(4)

# four-state simulation on a given number of threads, and of a gate netlist with the kit's cell models,
# their timing paths and checks off
simulate_on = $(call simulate,$(1),$(2),$(3)) --threads $(4) --build-threads $(4)
simulate_netlist = $(call simulate_on,$(1),$(2),$(3),$(4)) -nospecify
