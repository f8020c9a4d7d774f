# The metal-only ECO of sge_spare: the change of sge_eco1 made on sge_spare's final database with its spare cells
# alone. Every cell, tap, tie and filler of sge_spare keeps its place and master, and only the wires of the changed
# nets are new.
include flow/settings.mk

# design
BUILD = build/sge_spare_eco1
CHECKS = build/sge_spare_eco1/checks

# patched copy of the RTL, bench and cases, from the same patches as sge_eco1
ECO_PATCHES = eco/rtl.patch
ECO_PATCHES += eco/bench.patch
PATCHED = $(BUILD)/patched
RTL_FILES = $(addprefix $(PATCHED)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# start database
ECO_START_LEVEL = sge_spare
ECO_START_BUILD = build/sge_spare
ECO_PLAN_SECTION = Metal-only ECO: level sge_spare_eco1

# metal only
# The new logic is mapped onto the spare cells' types alone and bound to free spares of the start layout within
# the reach, in um of Manhattan distance from the centre of the pins that each one connects.
ECO_METAL_ONLY = 1
ECO_SPARE_TABLE = $(ECO_START_BUILD)/place/spare_clusters.txt
ECO_SPARE_REACH = 30
SPARE_SYNTH_CELLS = INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
SPARE_SYNTH_CELLS += XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R

# the floorplan and spare check holds the spares that the fix took to their place, master, chain and clock alone
SPARE_TABLE = $(ECO_SPARE_TABLE)
SPARE_USED = $(ECO)/used_spares.txt

# clock leaves
# The guards of sge_eco1. A spare flop is already a sink of its clock's tree and no sink joins a leaf, so the guards
# only mark, in the stage's report, a chosen spare flop near its clock's earliest or latest register.
ECO_LATE_GUARD = 1.0
ECO_EARLY_GUARD = 0.3

# hold padding, with spare buffers only
# The bounds that the integration notes quote for sge_spare (Clocks): corner, launch, capture, ps.
ECO_CROSS_CLOCK_HOLD = fast clk lite_clk 28.7 fast lite_clk clk 23.6 slow clk lite_clk 67.9 slow lite_clk clk 69.6
