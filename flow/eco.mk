# the start level's final database, built with its own settings alone
ECO_START_DB = $(ECO_START_BUILD)/eco/$(DESIGN).odb

# The start level keeps its own RTL and thread count, so neither this level's RTL_FILES nor a command line reaches it.
$(ECO_START_DB): MAKEOVERRIDES =
$(ECO_START_DB): FORCE
	env -u RTL_FILES -u NUM_THREADS $(MAKE) --no-print-directory LEVEL=$(ECO_START_LEVEL) layout

# functional patch: the fan-in cones of the changed and new registers, copied from the patched synthesis into the
# start database, and the gates that then drive nothing removed
ECO_PATCH = $(BUILD)/eco_patch
ECO_START_NETLIST = $(ECO_START_DB:.odb=.v)
ECO_PATCH_NETLIST = $(SYNTH)/$(DESIGN).v
ECO_PATCH_OPTIONS =
ECO_SPARE_INPUTS =
ECO_SPARE_FLOP_INPUTS =
ECO_SPARE_PAD_INPUTS =

# metal only: the cones come from a second synthesis of the patched copy onto the spare cells' types, and each new
# gate and register is bound to a free spare of the start layout, so that no cell is added or removed
ifneq ($(ECO_METAL_ONLY),)
SPARE_SYNTH = $(BUILD)/spare_synth
ECO_PATCH_NETLIST = $(SPARE_SYNTH)/$(DESIGN).v
ECO_PATCH_OPTIONS = --spares $(ECO_SPARE_TABLE)
ECO_SPARE_INPUTS = $(ECO_SPARE_TABLE) flow/eco_spares.tcl
ECO_SPARE_FLOP_INPUTS = flow/eco_spare_flops.tcl $(ECO_PATCH)/register_spares.txt
ECO_SPARE_PAD_INPUTS = flow/eco_spare_pad.tcl $(ECO_SPARE_TABLE)

export ECO_METAL_ONLY ECO_SPARE_TABLE ECO_SPARE_REACH SPARE_SYNTH_CELLS

# the normal synthesis of the patched copy stays the reference for equivalence
$(ECO_PATCH)/inputs.sha: $(SYNTH)/$(DESIGN).v

$(SPARE_SYNTH)/inputs.sha: $(PATCHED)/applied FORCE
	$(call stamp,$@,$(SYNTH_LIBS) $(SPARE_SYNTH_CELLS) $(TIE_HIGH) $(TIE_LOW),tools/spare_synth.tcl $(RTL_FILES) $(FLOW_SDC))

$(SPARE_SYNTH)/$(DESIGN).v: $(SPARE_SYNTH)/inputs.sha
	SYNTH_DIR=$(SPARE_SYNTH) $(call synthesize_spares,$(SPARE_SYNTH)) > $(SPARE_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(SPARE_SYNTH)/synth.log; exit 1)
	cat $(SPARE_SYNTH)/cells.txt

.PHONY: spare-synth spare-trial

spare-synth: $(SPARE_SYNTH)/$(DESIGN).v

# The spare plan tried once on the start level's placed database: the patch found against its placed netlist and
# bound to its spares, with the count by type of the spares that the change needs and of the free ones in reach.
SPARE_TRIAL = $(BUILD)/spare_trial
SPARE_TRIAL_START = $(ECO_START_BUILD)/place/$(DESIGN)

spare-trial: $(ECO_PATCH_NETLIST)
	mkdir -p $(SPARE_TRIAL)
	$(PYTHON) scripts/eco_patch.py --patched $(ECO_PATCH_NETLIST) --start $(SPARE_TRIAL_START).v --libs $(SLOW_LIBS) \
	  --scan-flops "$(SCAN_FLOPS)" --hold scan_en=0 --skip-outputs $(SCAN_OUTPUTS) $(ECO_PATCH_OPTIONS) \
	  --tcl $(SPARE_TRIAL)/edit.tcl --report $(SPARE_TRIAL)/cones.txt
	ECO_SPARE_TRIAL=1 ECO_EDIT=$(SPARE_TRIAL)/edit.tcl STAGE_DIR=$(SPARE_TRIAL) STAGE_INPUT=$(SPARE_TRIAL_START).odb \
	  $(call layout,$(SPARE_TRIAL),eco_patch,flow/eco_patch.tcl)
	cat $(SPARE_TRIAL)/cones.txt $(SPARE_TRIAL)/trial.txt
endif

.PHONY: eco-patch

eco-patch: $(ECO_PATCH)/$(DESIGN).odb

$(ECO_PATCH)/inputs.sha: $(ECO_PATCH_NETLIST) $(ECO_START_DB) FORCE
	$(call stamp,$@,eco_patch $(SLOW_LIBS) $(SCAN_FLOPS) $(SCAN_OUTPUTS)$(if $(ECO_METAL_ONLY), spares $(ECO_SPARE_REACH)),scripts/eco_patch.py flow/eco_patch.tcl \
	  $(layout_inputs) $(ECO_PATCH_NETLIST) $(ECO_START_DB) $(ECO_START_NETLIST) $(ECO_SPARE_INPUTS))

