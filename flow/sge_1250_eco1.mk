# The functional ECO of the 1.25 GHz grade: the patch of sge_eco1 on sge_1250's final database. The patched RTL is
# synthesized with the grade's settings at 800 ps, and outline, pins, placement, clock tree and the wires of
# unchanged nets stay as in sge_1250. Only what differs from sge_eco1 is set here.
include flow/sge_1250.mk

# design
BUILD = build/sge_1250_eco1
CHECKS = build/sge_1250_eco1/checks

# An ECO level builds no floorplan, so it takes no pins from another level.
PIN_SOURCE_LEVEL =
PIN_SOURCE_DEF =

# patched copy of the RTL, bench and cases, from the same patches as sge_eco1
ECO_PATCHES = eco/rtl.patch
ECO_PATCHES += eco/bench.patch
PATCHED = $(BUILD)/patched
RTL_FILES = $(addprefix $(PATCHED)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# start database
ECO_START_LEVEL = sge_1250
ECO_START_BUILD = build/sge_1250
ECO_PLAN_SECTION = Functional ECO of the grade: level sge_1250_eco1

# clock leaves
# The guards of sge_eco1, applied to the grade's own tree; the shifts seen on the grade's layout are in its run.
ECO_LATE_GUARD = 1.0
ECO_EARLY_GUARD = 0.3

# hold padding
# The bounds that the integration notes quote for sge_1250 (Clocks): corner, launch, capture, ps.
ECO_CROSS_CLOCK_HOLD = fast clk lite_clk 17.9 fast lite_clk clk 23.5 slow clk lite_clk 49.6 slow lite_clk clk 69.5
