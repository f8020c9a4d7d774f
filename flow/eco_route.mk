# the placed patch and its lists, one name a line
ECO_PLACE_DIR ?= $(BUILD)/eco_place
ECO_LISTS = changed_nets.txt new_cells.txt removed_cells.txt new_clock_sinks.txt removed_nets.txt
ECO_ROUTE = $(BUILD)/eco_route
ECO_PAD = $(BUILD)/eco_pad
ECO_START_DEF = $(ECO_START_DB:.odb=.def)

# hold padding
# The targets between clk and lite_clk, ECO_CROSS_CLOCK_HOLD, are the level's settings.
PAD_BUFFER = BUFx2_ASAP7_75t_R
# first guess of one delay cell's delay at each corner, in ps; each round measures again and adds what is short
PAD_DELAY = slow 40 fast 18
PAD_ROUNDS = 3

export ECO_CROSS_CLOCK_HOLD PAD_BUFFER PAD_DELAY MODES

.PHONY: eco-route eco-pad check-held-nets-fails

# the spacing rule of the changed signal nets on the clock layers while they are routed
ECO_ROUTE_RULE = eco_spacing

# Only the listed nets are routed, in a session in which every other net is held as special wiring. Their entries
# are then copied into the stage's DEF, which becomes its database.
route_held = rm -rf $(1)/scratch $(1)/spliced.def && mkdir -p $(1)/scratch && \
	{ STAGE_DIR=$(1)/scratch ROUTE_DEF=$(2) ROUTE_NETS=$(3) ECO_ROUTE_RULE=$(ECO_ROUTE_RULE) \
	  $(call layout,$(1)/scratch,route,flow/eco_route.tcl); } && \
	$(PYTHON) scripts/splice_nets.py --base $(2) --routed $(1)/scratch/routed.def \
	  --nets $(1)/scratch/routed_nets.txt --drop-rule $(ECO_ROUTE_RULE) --out $(1)/spliced.def && \
	{ STAGE_DIR=$(1) STAGE_DEF=$(1)/spliced.def $(call layout,$(1),load,flow/eco_load.tcl); }

# every net outside the changed list as in the start level's DEF
held_nets = $(PYTHON) scripts/compare_nets.py $(ECO_START_DEF) $(1)/$(DESIGN).def --changed $(1)/changed_nets.txt \
	--removed $(1)/removed_nets.txt --cells $(1)/new_cells.txt $(1)/removed_cells.txt > $(1)/held_nets.txt \
	|| (cat $(1)/held_nets.txt; exit 1)

route_scripts = flow/eco_route.tcl flow/eco_load.tcl scripts/splice_nets.py scripts/def_nets.py scripts/compare_nets.py

# changed nets routed
eco-route: $(ECO_ROUTE)/$(DESIGN).odb

$(ECO_ROUTE)/inputs.sha: $(ECO_PLACE_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$@,eco-route $(SLOW_LIBS) $(ECO_ROUTE_RULE),$(route_scripts) $(layout_inputs) $(ECO_PLACE_DIR)/$(DESIGN).def \
	  $(addprefix $(ECO_PLACE_DIR)/,$(ECO_LISTS)) $(ECO_START_DEF))

$(ECO_ROUTE)/$(DESIGN).odb: $(ECO_ROUTE)/inputs.sha
	cp $(addprefix $(ECO_PLACE_DIR)/,$(ECO_LISTS)) $(ECO_ROUTE)/
	$(call route_held,$(ECO_ROUTE),$(ECO_PLACE_DIR)/$(DESIGN).def,$(ECO_ROUTE)/changed_nets.txt)
	$(call held_nets,$(ECO_ROUTE))
	cat $(ECO_ROUTE)/route.txt $(ECO_ROUTE)/held_nets.txt

# Hold padding in rounds: each measures hold in both modes at both corners on extracted wires, puts delay cells
# where an end that the change reaches is short, and routes their nets. The last round only measures.
eco-pad: $(ECO_PAD)/$(DESIGN).odb

$(ECO_PAD)/inputs.sha: $(ECO_ROUTE)/$(DESIGN).odb FORCE
	$(call stamp,$@,eco-pad $(FAST_LIBS) $(RCX_RULES) $(ECO_HOLD_MARGIN) $(ECO_CROSS_CLOCK_HOLD) $(PAD_BUFFER) \
	  $(PAD_DELAY) $(PAD_ROUNDS) $(MODES),flow/eco_pad.tcl scripts/timing_summary.tcl $(route_scripts) \
	  $(foreach mode,$(MODES),$(call mode_sdc,$(mode))) $(layout_inputs) $< $(addprefix $(ECO_ROUTE)/,$(ECO_LISTS)) \
	  $(ECO_SPARE_PAD_INPUTS))

pad_lists = PAD_CHANGED_NETS=$(1)/changed_nets.txt PAD_NEW_CELLS=$(1)/new_cells.txt PAD_REMOVED_CELLS=$(1)/removed_cells.txt \
	PAD_CLOCK_SINKS=$(1)/new_clock_sinks.txt PAD_REMOVED_NETS=$(1)/removed_nets.txt

