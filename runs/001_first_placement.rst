Run 001: first synthesis and placement at full size
===================================================

The full RTL at ROWS = 4 was synthesized at the slow corner and taken through
floorplan, scan replacement, power grid, global placement with chain
stitching, repair and detailed placement, at the real clock of 943.4 ps.

Size
----

Synthesis gave 33,737 cells (8,219 sequential) and 5,031 um2, against the 48,000
cells of the architecture's plan. Placement added repair buffers to 35,863
cells and 5,849 um2, with 5,027 tap cells on top. The count is about 0.7 of
the plan, so the planned size was corrected to about 36,000 cells as placed
(the plan, Units and pipeline). No logic was added or cut. The outline follows
from the scan-inserted area: core 156.4 by 155.5 um, starting utilization
46.2%, aspect 1.005.

Timing
------

With ideal clocks, setup closed at +24.1 ps, TNS 0. The worst endpoints:

.. code-block:: text

   g_row[3].u_mac_row.accumulator[63]/D        875.43  851.35   24.08 (MET)
   g_row[1].u_mac_row.accumulator[127]/D       883.14  848.62   34.52 (MET)
   u_mask_compress.current_remaining[4]/D      887.06  850.02   37.04 (MET)
   u_writeback.row_sum[135]/D                  875.81  834.62   41.19 (MET)

So no RTL long-path fix was needed at this point. The accumulate stage of
the MAC rows and the write-back row sum are the paths to watch after the
clock tree.

Placement of the MAC rows
-------------------------

Three ways to hold rows 0 and 1 north and rows 2 and 3 south of the operand
cluster were tried before this run, on the same netlist.

.. list-table::
   :header-rows: 1

   * - Method
     - WNS (ps)
     - Observation
   * - Hard regions for the rows
     - -52
     - Other cells were shut out of the bands and wire length doubled
   * - No guidance
     - +17 to +20
     - Rows spread over the die
   * - Guides during the first global placement only, then removed, and a
       second repair after detailed placement
     - +24.1
     - Kept in the flow

Congestion and what was not run
-------------------------------

A trial global route used 12.5% of the routing resources on M2 to M7 with no
overflow. The slow SRAM-to-capture paths and hold are not timed yet, because
there is no clock tree, and no DRC was run. SLVT is 6.5% of the placed cells.
The placed netlist was proved equal to the RTL by the equivalence check.
