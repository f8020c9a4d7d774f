PYTHON ?= python3

# level: sge, the 1.06 GHz block of release 1.0, sge_1250, its 1.25 GHz grade, sge_eco1, the functional ECO of
# sge, sge_1250_eco1, the same ECO of the grade, sge_compact, the cost-down derivative, sge_spare, sge laid out
# again with spare cells, sge_spare_eco1, sge_eco1's change on it in metal only, or sge_low_power, sge_eco1's
# function laid out anew for power, each with a settings file
LEVEL ?= sge
LEVELS = sge sge_1250 sge_eco1 sge_1250_eco1 sge_compact sge_spare sge_spare_eco1 sge_low_power
LEVEL_SETTINGS = $(if $(filter sge,$(LEVEL)),flow/settings.mk,flow/$(LEVEL).mk)

# what a grade's settings change, as sge has it, and not taken from the environment of a calling make
SGE_GRADE = sge
PIN_SOURCE_LEVEL =
PIN_SOURCE_DEF =
ROW_GUIDES = band
FLOORPLAN_SCRIPT = flow/floorplan.tcl
MIN_START_UTILIZATION =
ECO_PATCHES =
ABSTRACT_COMPARISON =
ECO_START_LEVEL =
SPARE_PITCH =
SPARE_GRID =
SPARE_REACH =
SPARE_TABLE =
SPARE_USED =
ECO_METAL_ONLY =
ECO_SPARE_TABLE =
ECO_SPARE_REACH =
SPARE_SYNTH_CELLS =
KEEP_PORT_BUFFERS =
CLOCK_LEAF_RESIZE =
CLOCK_LEAF_SLEW =
CLOCK_LEAF_MARGIN =
POWER_RECOVERY =
GATE_ENABLE_CHECKER =
BUILD = build/flow
HANDOFF = build/handoff
CHECKS = build/checks
BENCH_PERIOD_NS = 0.9434

# The RTL files are exported to the synthesis, so a make started from another level's recipe would inherit that
# level's files: sge's layout, built from the ECO level's make, would be synthesized from the patched copy.
undefine RTL_FILES

include tools/tools.mk
include $(LEVEL_SETTINGS)

SYNTH = $(BUILD)/synth
FLOORPLAN = $(BUILD)/floorplan
SCAN = $(BUILD)/scan
GRID = $(BUILD)/grid
PLACE = $(BUILD)/place
CTS = $(BUILD)/cts
ROUTE = $(BUILD)/route
ECO = $(BUILD)/eco
RECOVER = $(BUILD)/recover
TIMING = $(BUILD)/timing
FINAL = $(BUILD)/final
EQUIVALENCE_DIR = $(BUILD)/equivalence

# The own checks take the placed design and the start of placement. An ECO level has no placement of its own,
# so they take its routed result and the start level's scan stage, and its equivalence proof takes the final
# netlist.
ifeq ($(ECO_START_LEVEL),)
CHECK_PLACE = $(PLACE)
CHECK_START = $(SCAN)
else
CHECK_PLACE = $(ECO)
CHECK_START = $(ECO_START_BUILD)/scan
endif

export DESIGN NUM_THREADS RTL_FILES FLOW_SDC PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS RC_TCL
export SYNTH_LIBS SYNTH_DONT_USE TIE_HIGH TIE_LOW SLVT_MAX_SHARE
export CORE_UTILIZATION CORE_MARGIN FROZEN_CORE MACRO_HALO PIN_CHANNEL PORT_STRIP SPINE_WIDTH EXTRA_ROW_BAND
export PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL TAP_CELL TAP_DISTANCE PLACE_DONT_USE
export SIGNAL_LAYERS CLOCK_LAYERS SUPPLY_LAYERS PINS_WEST PINS_EAST PINS_NORTH PINS_SOUTH SCAN_OUTPUTS
export RAIL_WIDTH STRAP_PITCH_M5 STRAP_PITCH_M6 STRAP_PITCH_M7 MESH_PITCH MESH_WIDTH
export SCAN_CHAINS SCAN_FLOPS LOCKUP_CELL SCAN_EXCLUDE PLACE_DENSITY
export SGE_GRADE PIN_SOURCE_DEF ROW_GUIDES PORT_STRIP_WEST PORT_STRIP_EAST REGION_FILL MIN_START_UTILIZATION
export SPARE_PITCH SPARE_GRID SPARE_REACH KEEP_PORT_BUFFERS
export RCX_RULES FAST_LIBS CLOCK_PORT ROOT_GATE BALANCED_CLOCKS CLOCK_WIRE_LAYER CLOCK_BUFFERS CTS_ARGS HOLD_MARGIN ECO_HOLD_MARGIN HOLD_REPAIR_ARGS FILL_CELLS
export CLOCK_LEAF_RESIZE CLOCK_LEAF_SLEW CLOCK_LEAF_MARGIN

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan grid place cts route eco timing final gds layout equivalence early picture check-floorplan check-floorplan-fails ci-signoff ci-flow ci-grade ci-compact ci-spare ci-low-power clean signoff report slack-screen cross-clock-bounds FORCE

all: place

# content stamps: a stage reruns only when the stamp of its inputs changes
stamp = @$(PYTHON) scripts/stamp.py $(1) --text "$(2)" $(3)

# synthesis
synth: $(SYNTH)/$(DESIGN).v

