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

.PHONY: eco-patch

eco-patch: $(ECO_PATCH)/$(DESIGN).odb

$(ECO_PATCH)/inputs.sha: $(SYNTH)/$(DESIGN).v $(ECO_START_DB) FORCE
	$(call stamp,$@,eco_patch $(SLOW_LIBS) $(SCAN_FLOPS) $(SCAN_OUTPUTS),scripts/eco_patch.py flow/eco_patch.tcl \
	  $(layout_inputs) $(SYNTH)/$(DESIGN).v $(ECO_START_DB) $(ECO_START_NETLIST))

$(ECO_PATCH)/$(DESIGN).odb: $(ECO_PATCH)/inputs.sha
	$(PYTHON) scripts/eco_patch.py --patched $(SYNTH)/$(DESIGN).v --start $(ECO_START_NETLIST) --libs $(SLOW_LIBS) \
	  --scan-flops "$(SCAN_FLOPS)" --hold scan_en=0 --skip-outputs $(SCAN_OUTPUTS) \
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
	  $(layout_inputs) $< $(ECO_PATCH)/new_registers.txt $(ECO_START_SPEF) $(ECO_START_CHAINS))

$(ECO_HOOKUP)/$(DESIGN).odb: $(ECO_HOOKUP)/inputs.sha
	$(corners) ECO_PATCH_DIR=$(ECO_PATCH) ECO_START_SPEF=$(ECO_START_SPEF) ECO_START_CHAINS=$(ECO_START_CHAINS) \
	  STAGE_DIR=$(ECO_HOOKUP) STAGE_INPUT=$(ECO_PATCH)/$(DESIGN).odb $(call layout,$(ECO_HOOKUP),eco_hookup,flow/eco_hookup.tcl)
	cat $(ECO_HOOKUP)/hookup.txt

# legal places for the new cells with every start cell locked, and the lists of what the patch changed
ECO_PLACE = $(BUILD)/eco_place
eco_lists = $(ECO_PATCH)/new_cells.txt $(ECO_PATCH)/removed_cells.txt $(ECO_PATCH)/removed_nets.txt \
	$(ECO_PATCH)/changed_nets.txt $(ECO_PATCH)/cones.txt $(ECO_HOOKUP)/changed_nets.txt \
	$(ECO_HOOKUP)/new_clock_sinks.txt $(ECO_HOOKUP)/scan_chains.txt $(ECO_HOOKUP)/hookup.txt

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
