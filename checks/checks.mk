CHECKS ?= build/checks
CHECK_THREADS = 4
FINAL ?= $(BUILD)/final
OWN_CHECKS = check-xprop check-scan check-size check-floorplan check-idle-power check-clock-insertion
OWN_CHECK_FAILS = check-xprop-fails check-scan-fails check-size-fails check-idle-power-fails check-clock-insertion-fails

# A grade's abstract and an ECO's must equal sge's, so their checks also compare the two hand-off LEFs. The
# derivative's abstract has its own size and pin positions, and keeps sge's edges, layers and pin order.
ifeq ($(ABSTRACT_COMPARISON),edges)
OWN_CHECKS += check-abstract-edges
OWN_CHECK_FAILS += check-abstract-edges-fails
else ifneq ($(LEVEL),sge)
OWN_CHECKS += check-abstracts
OWN_CHECK_FAILS += check-abstracts-fails
endif

# A level with spare cells is held to its cluster table on the final layout too, after the clock tree, the repairs
# and the router, and its check's failing cases run with the others.
ifneq ($(SPARE_TABLE),)
OWN_CHECK_FAILS += check-spares-fails
ifeq ($(ECO_START_LEVEL),)
OWN_CHECKS += check-spares-final
endif
endif

.PHONY: check-spares-final

check-spares-final:
	$(floorplan_check) $(FINAL)/$(DESIGN).def --start $(CHECK_START)/$(DESIGN).def $(floorplan_lefs)$(spare_options)

# A level that adds clock gates of its own holds each to the opening rule of the plan's table in its patched bench,
# and the check must catch a gate held open.
ifneq ($(GATE_ENABLE_CHECKER),)
OWN_CHECKS += check-gate-enables
OWN_CHECK_FAILS += check-gate-enables-fails
endif

# The skew bounds between clk and lite_clk are held to the rows of the level in the integration notes, or at an
# ECO level to those of its start level.
OWN_CHECKS += check-cross-clock-bounds
OWN_CHECK_FAILS += check-cross-clock-bounds-fails

# the routed netlist once the flow has reached it, the placed one until then
CHECK_NETLIST = $(if $(wildcard $(FINAL)/$(DESIGN).v),$(FINAL)/$(DESIGN).v,$(CHECK_PLACE)/$(DESIGN).v)
CHECK_SPEF = $(wildcard $(TIMING)/func/$(DESIGN).spef)

# An ECO level's chains are those that its placement stage lists, since later stages only route and pad.
CHAIN_LIST = $(if $(ECO_START_LEVEL),$(ECO_PLACE_DIR),$(PLACE))/scan_chains.txt

# A patched level's benches are those of its patched copy, which holds every file of tb/, and read the cases
# of that copy.
CHECK_TB = $(if $(ECO_PATCHES),$(PATCHED)/tb,tb)
CHECK_CASES = $(if $(ECO_PATCHES),+cases=$(PATCHED)/tests/cases)
CHECK_RTL = $(if $(ECO_PATCHES),$(PATCHED)/rtl,rtl)