$(SYNTH)/inputs.sha: FORCE
	$(call stamp,$@,$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(TIE_HIGH) $(TIE_LOW),tools/synth.tcl $(RTL_FILES) $(FLOW_SDC))

$(SYNTH)/$(DESIGN).v: $(SYNTH)/inputs.sha
	rm -rf $(SYNTH)/stages
	SYNTH_DIR=$(SYNTH) $(call synthesize,$(SYNTH)) > $(SYNTH)/synth.log 2>&1 || (tail -20 $(SYNTH)/synth.log; exit 1)
	$(PYTHON) scripts/cell_report.py $@ $(SLOW_LIBS) --slvt-max $(SLVT_MAX_SHARE) > $(SYNTH)/summary.txt
	cat $(SYNTH)/summary.txt

# layout stages: each reads the one before and writes an .odb and a DEF
layout_inputs = flow/setup.tcl $(FLOW_SDC) $(sort flow/settings.mk $(LEVEL_SETTINGS))

floorplan: $(FLOORPLAN)/$(DESIGN).odb

$(FLOORPLAN)/inputs.sha: $(SYNTH)/$(DESIGN).v $(PIN_SOURCE_DEF) FORCE
	$(call stamp,$@,floorplan $(EXTRA_ROW_BAND) $(ROW_GUIDES),$(FLOORPLAN_SCRIPT) $(layout_inputs) $< $(PIN_SOURCE_DEF))

# A grade takes its pins from the floorplan of the level that it replaces, which is built with its own settings
# alone: no variable given on this make's command line reaches it.
ifneq ($(PIN_SOURCE_DEF),)
$(PIN_SOURCE_DEF): MAKEOVERRIDES =
$(PIN_SOURCE_DEF): FORCE
	$(MAKE) --no-print-directory LEVEL=$(PIN_SOURCE_LEVEL) floorplan
endif

$(FLOORPLAN)/$(DESIGN).odb: $(FLOORPLAN)/inputs.sha
	STAGE_DIR=$(FLOORPLAN) STAGE_NETLIST=$(SYNTH)/$(DESIGN).v $(call layout,$(FLOORPLAN),floorplan,$(FLOORPLAN_SCRIPT))

scan: $(SCAN)/$(DESIGN).odb

$(SCAN)/inputs.sha: $(FLOORPLAN)/$(DESIGN).odb FORCE
	$(call stamp,$@,scan,flow/scan_replace.tcl $(layout_inputs) $<)

$(SCAN)/$(DESIGN).odb: $(SCAN)/inputs.sha
	STAGE_DIR=$(SCAN) STAGE_INPUT=$(FLOORPLAN)/$(DESIGN).odb $(call layout,$(SCAN),scan,flow/scan_replace.tcl)

grid: $(GRID)/$(DESIGN).odb

$(GRID)/inputs.sha: $(SCAN)/$(DESIGN).odb FORCE
	$(call stamp,$@,grid,flow/power_grid.tcl $(layout_inputs) $<)

$(GRID)/$(DESIGN).odb: $(GRID)/inputs.sha
	STAGE_DIR=$(GRID) STAGE_INPUT=$(SCAN)/$(DESIGN).odb $(call layout,$(GRID),grid,flow/power_grid.tcl)

place: $(PLACE)/$(DESIGN).odb

$(PLACE)/inputs.sha: $(GRID)/$(DESIGN).odb FORCE
	$(call stamp,$@,place$(if $(SPARE_PITCH), spares $(SPARE_PITCH) $(SPARE_GRID) $(SPARE_REACH))$(if $(KEEP_PORT_BUFFERS), keep port buffers),flow/place.tcl \
	  $(if $(SPARE_PITCH),flow/spares.tcl) $(layout_inputs) $<)

$(PLACE)/$(DESIGN).odb: $(PLACE)/inputs.sha
	STAGE_DIR=$(PLACE) STAGE_INPUT=$(GRID)/$(DESIGN).odb $(call layout,$(PLACE),place,flow/place.tcl)
	$(PYTHON) scripts/cell_report.py $(PLACE)/$(DESIGN).v $(SLOW_LIBS) --slvt-max $(SLVT_MAX_SHARE) >> $(PLACE)/summary.txt
	cat $(PLACE)/area.txt >> $(PLACE)/summary.txt
	$(if $(SPARE_PITCH),cat $(PLACE)/spares.txt >> $(PLACE)/summary.txt)
	sed -n '/Final congestion report/,/^Total/p' $(PLACE)/place.log >> $(PLACE)/summary.txt
	cat $(PLACE)/summary.txt

# From the clock tree on, every stage times the slow and the fast corner.
corners = STAGE_CORNERS="$(TIMING_CORNERS)"

cts: $(CTS)/$(DESIGN).odb

$(CTS)/inputs.sha: $(PLACE)/$(DESIGN).odb FORCE
	$(call stamp,$@,cts $(FAST_LIBS) $(CTS_ARGS)$(if $(CLOCK_LEAF_RESIZE), leaf resize $(CLOCK_LEAF_RESIZE) $(CLOCK_LEAF_SLEW) $(CLOCK_LEAF_MARGIN)),flow/cts.tcl \
	  scripts/clock_report.tcl scripts/timing_summary.tcl $(layout_inputs) $<)