$(ECO_PATCH)/$(DESIGN).odb: $(ECO_PATCH)/inputs.sha
	$(PYTHON) scripts/eco_patch.py --patched $(ECO_PATCH_NETLIST) --start $(ECO_START_NETLIST) --libs $(SLOW_LIBS) \
	  --scan-flops "$(SCAN_FLOPS)" --hold scan_en=0 --skip-outputs $(SCAN_OUTPUTS) $(ECO_PATCH_OPTIONS) \
	  --tcl $(ECO_PATCH)/edit.tcl --report $(ECO_PATCH)/cones.txt
	ECO_EDIT=$(ECO_PATCH)/edit.tcl STAGE_DIR=$(ECO_PATCH) STAGE_INPUT=$(ECO_START_DB) \
	  $(call layout,$(ECO_PATCH),eco_patch,flow/eco_patch.tcl)
	cat $(ECO_PATCH)/cones.txt

# scan and clock of the new flops: each joins the nearest chain on its own clock branch, and a leaf of its own
# clock chosen by its arrival
ECO_HOOKUP = $(BUILD)/eco_hookup
ECO_START_SPEF = $(ECO_START_DB:.odb=.spef)
ECO_START_CHAINS = $(ECO_START_BUILD)/place/scan_chains.txt

export ECO_LATE_GUARD ECO_EARLY_GUARD

.PHONY: eco-hookup

eco-hookup: $(ECO_HOOKUP)/$(DESIGN).odb

$(ECO_HOOKUP)/inputs.sha: $(ECO_PATCH)/$(DESIGN).odb FORCE
	$(call stamp,$@,eco_hookup $(FAST_LIBS) $(SCAN_CHAINS) $(ECO_LATE_GUARD) $(ECO_EARLY_GUARD),flow/eco_hookup.tcl scripts/clock_report.tcl \
	  $(layout_inputs) $< $(ECO_PATCH)/new_registers.txt $(ECO_START_SPEF) $(ECO_START_CHAINS) $(ECO_SPARE_FLOP_INPUTS))

$(ECO_HOOKUP)/$(DESIGN).odb: $(ECO_HOOKUP)/inputs.sha
	$(corners) ECO_PATCH_DIR=$(ECO_PATCH) ECO_START_SPEF=$(ECO_START_SPEF) ECO_START_CHAINS=$(ECO_START_CHAINS) \
	  STAGE_DIR=$(ECO_HOOKUP) STAGE_INPUT=$(ECO_PATCH)/$(DESIGN).odb $(call layout,$(ECO_HOOKUP),eco_hookup,flow/eco_hookup.tcl)
	cat $(ECO_HOOKUP)/hookup.txt

# legal places for the new cells with every start cell locked, and the lists of what the patch changed
ECO_PLACE = $(BUILD)/eco_place
eco_lists = $(ECO_PATCH)/new_cells.txt $(ECO_PATCH)/removed_cells.txt $(ECO_PATCH)/removed_nets.txt \
	$(ECO_PATCH)/changed_nets.txt $(ECO_PATCH)/cones.txt $(ECO_HOOKUP)/changed_nets.txt \
	$(ECO_HOOKUP)/new_clock_sinks.txt $(ECO_HOOKUP)/scan_chains.txt $(ECO_HOOKUP)/hookup.txt
ifneq ($(ECO_METAL_ONLY),)
eco_lists += flow/eco_spare_place.tcl $(ECO_PATCH)/spares_used.txt $(ECO_PATCH)/dead_gates.txt $(ECO_HOOKUP)/spare_flops.txt
endif

.PHONY: eco-place

eco-place: $(ECO_PLACE)/$(DESIGN).odb

$(ECO_PLACE)/inputs.sha: $(ECO_HOOKUP)/$(DESIGN).odb FORCE
	$(call stamp,$@,eco_place,flow/eco_place.tcl $(layout_inputs) $< $(eco_lists))

$(ECO_PLACE)/$(DESIGN).odb: $(ECO_PLACE)/inputs.sha
	ECO_PATCH_DIR=$(ECO_PATCH) ECO_HOOKUP_DIR=$(ECO_HOOKUP) STAGE_DIR=$(ECO_PLACE) STAGE_INPUT=$(ECO_HOOKUP)/$(DESIGN).odb \
	  $(call layout,$(ECO_PLACE),eco_place,flow/eco_place.tcl)
	cat $(ECO_PLACE)/patch.txt

# routing of the changed nets, hold padding and the final stage
include flow/eco_route.mk

# the spares that a metal-only fix takes, passed on with the other lists
ifneq ($(ECO_METAL_ONLY),)
ECO_LISTS += used_spares.txt
endif
