# The functional ECO of sge: the patched RTL is synthesized with sge's settings, and the patch is applied to
# sge's final database. Outline, pins, placement, clock tree and the wires of unchanged nets stay as in sge.
include flow/settings.mk

# design
BUILD = build/sge_eco1
CHECKS = build/sge_eco1/checks

# patched copy of the RTL, bench and cases
ECO_PATCHES = eco/rtl.patch
ECO_PATCHES += eco/bench.patch
PATCHED = $(BUILD)/patched
RTL_FILES = $(addprefix $(PATCHED)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# start database
ECO_START_LEVEL = sge
ECO_START_BUILD = build/flow
ECO_PLAN_SECTION = Functional ECO: level sge_eco1

# clock leaves
# A leaf is left out when one of its flops lies within the late guard of its clock's latest register or of a
# bound path's end, or within the early guard of the earliest, in ps. The margins come from the shifts seen on
# sge's layout (run 011).
ECO_LATE_GUARD = 1.0
ECO_EARLY_GUARD = 0.3

# hold padding
# The new paths between clk and lite_clk keep the hold slack that bounds the skew between the clocks at the pins
# in the integration notes (Clocks), so that the top's allowance for sge still holds: corner, launch, capture, ps.
ECO_CROSS_CLOCK_HOLD = fast clk lite_clk 24.4 fast lite_clk clk 21.2 slow clk lite_clk 56.9 slow lite_clk clk 89.9