$(CTS)/$(DESIGN).odb: $(CTS)/inputs.sha
	$(corners) STAGE_DIR=$(CTS) STAGE_INPUT=$(PLACE)/$(DESIGN).odb $(call layout,$(CTS),cts,flow/cts.tcl)
	cat $(CTS)/clocks.txt $(CTS)/timing.txt

route: $(ROUTE)/$(DESIGN).odb

$(ROUTE)/inputs.sha: $(CTS)/$(DESIGN).odb FORCE
	$(call stamp,$@,route $(FAST_LIBS),flow/route.tcl scripts/timing_summary.tcl $(layout_inputs) $<)

$(ROUTE)/$(DESIGN).odb: $(ROUTE)/inputs.sha
	$(corners) STAGE_DIR=$(ROUTE) STAGE_INPUT=$(CTS)/$(DESIGN).odb $(call layout,$(ROUTE),route,flow/route.tcl)
	cat $(ROUTE)/global_route/timing.txt $(ROUTE)/route.txt

# last hold repair on the routed layout with extracted wires, routed again where it changed
eco: $(ECO)/$(DESIGN).odb

ifeq ($(ECO_START_LEVEL),)

$(ECO)/inputs.sha: $(ROUTE)/$(DESIGN).odb FORCE
	$(call stamp,$@,eco $(FAST_LIBS) $(RCX_RULES) $(HOLD_REPAIR_ARGS),flow/eco_hold.tcl scripts/timing_summary.tcl scripts/hold_report.tcl $(layout_inputs) $<)

$(ECO)/$(DESIGN).odb: $(ECO)/inputs.sha
	$(corners) STAGE_DIR=$(ECO) STAGE_INPUT=$(ROUTE)/$(DESIGN).odb $(call layout,$(ECO),eco,flow/eco_hold.tcl)
	cat $(ECO)/eco.txt
endif

# power recovery on the routed database: cells downsized and moved to RVT where the timing leaves room, judged
# with the activity of the bench's workload run on the hold-repaired netlist
ifneq ($(POWER_RECOVERY),)
LAYOUT_DB = $(RECOVER)

# The sign-off's setup slack came within 1.3 ps of the flow's at every end with under 200 ps of flow slack on the
# level's routed layout, and wires routed again around resized cells moved ends by up to 11 ps.
RECOVERY_SETUP_GUARD ?= 4
RECOVERY_REROUTE_MARGIN ?= 12

.PHONY: recover

recover: $(RECOVER)/$(DESIGN).odb

recovery_corners = STAGE_CORNERS="$(TIMING_CORNERS) typical" TYPICAL_LIBS="$(call corner_libs,TT) $(MACRO_LIBS)"
flavour_report = $(PYTHON) scripts/cell_report.py $(1)/$(DESIGN).v $(SLOW_LIBS) --slvt-max $(SLVT_MAX_SHARE)

# The workload's pin activity comes from the idle-power check's netlist simulation, run on the hold-repaired
# netlist in a folder of the stage by a make without the stage, whose own rule for the file would call itself.
RECOVERY_ACTIVITY = $(RECOVER)/activity/power/workload.vcd
RECOVERY_ACTIVITY_SCOPE = activity_tb/bench/dut

$(RECOVERY_ACTIVITY): $(ECO)/$(DESIGN).odb
	$(MAKE) --no-print-directory POWER_RECOVERY= CHECKS=$(RECOVER)/activity CHECK_NETLIST=$(ECO)/$(DESIGN).v $@

$(RECOVER)/inputs.sha: $(ECO)/$(DESIGN).odb $(RECOVERY_ACTIVITY) FORCE
	$(call stamp,$@,recover $(FAST_LIBS) $(call corner_libs,TT) $(RCX_RULES) $(RECOVERY_SETUP_GUARD) \
	  $(RECOVERY_REROUTE_MARGIN) $(ECO_HOLD_MARGIN),flow/power_recovery.tcl scripts/timing_summary.tcl $(layout_inputs) \
	  $< $(RECOVERY_ACTIVITY))

$(RECOVER)/$(DESIGN).odb: $(RECOVER)/inputs.sha
	$(recovery_corners) RECOVERY_ACTIVITY=$(RECOVERY_ACTIVITY) RECOVERY_ACTIVITY_SCOPE=$(RECOVERY_ACTIVITY_SCOPE) \
	  RECOVERY_SETUP_GUARD=$(RECOVERY_SETUP_GUARD) RECOVERY_REROUTE_MARGIN=$(RECOVERY_REROUTE_MARGIN) STAGE_DIR=$(RECOVER) STAGE_INPUT=$(ECO)/$(DESIGN).odb \
	  $(call layout,$(RECOVER),recover,flow/power_recovery.tcl)
	(echo "cells by flavour before the recovery"; $(call flavour_report,$(ECO)); echo; \
	  echo "cells by flavour after the recovery"; $(call flavour_report,$(RECOVER))) > $(RECOVER)/flavours.txt
	cat $(RECOVER)/recovery.txt $(RECOVER)/flavours.txt
else
LAYOUT_DB = $(ECO)
endif

# timing of the layout on extracted wires, in both modes
timing: $(TIMING)/timing.txt

mode_sdc = constraints/$(DESIGN)_$(1).sdc

