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

# function
# A checker bound into the patched bench holds each new gate's enable to the plan's table, since the bench's own
# checks cannot see a gate held open.
GATE_ENABLE_CHECKER = tb/gate_enable_checks.sv

# floorplan
# The pin placer follows the netlist, so every signal pin is taken from sge's floorplan, as at the grade.
PIN_SOURCE_LEVEL = sge
PIN_SOURCE_DEF = build/flow/floorplan/sge.def

# placement
# Setup repair took the buffer of s_axis_tvalid out on the level's first layout, which left the port on logic.
KEEP_PORT_BUFFERS = 1

# clock tree
# The tree builder sizes its leaves for a slew well below the limit. Each leaf that drives registers alone then takes
# the smallest buffer that keeps its registers within 54 ps at the slow corner on estimated wires, below the limit of
# 60 ps at that corner once routed, and no register later than the latest of its clock.
CLOCK_LEAF_RESIZE = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
CLOCK_LEAF_SLEW = 54
CLOCK_LEAF_MARGIN = 0

# power recovery
# A stage after the last hold repair downsizes cells and moves them to RVT where the slack allows, judged with the
# workload's activity on the hold-repaired netlist.
POWER_RECOVERY = 1