# simulation models: the kit's cells, the project's SRAM models, and for the RTL its clock-gate model
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(PLATFORM_DIR)/verilog/stdcell/empty.v
SRAM_MODELS = $(sort $(wildcard $(CHECK_TB)/models/fakeram*.sv))
RTL_MODELS = $(sort $(wildcard $(CHECK_TB)/models/*.sv))
TYPICAL_LIBS = $(call corner_libs,TT) $(MACRO_LIBS)

.PHONY: own-checks own-check-fails $(OWN_CHECKS) $(OWN_CHECK_FAILS) check-xprop-rtl check-xprop-netlist \
	check-cross-clock-bounds check-cross-clock-bounds-fails

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; test -z "$$failed" || (echo "own checks failed:$$failed"; exit 1)

own-check-fails:
	@failed=""; for check in $(OWN_CHECK_FAILS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; test -z "$$failed" || (echo "bad inputs not caught:$$failed"; exit 1)

# The kit has Verilog models for its RVT cells only. The LVT and SLVT cells have the same functions,
# so the copy of the netlist for simulation names every cell by its RVT twin.
simulation_netlist = test -f $(CHECK_NETLIST) || { echo "FAIL $(1): no netlist at $(CHECK_NETLIST)"; exit 1; }; \
	echo "netlist $(CHECK_NETLIST)"; \
	mkdir -p $(dir $(2)) && sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(CHECK_NETLIST) > $(2)

# four-state check of the control outputs after both resets
check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl:
	@mkdir -p $(CHECKS)/xprop
	@printf '%s\n' $(RTL_FILES) $(RTL_MODELS) $(CHECK_TB)/xprop_tb.sv > $(CHECKS)/xprop/rtl.f
	@$(call simulate_on,$(CHECKS)/xprop/rtl.f,xprop_tb,1,$(CHECK_THREADS)) +name=xprop_rtl > $(CHECKS)/xprop/rtl.log 2>&1; \
	  $(PYTHON) checks/verdict.py xprop_rtl $(CHECKS)/xprop/rtl.log $$?

check-xprop-netlist:
	@$(call simulation_netlist,xprop_netlist,$(CHECKS)/xprop/netlist/$(DESIGN).v)
	@printf '%s\n' $(CHECKS)/xprop/netlist/$(DESIGN).v $(SRAM_MODELS) $(CHECK_TB)/xprop_tb.sv $(CELL_MODELS) > $(CHECKS)/xprop/netlist.f
	@$(call simulate_netlist,$(CHECKS)/xprop/netlist.f,xprop_tb,1,$(CHECK_THREADS)) +name=xprop_netlist \
	  > $(CHECKS)/xprop/netlist.log 2>&1; \
	  $(PYTHON) checks/verdict.py xprop_netlist $(CHECKS)/xprop/netlist.log $$?

# the check must name the outputs of an RTL copy whose stream output register has lost its reset
check-xprop-fails:
	@rm -rf $(CHECKS)/xprop/fault && mkdir -p $(CHECKS)/xprop/fault
	@cp -r $(CHECK_RTL) $(CHECKS)/xprop/fault/rtl && patch -s -p1 -d $(CHECKS)/xprop/fault < tests/cases/xprop_no_reset.patch
	@printf '%s\n' $(addprefix $(CHECKS)/xprop/fault/rtl/,$(notdir $(RTL_FILES))) $(RTL_MODELS) $(CHECK_TB)/xprop_tb.sv \
	  > $(CHECKS)/xprop/fault.f
	@$(call simulate_on,$(CHECKS)/xprop/fault.f,xprop_tb,1,$(CHECK_THREADS)) +name=xprop_fault > $(CHECKS)/xprop/fault.log 2>&1; \
	  $(PYTHON) checks/verdict.py xprop_fault $(CHECKS)/xprop/fault.log $$? > $(CHECKS)/xprop/fault.txt; \
	  test $$? -eq 1
	@$(PYTHON) scripts/expect_lines.py $(CHECKS)/xprop/fault.txt tests/cases/xprop_no_reset.expected

# shift through every chain at the shift period, twice its length
shift_simulation = printf '%s\n' $(1) $(SRAM_MODELS) $(CHECK_TB)/scan_tb.sv $(CELL_MODELS) > $(2:.log=.f); \
	cycles=$$(awk '/^chain [0-9]+:/ { if ($$3 > longest) longest = $$3 } END { print 2 * longest + 16 }' $(CHAIN_LIST)); \
	$(call simulate_netlist,$(2:.log=.f),scan_tb,1,$(CHECK_THREADS)) +cycles=$$cycles > $(2) 2>&1 \
	|| { echo "FAIL scan_shift: the shift simulation stopped, see $(2)"; exit 1; }

check-scan:
	@$(call simulation_netlist,scan_shift,$(CHECKS)/scan/netlist/$(DESIGN).v)
	@test -f $(CHAIN_LIST) || { echo "FAIL scan_shift: no chain list at $(CHAIN_LIST)"; exit 1; }
	@$(call shift_simulation,$(CHECKS)/scan/netlist/$(DESIGN).v,$(CHECKS)/scan/shift.log)
	@$(PYTHON) checks/scan_shift.py $(CHECKS)/scan/shift.log $(CHAIN_LIST)

# the check must find the chain in which one flop is bypassed
check-scan-fails:
	@$(call simulation_netlist,scan_shift,$(CHECKS)/scan/netlist/$(DESIGN).v)
	@mkdir -p $(CHECKS)/scan/broken
	@$(PYTHON) tests/cases/break_scan_chain.py $(CHECKS)/scan/netlist/$(DESIGN).v $(CHECKS)/scan/broken/$(DESIGN).v \
	  --flop "$$(sed -n 's/^chain 4: .* last //p' $(CHAIN_LIST))"
	@$(call shift_simulation,$(CHECKS)/scan/broken/$(DESIGN).v,$(CHECKS)/scan/broken/shift.log)
	@$(PYTHON) checks/scan_shift.py $(CHECKS)/scan/broken/shift.log $(CHAIN_LIST) > $(CHECKS)/scan/broken/verdict.txt; \
	  test $$? -eq 1
	@$(PYTHON) scripts/expect_lines.py $(CHECKS)/scan/broken/verdict.txt tests/cases/scan_broken_chain.expected

# cell count, starting floorplan and SLVT share of the placed design
SIZE_TOLERANCE_PCT = 10
size_check = $(PYTHON) checks/size.py --libs $(SLOW_LIBS) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	--settings $(LEVEL_SETTINGS) --plan doc/plan.rst --limits signoff/$(LEVEL).limits.toml --tolerance $(SIZE_TOLERANCE_PCT)

check-size:
	@$(size_check) --netlist $(CHECK_PLACE)/$(DESIGN).v --placed $(CHECK_PLACE)/$(DESIGN).def \
	  --start $(CHECK_START)/$(DESIGN).def

# the check must fail a small netlist of mostly SLVT cells on a wide, nearly empty floorplan, and at a level with a
# least starting utilization also on that
check-size-fails:
	@mkdir -p $(CHECKS)/size
	@$(size_check) --netlist tests/cases/bad_size.v --placed tests/cases/bad_floorplan.def \
	  --start tests/cases/bad_floorplan.def > $(CHECKS)/size/bad.txt; test $$? -eq 1
	@sed -e 's/@UTILIZATION@/$(CORE_UTILIZATION)/' -e 's/@LEAST@/$(MIN_START_UTILIZATION)/' \
	  $(if $(MIN_START_UTILIZATION),tests/cases/bad_size_least.expected,tests/cases/bad_size.expected) > $(CHECKS)/size/bad.expected
	@$(PYTHON) scripts/expect_lines.py $(CHECKS)/size/bad.txt $(CHECKS)/size/bad.expected

# idle standard-cell power over the workload's, from the netlist's activity in each run's window
IDLE_POWER_LIMIT_PCT = 15
POWER = $(CHECKS)/power

# The window of each run comes from its marks in a simulation of the RTL, and the netlist simulation
# checks that it prints the same start mark.
$(POWER)/%_rtl.log: $(RTL_FILES) $(RTL_MODELS) $(CHECK_TB)/sge_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(RTL_MODELS) $(CHECK_TB)/sge_tb.sv > $(POWER)/$*_rtl.f
	@$(call simulate_on,$(POWER)/$*_rtl.f,sge_tb,1,$(CHECK_THREADS)) +test=$* $(CHECK_CASES) +period_ns=$(BENCH_PERIOD_NS) > $@.part 2>&1 \
	  || { echo "FAIL idle_power: the $* run of the RTL failed, see $@.part"; exit 1; }
	@mv $@.part $@

$(POWER)/%.vcd: $(POWER)/%_rtl.log $(wildcard $(CHECK_NETLIST)) $(SRAM_MODELS) $(CHECK_TB)/sge_tb.sv \
  $(CHECK_TB)/activity_tb.sv checks/activity_pins.py
	@$(call simulation_netlist,idle_power,$(POWER)/$*/$(DESIGN).v)
	@printf '%s\n' $(POWER)/$*/$(DESIGN).v $(SRAM_MODELS) $(CHECK_TB)/sge_tb.sv $(CHECK_TB)/activity_tb.sv $(CELL_MODELS) \
	  > $(POWER)/$*_netlist.f
	@from=$$(sed -n 's/^FIGURE $*_start_ns //p' $<); to=$$(sed -n 's/^FIGURE $*_end_ns //p' $<); \
	  test -n "$$from" -a -n "$$to" || { echo "FAIL idle_power: no window marks in $<"; exit 1; }; \
	  $(call simulate_netlist,$(POWER)/$*_netlist.f,activity_tb,1,$(CHECK_THREADS)) +test=$* $(CHECK_CASES) +period_ns=$(BENCH_PERIOD_NS) \
	    +activity_from_ns=$$from +activity_to_ns=$$to +activity_file=$(POWER)/$*_nets.vcd > $(POWER)/$*_netlist.log 2>&1 \
	  || { echo "FAIL idle_power: the $* run of the netlist failed, see $(POWER)/$*_netlist.log"; exit 1; }
	@$(PYTHON) checks/activity_pins.py $(CHECK_NETLIST) $(POWER)/$*_nets.vcd $@ \
	  || { echo "FAIL idle_power: no pin activity from $(POWER)/$*_nets.vcd"; exit 1; }
	@rm -f $(POWER)/$*_nets.vcd

$(POWER)/%_power.txt: $(POWER)/%.vcd checks/idle_power.tcl $(FLOW_SDC)
	@POWER_LIBS="$(TYPICAL_LIBS)" POWER_NETLIST=$(CHECK_NETLIST) POWER_SDC=$(FLOW_SDC) POWER_SPEF="$(CHECK_SPEF)" \
	  POWER_CLOCKS=$(if $(wildcard $(FINAL)/$(DESIGN).v),propagated,ideal) \
	  POWER_SCOPE=activity_tb/bench/dut POWER_VCD=$< \
	  openroad -exit -no_splash -threads $(CHECK_THREADS) checks/idle_power.tcl > $@.part 2>&1 \
	  || { echo "FAIL idle_power: power analysis of $< stopped, see $@.part"; exit 1; }
	@mv $@.part $@

idle_power = $(PYTHON) checks/idle_power.py --limit $(IDLE_POWER_LIMIT_PCT) \
	$(if $(wildcard $(FINAL)/$(DESIGN).v),,--before-clock-tree)

check-idle-power: $(POWER)/idle_power.txt $(POWER)/workload_power.txt
	@$(idle_power) --idle $(POWER)/idle_power.txt --idle-log $(POWER)/idle_netlist.log \
	  --full $(POWER)/workload_power.txt --full-log $(POWER)/workload_netlist.log

# the check must fail when the idle window is the workload's own, and when the clocks do not match the netlist's
# stage, taken here as the other stage
other_stage = $(if $(wildcard $(FINAL)/$(DESIGN).v),--before-clock-tree)
other_stage_line = $(if $(wildcard $(FINAL)/$(DESIGN).v),propagated clocks on a netlist without,ideal clocks on a netlist with)

check-idle-power-fails: $(POWER)/idle_power.txt $(POWER)/workload_power.txt
	@$(idle_power) --idle $(POWER)/workload_power.txt --idle-log $(POWER)/workload_netlist.log --idle-run workload \
	  --full $(POWER)/workload_power.txt --full-log $(POWER)/workload_netlist.log > $(POWER)/bad.txt; test $$? -eq 1
	@$(PYTHON) scripts/expect_lines.py $(POWER)/bad.txt tests/cases/idle_power_workload.expected
	@$(PYTHON) checks/idle_power.py --limit $(IDLE_POWER_LIMIT_PCT) $(other_stage) \
	  --idle $(POWER)/idle_power.txt --idle-log $(POWER)/idle_netlist.log \
	  --full $(POWER)/workload_power.txt --full-log $(POWER)/workload_netlist.log > $(POWER)/bad_clocks.txt; test $$? -eq 1
	@sed 's/@CLOCKS_ON_STAGE@/$(other_stage_line)/' tests/cases/idle_power_clocks.expected > $(POWER)/bad_clocks.expected
	@$(PYTHON) scripts/expect_lines.py $(POWER)/bad_clocks.txt $(POWER)/bad_clocks.expected

# clock insertion delays in the integration notes against the routed layout, one timer session per corner
# An ECO level is held to the rows of its start level, since the chip was timed against that level's figures.
INSERTION = $(CHECKS)/clock_insertion
QUOTED_LEVEL = $(or $(ECO_START_LEVEL),$(LEVEL))
insertion_check = $(PYTHON) checks/clock_insertion.py --level $(LEVEL) --quoted-level $(QUOTED_LEVEL) --top $(DESIGN) \
	--netlist $(FINAL)/$(DESIGN).v \
	--slow-spef $(TIMING)/func/$(DESIGN)_slow.spef --fast-spef $(TIMING)/func/$(DESIGN)_fast.spef \
	--sdc $(INSERTION)/$(LEVEL)_views.sdc --slow-libs $(SLOW_LIBS) --fast-libs $(FAST_LIBS) --threads $(CHECK_THREADS)

# the constraints that the timing views are written from
$(INSERTION)/$(LEVEL)_views.sdc: $(call mode_sdc,func)
	@mkdir -p $(@D)
	@$(grade_default) $< | sed -E '/^[[:space:]]*set_driving_cell[[:space:]]/d' > $@

check-clock-insertion: $(INSERTION)/$(LEVEL)_views.sdc
	@$(insertion_check) --notes doc/integration.rst --work $(INSERTION)/$(LEVEL)

# the check must fail on a copy of the notes with one figure 10 ps off
check-clock-insertion-fails: $(INSERTION)/$(LEVEL)_views.sdc
	@$(PYTHON) tests/cases/shift_insertion_delay.py doc/integration.rst $(INSERTION)/$(LEVEL)_shifted.rst \
	  --level $(QUOTED_LEVEL) --by 10
	@$(insertion_check) --notes $(INSERTION)/$(LEVEL)_shifted.rst --work $(INSERTION)/$(LEVEL)_shifted \
	  > $(INSERTION)/$(LEVEL)_shifted.txt; test $$? -eq 1
	@sed 's/@LEVEL@/$(LEVEL)/' tests/cases/shift_insertion_delay.expected > $(INSERTION)/$(LEVEL)_shifted.expected
	@$(PYTHON) scripts/expect_lines.py $(INSERTION)/$(LEVEL)_shifted.txt $(INSERTION)/$(LEVEL)_shifted.expected

# skew bounds between clk and lite_clk of the routed layout against the quoted level's in the integration notes
BOUNDS = $(CHECKS)/cross_clock_bounds
bounds_check = $(PYTHON) checks/cross_clock_bounds.py $(TIMING)/cross_clock_bounds.txt --level $(LEVEL)

check-cross-clock-bounds: cross-clock-bounds
	@$(bounds_check) --quoted-level $(QUOTED_LEVEL) --notes doc/integration.rst

# The check must fail against a copy of the notes with the quoted level's bounds 10 ps wider. On the grade's
# layouts it must also fail against sge's bounds, of which the grade's own are tighter at three of four.
check-cross-clock-bounds-fails: cross-clock-bounds
	@mkdir -p $(BOUNDS)
	@$(PYTHON) tests/cases/widen_cross_clock_bounds.py doc/integration.rst $(BOUNDS)/widened.rst --level $(QUOTED_LEVEL) --by 10
	@$(bounds_check) --quoted-level $(QUOTED_LEVEL) --notes $(BOUNDS)/widened.rst > $(BOUNDS)/widened.txt; test $$? -eq 1
	@sed -e 's/@LEVEL@/$(LEVEL)/' -e 's/@QUOTED_LEVEL@/$(QUOTED_LEVEL)/' tests/cases/widen_cross_clock_bounds.expected \
	  > $(BOUNDS)/widened.expected
	@$(PYTHON) scripts/expect_lines.py $(BOUNDS)/widened.txt $(BOUNDS)/widened.expected
ifeq ($(SGE_GRADE),sge_1250)
	@$(bounds_check) --quoted-level sge --notes doc/integration.rst > $(BOUNDS)/against_sge.txt; test $$? -eq 1
	@sed 's/@LEVEL@/$(LEVEL)/' tests/cases/grade_bounds_against_sge.expected > $(BOUNDS)/against_sge.expected
	@$(PYTHON) scripts/expect_lines.py $(BOUNDS)/against_sge.txt $(BOUNDS)/against_sge.expected
endif