$(TIMING)/inputs.sha: $(LAYOUT_DB)/$(DESIGN).odb FORCE
	$(call stamp,$@,timing $(FAST_LIBS) $(RCX_RULES),flow/timing.tcl scripts/clock_report.tcl scripts/timing_summary.tcl \
	  scripts/hold_report.tcl $(foreach mode,$(MODES),$(call mode_sdc,$(mode))) $(layout_inputs) $<)

$(TIMING)/timing.txt: $(TIMING)/inputs.sha
	rm -f $@.part
	for mode in $(MODES); do \
	  mkdir -p $(TIMING)/$$mode && \
	  $(corners) STAGE_SDC=$(call mode_sdc,$$mode) STAGE_DIR=$(TIMING)/$$mode STAGE_INPUT=$(LAYOUT_DB)/$(DESIGN).odb \
	    $(call layout,$(TIMING)/$$mode,timing,flow/timing.tcl) || exit 1; \
	  (echo "mode $$mode"; cat $(TIMING)/$$mode/timing.txt; echo) >> $@.part; \
	done
	mv $@.part $@
	cat $@

# hand-off layout: the DEF and netlist after the hold repair, the GDS with the kit's cell layouts merged in, and a picture
final: $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).png

gds: final

$(FINAL)/$(DESIGN).def: $(LAYOUT_DB)/$(DESIGN).odb
	mkdir -p $(FINAL)
	cp $(LAYOUT_DB)/$(DESIGN).v $(FINAL)/$(DESIGN).v
	cp $(LAYOUT_DB)/$(DESIGN).def $@

$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py --def $< --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --empty '$(GDS_EMPTY)' --out $@ > $(FINAL)/merge.log 2>&1 || (tail -20 $(FINAL)/merge.log; exit 1)
	tail -3 $(FINAL)/merge.log

$(FINAL)/$(DESIGN).png: $(FINAL)/$(DESIGN).def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(FINAL_PICTURE_WIDTH) \
	  openroad -exit -no_splash -threads $(NUM_THREADS) scripts/picture.tcl > $(FINAL)/picture.log 2>&1

layout: final timing

# a report script on one stage's database: make report STAGE=place REPORT_SCRIPT=FILE
report: $(BUILD)/$(STAGE)/$(DESIGN).odb
	$(if $(filter cts route eco recover,$(STAGE)),$(corners)) STAGE_DIR=$(BUILD)/$(STAGE) STAGE_INPUT=$< \
	  $(call layout,$(BUILD)/$(STAGE),report,$(REPORT_SCRIPT))

# Setup endpoints that a period 143.4 ps shorter on clk and 286.8 ps on lite_clk would fail, which is what the
# 1.25 GHz grade takes from sge's periods, in the functional mode as sign-off reads it.
SCREEN_PS = clk 143.4 lite_clk 286.8

slack-screen:
	SCREEN_PS="$(SCREEN_PS)" SCREEN_REPORT=$(BUILD)/$(STAGE)/slack_screen.txt STAGE_SDC=$(call mode_sdc,func) \
	  SCREEN_SPEF=$(if $(filter eco,$(STAGE)),$(ECO)/$(DESIGN).spef) $(MAKE) --no-print-directory report REPORT_SCRIPT=scripts/slack_screen.tcl
	cat $(BUILD)/$(STAGE)/slack_screen.txt

# how far the top may skew lite_clk against clk at the pins, from the routed layout's hold slack between them
cross-clock-bounds: $(TIMING)/timing.txt
	BOUNDS_SPEF_DIR=$(TIMING)/func BOUNDS_REPORT=$(TIMING)/cross_clock_bounds.txt STAGE_SDC=$(call mode_sdc,func) \
	  $(MAKE) --no-print-directory report STAGE=$(if $(POWER_RECOVERY),recover,eco) REPORT_SCRIPT=scripts/cross_clock_bounds.tcl
	cat $(TIMING)/cross_clock_bounds.txt

# equivalence of the placed netlist with the RTL, or at an ECO level of the final netlist with the patched RTL,
# with the stages of the level's own synthesis as hints
# The prover wants a real folder, with its inputs one folder below.
comma = ,
quoted_libs = $(subst ' ','$(comma) ',$(foreach lib,$(SLOW_LIBS),'$(lib)'))

equivalence: $(EQUIVALENCE_DIR)/passed

$(EQUIVALENCE_DIR)/inputs.sha: $(CHECK_PLACE)/$(DESIGN).odb $(SYNTH)/$(DESIGN).v FORCE
	$(call stamp,$@,$(SLOW_LIBS) $(SCAN_OUTPUTS),tools/equivalence_job.yaml.in scripts/drop_ports.py $(RTL_FILES) \
	  $(CHECK_PLACE)/$(DESIGN).v)

