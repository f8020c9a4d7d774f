# sge laid out again with spare cells: sge's RTL, constraints, outline, pins, floorplan, grid and clock structure,
# with clusters of spare gates and flops placed by region after the first global placement
include flow/settings.mk

# design
BUILD = build/sge_spare
CHECKS = build/sge_spare/checks

# spare cells
# A 20 um grid leaves every site within 20 um Manhattan distance of a cluster, and a metal-only fix binds a new
# gate to a spare within 30 um of its pins, the reach that also gives the register file's clusters lite_clk.
SPARE_PITCH = 20
SPARE_REACH = 30
# The grid's pitch is 1 um under the 20 um, which leaves room at the corners of its squares for each cluster's
# snap to the rows and sites.
SPARE_GRID = 19
SPARE_TABLE = $(PLACE)/spare_clusters.txt