$(ECO_PAD)/$(DESIGN).odb: $(ECO_PAD)/inputs.sha
	rm -rf $(ECO_PAD)/round_* $(ECO_PAD)/last
	input=$(ECO_ROUTE); \
	for round in $$(seq $(PAD_ROUNDS)) last; do \
	  dir=$(ECO_PAD)/round_$$round; \
	  for mode in $(MODES); do \
	    mkdir -p $$dir/$$mode; \
	    $(corners) STAGE_SDC=$(call mode_sdc,$$mode) STAGE_DIR=$$dir/$$mode STAGE_INPUT=$$input/$(DESIGN).odb \
	      PAD_STEP=measure PAD_MODE=$$mode $(call pad_lists,$$input) \
	      $(call layout,$$dir/$$mode,measure,flow/eco_pad.tcl) || exit 1; \
	  done; \
	  PAD_TABLES="$(foreach mode,$(MODES),$$dir/$(mode)/hold.txt)" STAGE_DIR=$$dir STAGE_INPUT=$$input/$(DESIGN).odb \
	    PAD_STEP=insert $(call pad_lists,$$input) $(call layout,$$dir,insert,flow/eco_pad.tcl) || exit 1; \
	  cat $$dir/pad.txt; \
	  test -f $$dir/padded.def || break; \
	  if [ $$round = last ]; then echo "eco-pad: hold still short after $(PAD_ROUNDS) rounds"; exit 1; fi; \
	  $(call route_held,$$dir,$$dir/padded.def,$$dir/route_nets.txt) || exit 1; \
	  $(call held_nets,$$dir) || exit 1; \
	  input=$$dir; \
	done; \
	ln -sfn $$(basename $$dir) $(ECO_PAD)/last && \
	cp $(addprefix $$input/,$(ECO_LISTS)) $$input/$(DESIGN).def $$input/$(DESIGN).v $(ECO_PAD)/ && \
	cp $$input/$(DESIGN).odb $@

# final stage of the level: filler, supplies, and the lists that the sign-off's frozen exceptions name
eco: $(ECO)/$(DESIGN).odb

$(ECO)/inputs.sha: $(ECO_PAD)/$(DESIGN).odb FORCE
	$(call stamp,$@,eco $(FILL_CELLS) $(MODES),flow/eco_final.tcl scripts/compare_nets.py scripts/def_nets.py \
	  $(layout_inputs) $< $(addprefix $(ECO_PAD)/,$(ECO_LISTS)))

$(ECO)/$(DESIGN).odb: $(ECO)/inputs.sha
	cp $(addprefix $(ECO_PAD)/,$(ECO_LISTS)) $(ECO)/
	ECO_START_TIMING=$(ECO_START_BUILD)/timing/timing.txt PAD_FIRST=$(ECO_PAD)/round_1 PAD_LAST=$(ECO_PAD)/last \
	  STAGE_DIR=$(ECO) STAGE_INPUT=$(ECO_PAD)/$(DESIGN).odb $(call layout,$(ECO),final,flow/eco_final.tcl)
	$(call held_nets,$(ECO))
	cat $(ECO)/held_nets.txt $(ECO)/eco.txt

# The comparison must fail on a copy of the final DEF in which one held signal net and one held clock net each
# have a wire moved by one track.
check-held-nets-fails: $(ECO)/$(DESIGN).odb
	mkdir -p $(ECO)/bad
	$(PYTHON) tests/cases/move_held_wire.py $(ECO)/$(DESIGN).def $(ECO)/bad/$(DESIGN).def --changed $(ECO)/changed_nets.txt
	$(PYTHON) scripts/compare_nets.py $(ECO_START_DEF) $(ECO)/bad/$(DESIGN).def --changed $(ECO)/changed_nets.txt \
	  --removed $(ECO)/removed_nets.txt --cells $(ECO)/new_cells.txt $(ECO)/removed_cells.txt \
	  > $(ECO)/bad/held_nets.txt; test $$? -eq 1
	$(PYTHON) scripts/expect_lines.py $(ECO)/bad/held_nets.txt tests/cases/move_held_wire.expected

# clock insertion delays and skew bounds between the clocks of the level's routed layout, against the figures that
# the integration notes give for the start level
# The bounds are measured in this recipe, because the cross-clock-bounds target makes its own make call, which would
# not keep an -o given to this one and could rebuild the patch stages and the start level.
.PHONY: eco-clock-report

eco-clock-report: $(CHECKS)/clock_insertion/$(LEVEL)_views.sdc $(TIMING)/timing.txt
	$(corners) BOUNDS_SPEF_DIR=$(TIMING)/func BOUNDS_REPORT=$(TIMING)/cross_clock_bounds.txt \
	  STAGE_SDC=$(call mode_sdc,func) STAGE_DIR=$(ECO) STAGE_INPUT=$(ECO)/$(DESIGN).odb \
	  $(call layout,$(ECO),bounds,scripts/cross_clock_bounds.tcl)
	@echo "level $(LEVEL): hold slack between the clocks, which bounds the skew that the top may allow"
	@cat $(TIMING)/cross_clock_bounds.txt
	@echo "start level $(ECO_START_LEVEL) (corner, launch, capture, ps): $(ECO_CROSS_CLOCK_HOLD)"
	$(insertion_check) --quoted-level $(ECO_START_LEVEL) --notes doc/integration.rst \
	  --work $(CHECKS)/clock_insertion/$(LEVEL)_against_$(ECO_START_LEVEL)
