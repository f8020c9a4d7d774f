# The cost-down derivative: the function of sge_eco1, synthesized with sge's settings at 943.4 ps and laid out
# anew in an outline for 60% starting utilization. Clocks, modes, constraints, scan and routing layers are sge's.
include flow/settings.mk

# design
BUILD = build/sge_compact
CHECKS = build/sge_compact/checks

# patched copy of the RTL, bench and cases, from the same patches as sge_eco1
ECO_PATCHES = eco/rtl.patch
ECO_PATCHES += eco/bench.patch
PATCHED = $(BUILD)/patched
RTL_FILES = $(addprefix $(PATCHED)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# floorplan
FLOORPLAN_SCRIPT = flow/floorplan_compact.tcl
CORE_UTILIZATION = 60
MIN_START_UTILIZATION = 59.5
# core width and height in um, as derived at the level's first floorplan from its scan-inserted netlist at 60%
# (6,865.4 um2 of cells and 5,617.9 um2 of macros, 59.78% after the rounding to the steps)
FROZEN_CORE = 144.288 144.720

# Every signal pin keeps sge's edge, layer and order, spread over the shorter edges.
PIN_SOURCE_LEVEL = sge
PIN_SOURCE_DEF = build/flow/floorplan/sge.def

# Reserved widths, derived in the plan (Cost-down derivative: level sge_compact, Floorplan). The regions between
# them are sized by the floorplan script from their cells' area at REGION_FILL.
PIN_CHANNEL = 3.024
PORT_STRIP_WEST = 4.32
PORT_STRIP_EAST = 4.32
REGION_FILL = 0.65

# power grid
# M5 straps at half sge's pitch, so that no rail runs more than 5.4 um from a strap, also where the core straps
# stop at a macro's keep-out and a row segment is fed from one end only.
STRAP_PITCH_M5 = 5.4

# own checks
# The abstract has its own size and pin positions, and is held to sge's edges, layers and pin order.
ABSTRACT_COMPARISON = edges