$(EQUIVALENCE_DIR)/passed: $(EQUIVALENCE_DIR)/inputs.sha
	rm -rf $(EQUIVALENCE_DIR)/in $@ && mkdir -p $(EQUIVALENCE_DIR)/in
	$(call reference,$(EQUIVALENCE_DIR)/in/reference.v,$(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(RTL_FILES)) > $(EQUIVALENCE_DIR)/reference.log 2>&1
	$(PYTHON) scripts/drop_ports.py $(CHECK_PLACE)/$(DESIGN).v $(EQUIVALENCE_DIR)/in/$(DESIGN).v $(SCAN_OUTPUTS)
	cp -r $(SYNTH)/stages $(EQUIVALENCE_DIR)/in/stages
	sed -e 's#@DESIGN@#$(DESIGN)#g' -e "s#@LIBLIST@#$(quoted_libs)#" -e 's#@THREADS@#$(NUM_THREADS)#' tools/equivalence_job.yaml.in > $(EQUIVALENCE_DIR)/job.yaml
	cd $(realpath $(EQUIVALENCE_DIR)) && $(call prove,job.yaml) > equivalence.log 2>&1 || (tail -20 equivalence.log; exit 1)
	tail -3 $(EQUIVALENCE_DIR)/equivalence.log
	touch $@

# sign-off's early checks on the placed DEF, or at an ECO level, which CI does not build to a layout, on the
# patched synthesis's netlist
ifeq ($(ECO_START_LEVEL),)
early: $(PLACE)/$(DESIGN).odb
	signoff run signoff/$(LEVEL).toml --early $(PLACE)/$(DESIGN).def
else
early: $(SYNTH)/$(DESIGN).v
	signoff run signoff/$(LEVEL).toml --early $<
endif

# placement by unit for the README, copied to doc/
picture: doc/$(LEVEL)_units.png

# The highlights need the viewer's own mode, which ends only where the script exits, so a time limit
# stops a script that fails before its end, and the picture must be there afterwards.
$(PLACE)/$(DESIGN)_units.png: $(PLACE)/$(DESIGN).odb scripts/unit_picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE)/$(DESIGN).def PICTURE_PNG=$@ PICTURE_WIDTH=480 \
	  $(if $(SPARE_TABLE),PICTURE_SPARES=$(SPARE_TABLE) )timeout 600 openroad -gui -no_splash -threads $(NUM_THREADS) scripts/unit_picture.tcl > $(PLACE)/picture.log 2>&1
	test -s $@ || (tail -20 $(PLACE)/picture.log; exit 1)
	grep 'cells named by unit' $(PLACE)/picture.log

doc/$(LEVEL)_units.png: $(PLACE)/$(DESIGN)_units.png
	cp $< $@

# wire lengths and setup slack of each MAC row on the placed layout
# The target builds no placement and measures the one in PLACE as it stands, so that it can be pointed at
# the copy of a released run.
.PHONY: row-wires

row-wires:
	rm -f $(PLACE)/row_wires.txt
	ROW_WIRES_DEF=$(PLACE)/$(DESIGN).def ROW_WIRES_SDC=$(FLOW_SDC) ROW_WIRES_REPORT=$(PLACE)/row_wires.txt \
	  openroad -exit -no_splash -threads 4 scripts/row_wires.tcl > $(PLACE)/row_wires.log 2>&1 \
	  || (tail -20 $(PLACE)/row_wires.log; exit 1)
	cat $(PLACE)/row_wires.txt

floorplan_check = $(PYTHON) scripts/check_floorplan.py --settings $(LEVEL_SETTINGS)
floorplan_lefs = --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# a level with spare cells is also held to its cluster table, and an ECO level's used spares only to place and clock
spare_options = $(if $(SPARE_TABLE), --spares $(SPARE_TABLE)$(if $(SPARE_USED), --spares-used $(SPARE_USED)))

check-floorplan: $(CHECK_PLACE)/$(DESIGN).odb
	$(floorplan_check) $(CHECK_PLACE)/$(DESIGN).def --start $(CHECK_START)/$(DESIGN).def $(floorplan_lefs)$(spare_options)

# the check must fail on a floorplan that breaks its rules, with settings that name no band for row 4,
# and name each rule that it breaks, and at a level with a least starting utilization also that one
check-floorplan-fails:
	mkdir -p $(BUILD)
	sed 's/^EXTRA_ROW_BAND = .*/EXTRA_ROW_BAND = east/' flow/settings.mk > $(BUILD)/bad_floorplan.mk
	$(PYTHON) scripts/check_floorplan.py --settings $(BUILD)/bad_floorplan.mk tests/cases/bad_floorplan.def \
	  --start tests/cases/bad_floorplan.def $(floorplan_lefs) > $(BUILD)/bad_floorplan.txt; test $$? -eq 1
	$(PYTHON) scripts/expect_lines.py $(BUILD)/bad_floorplan.txt tests/cases/bad_floorplan.expected
ifneq ($(MIN_START_UTILIZATION),)
	$(PYTHON) scripts/check_floorplan.py --settings $(LEVEL_SETTINGS) tests/cases/bad_floorplan.def \
	  --start tests/cases/bad_floorplan.def $(floorplan_lefs) > $(BUILD)/bad_utilization.txt; test $$? -eq 1
	sed 's/@LEAST@/$(MIN_START_UTILIZATION)/' tests/cases/bad_utilization.expected > $(BUILD)/bad_utilization.expected
	$(PYTHON) scripts/expect_lines.py $(BUILD)/bad_utilization.txt $(BUILD)/bad_utilization.expected
endif

# At a level with spare cells the check must fail on copies of the placed DEF and the table with the spine's clusters
# left out, one spare input untied and one spare flop out of its chain, each for its own rule.
ifneq ($(SPARE_TABLE),)
.PHONY: check-spares-fails

