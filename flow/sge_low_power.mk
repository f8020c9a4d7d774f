# The power recovery: the function of sge_eco1 with finer clock gates, laid out anew with sge's settings, outline,
# pins and supply mesh, a clock tree built for power and a recovery stage on the routed database.
include flow/settings.mk

# design
BUILD = build/sge_low_power
CHECKS = build/sge_low_power/checks

# patched copy of the RTL, bench and cases: sge_eco1's patches, then the level's own gates
ECO_PATCHES = eco/rtl.patch
ECO_PATCHES += eco/bench.patch
LOW_POWER_PATCH = eco/low_power.patch
ECO_PATCHES += $(LOW_POWER_PATCH)
PATCHED = $(BUILD)/patched
RTL_FILES = $(addprefix $(PATCHED)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# placement
# Setup repair took the buffer of s_axis_tvalid out on the level's first layout, which left the port on logic.
KEEP_PORT_BUFFERS = 1
