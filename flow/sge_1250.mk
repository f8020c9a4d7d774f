# The 1.25 GHz grade takes the settings of sge and changes those below. Outline, macros' keep-outs, pins,
# supply mesh, scan and routing layers stay as in sge, so that the chip takes either grade in one place.
include flow/settings.mk

# design
SGE_GRADE = sge_1250
BUILD = build/sge_1250
HANDOFF = build/handoff
CHECKS = build/sge_1250/checks
BENCH_PERIOD_NS = 0.8

# synthesis
# LVT is the base flavour, and SLVT is offered for the paths that LVT cannot close.
SYNTH_VT_TAGS = L SL
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT_TAGS),$(foreach lib,$(call corner_libs,SS),$(if $(findstring _$(vt)VT_,$(lib)),$(lib)))) \
	$(MACRO_LIBS)

# floorplan
# Every signal pin stands where sge's floorplan put it.
PIN_SOURCE_LEVEL = sge
PIN_SOURCE_DEF = build/flow/floorplan/sge.def

# Each MAC row is guided to a stripe of its own within its band. In a band shared by rows 2, 3 and 4 the placer
# mixed them, and row 3's lanes ended up about 35 um from its funnel-shift registers.
ROW_GUIDES = row