BAD_SPARES = $(BUILD)/bad_spares
bad_spares_check = $(floorplan_check) $(BAD_SPARES)/$(1).def --start $(CHECK_START)/$(DESIGN).def $(floorplan_lefs) \
	  --spares $(BAD_SPARES)/$(1).txt$(if $(SPARE_USED), --spares-used $(SPARE_USED)) > $(BAD_SPARES)/$(1).out; \
	  test $$? -eq 1
bad_spares_expect = sed -f $(BAD_SPARES)/names.sed tests/cases/bad_spares_$(1).expected > $(BAD_SPARES)/$(1).expected && \
	  $(PYTHON) scripts/expect_lines.py $(BAD_SPARES)/$(1).out $(BAD_SPARES)/$(1).expected

check-spares-fails: $(CHECK_PLACE)/$(DESIGN).odb
	rm -rf $(BAD_SPARES) && mkdir -p $(BAD_SPARES)
	$(PYTHON) tests/cases/break_spares.py $(CHECK_PLACE)/$(DESIGN).def $(SPARE_TABLE) $(BAD_SPARES)$(if $(SPARE_USED), --used $(SPARE_USED))
	$(call bad_spares_check,spine)
	$(call bad_spares_expect,spine)
	$(call bad_spares_check,untied)
	$(call bad_spares_expect,untied)
	$(call bad_spares_check,unchained)
	$(call bad_spares_expect,unchained)
endif

# continuous integration
# At an ECO level the sign-off reads the patched copy of the RTL and the bench.
# CI runs several of these side by side, each on a share of the cores.
CI_JOBS =

ci-signoff: $(RTL_FILES)
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants$(if $(CI_JOBS), -j $(CI_JOBS))

ci-flow: place equivalence check-floorplan check-floorplan-fails early

# the grade through placement, with its floorplan check and sign-off's early checks on its placed DEF
ci-grade:
	$(MAKE) --no-print-directory LEVEL=sge_1250 place check-floorplan early

# the cost-down derivative through placement, from its patched copy, with its floorplan check and the early checks
ci-compact:
	$(MAKE) --no-print-directory LEVEL=sge_compact place check-floorplan check-floorplan-fails early

# the base with spare cells through placement, with its floorplan, scan and spare check, that check's failing
# cases and the early checks
ci-spare:
	$(MAKE) --no-print-directory LEVEL=sge_spare place check-floorplan check-spares-fails early

# the power recovery level through placement, from its patched copy, with its floorplan check, the equivalence of
# its placed netlist and the early checks
ci-low-power:
	$(MAKE) --no-print-directory LEVEL=sge_low_power place check-floorplan equivalence early

clean:
	rm -rf $(BUILD) $(HANDOFF) $(CHECKS) build/bench

# bench
include tb/bench.mk

# a level built from a patched copy of the sources
ifneq ($(ECO_PATCHES),)
include flow/patched.mk
endif

# a functional ECO on the final database of another level
ifneq ($(ECO_START_LEVEL),)
include flow/eco.mk
endif

# the project's own sign-off checks
include checks/checks.mk

# register activity on the workload, by RTL register vector
include checks/activity.mk

# the finer gates of a level that adds its own, against the plan's opening rule
include checks/gate_enables.mk

# whole sign-off of every level, one after the other: every stage from the RTL to the hand-off views, the
# sign-off command, then the own checks
.PHONY: signoff-level handoff-level

signoff:
	@status=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level signoff-level || status=1; \
	done; $(MAKE) --no-print-directory check-released || status=1; exit $$status

# The eight levels of release 1.6 come out of every build with the final DEF and GDS that were released.
RELEASED_SUMS = runs/release_1_6.sha256

.PHONY: check-released

check-released:
	sha256sum --strict -c $(RELEASED_SUMS)

# The [frozen] table of an ECO level names what its ECO stage changed, so it is generated from the stage's lists
# and committed. The target writes it again into the build and fails where the committed table differs, and an
# ECO level's sign-off runs it first.
FROZEN_TABLE = $(CHECKS)/frozen/$(LEVEL).toml

.PHONY: frozen-table

frozen-table: $(ECO)/$(DESIGN).odb
	$(PYTHON) signoff/eco_frozen.py signoff/$(LEVEL).toml --lists $(ECO) --start $(ECO_START_BUILD)/final/$(DESIGN).def \
	  --start-level $(ECO_START_LEVEL) --section '$(ECO_PLAN_SECTION)' --tech-lef $(TECH_LEF) $(if $(ECO_METAL_ONLY),--metal-only) \
	  --out $(FROZEN_TABLE)
	diff -u signoff/$(LEVEL).toml $(FROZEN_TABLE) || { echo "signoff/$(LEVEL).toml differs from $(FROZEN_TABLE)"; exit 1; }

signoff-level: layout handoff-level
	status=0; $(if $(ECO_START_LEVEL),$(MAKE) --no-print-directory frozen-table || status=1;) \
	signoff run signoff/$(LEVEL).toml || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# hand-off views for chip integration, each level's files named after it
HANDOFF_WORK = $(BUILD)/handoff
HANDOFF_FILES = $(LEVEL).gds $(LEVEL).lef $(LEVEL)_ss.lib $(LEVEL)_ff.lib $(LEVEL).v $(LEVEL)_ss.spef \
	$(LEVEL)_ff.spef $(foreach mode,$(MODES),$(LEVEL)_$(mode).sdc) $(LEVEL)_views.sdc

.PHONY: handoff check-handoff-fails

handoff:
	@status=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level handoff-level || status=1; \
	done; exit $$status

