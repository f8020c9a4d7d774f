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
