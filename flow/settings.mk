# design
DESIGN = sge
NUM_THREADS = 8
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_SDC = constraints/sge_func.sdc

# kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACROS = fakeram7_256x32 fakeram_256x64 fakeram_256x128
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# threshold flavours, LVT first since it gives the registers and clock buffers
VT_TAGS = L R SL
CELL_LEFS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs = $(foreach vt,$(VT_TAGS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
SLOW_LIBS = $(call corner_libs,SS) $(MACRO_LIBS)
FAST_LIBS = $(call corner_libs,FF) $(MACRO_LIBS)
RC_TCL = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLVT_MAX_SHARE = 35

# synthesis
# Plain flops only: DFFHQx4 has no scan twin, and the scan flops are swapped in after the floorplan.
SYNTH_LIBS = $(SLOW_LIBS)
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* DLL* DHL*
TIE_HIGH = TIEHIx1_ASAP7_75t_L H
TIE_LOW = TIELOx1_ASAP7_75t_L L

# floorplan
CORE_UTILIZATION = 46
CORE_MARGIN = 2.16
# core width and height in um, as derived at RTL freeze from the five-row netlist at 46%
FROZEN_CORE = 164.592 164.160
MACRO_HALO = 2.16
PIN_CHANNEL = 10
PORT_STRIP = 12
SPINE_WIDTH = 30
# The fifth row goes in the south band, because placed there its longest wire to the spine or to
# write-back is a third shorter than in the north band and the placed setup slack is better.
EXTRA_ROW_BAND = south
PIN_LAYER_HORIZONTAL = M4
PIN_LAYER_VERTICAL = M5
TAP_CELL = TAPCELL_ASAP7_75t_L
TAP_DISTANCE = 25
PINS_WEST = s_axis_*
PINS_EAST = m_axis_*
PINS_NORTH = s_axil_* irq lite_clk lite_rst_n
PINS_SOUTH = clk rst_n scan_*

# layout cells and routing layers
PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* DHL*
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7
SUPPLY_LAYERS = M8 M9

# power grid
# The M5 to M6 vias have two cuts each, so M6 straps at half the M5 pitch share the current of the rows,
# and M7 straps at the M5 pitch keep the M6 runs short. M8 and M9 carry no signals, so the mesh is as
# dense as the M7 straps, and each M8 stripe meets a pin on M9 within 5.4 um.
RAIL_WIDTH = 0.018
STRAP_PITCH_M5 = 10.8
STRAP_PITCH_M6 = 5.4
STRAP_PITCH_M7 = 10.8
MESH_PITCH = 10.8
MESH_WIDTH = 1.6

# scan
SCAN_CHAINS = 8
SCAN_FLOPS = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3 DFFLQNx1:SDFLx1 DFFLQNx2:SDFLx2 DFFLQNx3:SDFLx3
LOCKUP_CELL = DLLx1_ASAP7_75t_L
SCAN_OUTPUTS = scan_out
SCAN_EXCLUDE = u_core_reset_sync u_lite_reset_sync

# placement
PLACE_DENSITY = 0.62

# clock tree, timed at the slow and fast corners from here on
TIMING_CORNERS = slow fast
CLOCK_PORT = clk
ROOT_GATE = u_engine_gate
BALANCED_CLOCKS = lite_clk
CLOCK_WIRE_LAYER = M5
CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CLOCK_MAX_SKEW = 30
# The slew limit at the registers is sign-off's at the typical corner, and the tree meets it at the slow one.
CLOCK_MAX_SLEW = 60
# Hold is repaired on estimated wires after the tree, and last on the routed layout with extracted wires.
# The first margin covers most of what extraction takes from the estimates (3.4 ps or less at 95% of the
# ends near a miss). The last covers the difference to sign-off's extraction (up to 1.2 ps) and leaves the
# top about 5 ps for the hold that flat timing there can take from a block.
HOLD_MARGIN = 5
ECO_HOLD_MARGIN = 6

# routing and filler cells
FILL_CELLS = $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# timing of the routed layout, in each mode of the constraints
MODES = func shift

# The kit ships no layout of its SRAMs, so they stay empty in the GDS.
GDS_EMPTY = fakeram.*
FINAL_PICTURE_WIDTH = 480