handoff-level: $(HANDOFF)/$(LEVEL)_manifest.txt

# OpenROAD's write_timing_model counts the clock port's driving cell into every arc, which would make the views'
# clock arrivals later than the block's own, so the views are written from a copy without set_driving_cell.
# Every copy names the level's grade, since the chip's timer sets no SGE_GRADE.
grade_default = sed -E 's/^([[:space:]]*set grade) sge$$/\1 $(SGE_GRADE)/'

$(HANDOFF)/$(LEVEL)_views.sdc: $(call mode_sdc,func)
	mkdir -p $(HANDOFF)
	$(grade_default) $< | sed -E '/^[[:space:]]*set_driving_cell[[:space:]]/d' > $@
	! grep -n set_driving_cell $@

# one session for each corner, since a session with both corners can give the fast view the slow clock-to-output
handoff_inputs = $(FINAL)/$(DESIGN).def $(TIMING)/timing.txt $(HANDOFF)/$(LEVEL)_views.sdc flow/handoff.tcl
handoff_session = HANDOFF_DEF=$(FINAL)/$(DESIGN).def HANDOFF_SPEF=$(TIMING)/func/$(DESIGN)_$(1).spef \
	HANDOFF_SDC=$(HANDOFF)/$(LEVEL)_views.sdc $(call layout,$(HANDOFF_WORK),$(1),flow/handoff.tcl)

$(HANDOFF)/$(LEVEL)_ss.lib $(HANDOFF)/$(LEVEL).lef &: $(handoff_inputs)
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_CORNER=slow HANDOFF_LIB=$(HANDOFF)/$(LEVEL)_ss.lib HANDOFF_LEF=$(HANDOFF)/$(LEVEL).lef \
	  $(call handoff_session,slow)

$(HANDOFF)/$(LEVEL)_ff.lib: $(handoff_inputs)
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_CORNER=fast HANDOFF_LIB=$@ $(call handoff_session,fast)

# layout, netlist, parasitics and the mode constraints as the flow wrote them
$(HANDOFF)/$(LEVEL).gds: $(FINAL)/$(DESIGN).gds
	mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/$(LEVEL).v: $(FINAL)/$(DESIGN).def
	mkdir -p $(HANDOFF) && cp $(FINAL)/$(DESIGN).v $@

# Each corner's parasitics come from an extraction of its own in the timing stage. The kit ships one set of
# RC rules for both corners, so the two files are equal in their values.
$(HANDOFF)/$(LEVEL)_ss.spef: $(TIMING)/timing.txt
	mkdir -p $(HANDOFF) && cp $(TIMING)/func/$(DESIGN)_slow.spef $@

$(HANDOFF)/$(LEVEL)_ff.spef: $(TIMING)/timing.txt
	mkdir -p $(HANDOFF) && cp $(TIMING)/func/$(DESIGN)_fast.spef $@

$(HANDOFF)/$(LEVEL)_%.sdc: constraints/$(DESIGN)_%.sdc
	mkdir -p $(HANDOFF) && $(grade_default) $< > $@

# ports whose arcs in the timing views are compared with the routed timing, a few of each group
HANDOFF_TIMED_PORTS = s_axis_tdata[0] s_axis_tdata[127] s_axis_tuser[0] s_axis_tuser[1] s_axis_tlast s_axis_tvalid \
	s_axis_tready m_axis_tdata[0] m_axis_tdata[127] m_axis_tlast m_axis_tvalid m_axis_tready \
	s_axil_awaddr[2] s_axil_awvalid s_axil_wdata[0] s_axil_wstrb[0] s_axil_wvalid s_axil_bready s_axil_araddr[7] \
	s_axil_arvalid s_axil_rready s_axil_rdata[0] s_axil_rdata[31] s_axil_rvalid s_axil_bvalid s_axil_awready irq

# the abstract's pins against the layout's ports, each corner's parasitics, and the timing views' arcs in the
# timer against the routed timing at the same corner
handoff_check = $(PYTHON) scripts/check_handoff.py --top $(DESIGN) --def $(FINAL)/$(DESIGN).def \
	--netlist $(HANDOFF)/$(LEVEL).v --sdc $(HANDOFF)/$(LEVEL)_views.sdc --slow-libs $(SLOW_LIBS) \
	--fast-libs $(FAST_LIBS) --ports $(foreach port,$(HANDOFF_TIMED_PORTS),'$(port)') --threads $(NUM_THREADS)

# The views of every level name the cell sge, so the manifest gives each file's level and the value that the
# level's RTL puts in the ID register.
ID_SOURCE = $(filter %/sge_axil_regs.sv,$(RTL_FILES))
block_id = sed -n "s/^ *localparam logic \[31:0\] BLOCK_ID = 32'h\([0-9A-Fa-f]\{4\}\)_\([0-9A-Fa-f]\{4\}\);.*/0x\1\2/p" $(ID_SOURCE)

$(HANDOFF)/$(LEVEL)_manifest.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) scripts/check_handoff.py $(ID_SOURCE)
	$(handoff_check) --lef $(HANDOFF)/$(LEVEL).lef --slow-view $(HANDOFF)/$(LEVEL)_ss.lib \
	  --fast-view $(HANDOFF)/$(LEVEL)_ff.lib --slow-spef $(HANDOFF)/$(LEVEL)_ss.spef \
	  --fast-spef $(HANDOFF)/$(LEVEL)_ff.spef --work $(HANDOFF_WORK)/check > $(HANDOFF_WORK)/check.txt \
	  || (cat $(HANDOFF_WORK)/check.txt; exit 1)
	cat $(HANDOFF_WORK)/check.txt
	id=$$($(block_id)); test "$$(echo $$id | wc -w)" -eq 1 || { echo "no single BLOCK_ID in $(ID_SOURCE)"; exit 1; }; \
	(echo "file level id size sha256"; cd $(HANDOFF) && for file in $(HANDOFF_FILES); do \
	  echo "$$file $(LEVEL) $$id $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)"; done) > $@.part
	mv $@.part $@
	column -t $@

# The check must fail on views with a pin lost, turned or moved, the supply off M9, one setup arc optimistic and
# one clock-to-output too pessimistic, the slow times in the fast view, and fast parasitics that lack a net.
check-handoff-fails: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	rm -rf $(HANDOFF_WORK)/bad && mkdir -p $(HANDOFF_WORK)/bad
	$(PYTHON) tests/cases/break_handoff_views.py --lef $(HANDOFF)/$(LEVEL).lef $(HANDOFF_WORK)/bad/$(LEVEL).lef \
	  --slow-view $(HANDOFF)/$(LEVEL)_ss.lib $(HANDOFF_WORK)/bad/$(LEVEL)_ss.lib $(HANDOFF_WORK)/bad/$(LEVEL)_ff.lib \
	  --spef $(HANDOFF)/$(LEVEL)_ff.spef $(HANDOFF_WORK)/bad/$(LEVEL)_ff.spef
	$(handoff_check) --lef $(HANDOFF_WORK)/bad/$(LEVEL).lef --slow-view $(HANDOFF_WORK)/bad/$(LEVEL)_ss.lib \
	  --fast-view $(HANDOFF_WORK)/bad/$(LEVEL)_ff.lib --slow-spef $(HANDOFF)/$(LEVEL)_ss.spef \
	  --fast-spef $(HANDOFF_WORK)/bad/$(LEVEL)_ff.spef --work $(HANDOFF_WORK)/bad/check > $(HANDOFF_WORK)/bad/check.txt; \
	  test $$? -eq 1
	$(PYTHON) scripts/expect_lines.py $(HANDOFF_WORK)/bad/check.txt tests/cases/break_handoff_views.expected

# a grade's abstract against the released block's, and an ECO's against its start level's, in everything but the
# cell's name
ABSTRACT_REFERENCE ?= $(HANDOFF)/$(or $(ECO_START_LEVEL),sge).lef
ABSTRACT_CANDIDATE ?= $(HANDOFF)/$(LEVEL).lef
ABSTRACT_WORK = $(CHECKS)/abstracts

.PHONY: check-abstracts check-abstracts-fails

check-abstracts:
	$(PYTHON) scripts/compare_abstracts.py $(ABSTRACT_REFERENCE) $(ABSTRACT_CANDIDATE)

# the check must fail on a copy of the reference with one west pin moved by one M4 track
check-abstracts-fails:
	mkdir -p $(ABSTRACT_WORK)
	$(PYTHON) tests/cases/move_abstract_pin.py $(ABSTRACT_REFERENCE) $(ABSTRACT_WORK)/moved_pin.lef \
	  --pin s_axis_tvalid --offset 0.048
	$(PYTHON) scripts/compare_abstracts.py $(ABSTRACT_REFERENCE) $(ABSTRACT_WORK)/moved_pin.lef \
	  > $(ABSTRACT_WORK)/moved_pin.txt; test $$? -eq 1
	$(PYTHON) scripts/expect_lines.py $(ABSTRACT_WORK)/moved_pin.txt tests/cases/move_abstract_pin.expected

# the derivative's abstract against the released block's: its own size and pin positions, sge's edges, layers and
# order for the signal pins, and the supply pins on M9
ABSTRACT_EDGES_WORK = $(CHECKS)/abstract_edges

.PHONY: check-abstract-edges check-abstract-edges-fails

check-abstract-edges:
	$(PYTHON) scripts/compare_abstracts.py --same-edges-and-order $(HANDOFF)/sge.lef $(ABSTRACT_CANDIDATE)

# the check must fail on a copy of sge's abstract with two neighbouring west pins swapped, one west pin on the south
# edge, one on M5 and the ground pin on M8
check-abstract-edges-fails:
	mkdir -p $(ABSTRACT_EDGES_WORK)
	$(PYTHON) tests/cases/swap_abstract_pins.py $(HANDOFF)/sge.lef $(ABSTRACT_EDGES_WORK)/swapped_pins.lef \
	  --swap s_axis_tvalid s_axis_tready --move s_axis_tlast south 74.016 --layer 's_axis_tuser[1]' M5 --layer VSS M8
	$(PYTHON) scripts/compare_abstracts.py --same-edges-and-order $(HANDOFF)/sge.lef \
	  $(ABSTRACT_EDGES_WORK)/swapped_pins.lef > $(ABSTRACT_EDGES_WORK)/swapped_pins.txt; test $$? -eq 1
	$(PYTHON) scripts/expect_lines.py $(ABSTRACT_EDGES_WORK)/swapped_pins.txt tests/cases/swap_abstract_pins.expected
