Run 002: first routed layout and the first whole sign-off
=========================================================

The placed database of run 001 was taken through the clock tree, routing,
extraction and the GDS merge, and the sign-off command then ran whole on it,
at commit 7f144dd.

Clock tree
----------

The first tree left the lite clock at 98 to 106 ps of insertion against about
320 ps for ``clk``. Since both clocks are aligned at the ports, the lite
registers lost about 230 ps on core-to-lite setup (``s_axil_rdata`` at
-122 ps) and lite-to-core paths missed hold by up to 110 ps. Nine BUFx4 cells
at the lite clock's root now bring its mean latency within 10 ps of the core
clock's. Two more faults were found on the way: the SRAMs were not found by
a Liberty query (the fakeram views mark them as memories, not macros), so
their clock pins stayed on a tree of their own, and the first way of hanging
them on the register tree chose buffers that drove fine clock gates, which
clocked bank 0 118 ps early. The SRAMs are now found from the database and
each takes a copy of the nearest buffer that drives registers. Their clock
pins lie between -5 and +11 ps of their registers' mean.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001 (placed)
     - Run 002 (routed, sign-off)
   * - Setup WNS, func, SS
     - +24.1 ps (ideal clocks)
     - +26.9 ps
   * - Hold WNS, FF
     - not timed
     - +11.8 ps (func and shift)
   * - Clock latency, skew
     - none
     - 294 ps, 40 ps (derates in)
   * - Overflow, router markers, DRC
     - 0, not run, not run
     - 0, 0, 0 (19,899 markers in stock rules, not judged)
   * - Cells, standard-cell area
     - 35,863, 5,849 um2
     - 39,758, 6,222 um2
   * - Utilization
     - 46.2% at start
     - 49.3%
   * - Power at TT, workload
     - not run
     - 69.0 mW (standard cells 21.7 mW)
   * - Static IR drop
     - not run
     - 3.64% VDD, 3.43% VSS

About 3,600 of the added cells are hold buffers, most of them on scan shift
paths and 217 on SRAM inputs, all in the pin channels. The own checks on the
routed netlist passed: no control output unknown after reset, eight chains
of 1,021 or 1,022 flops shifting without a mismatch, 36,038 cells as placed
against the 36,000 planned, SLVT 5.6%, and idle standard-cell power 2.97% of
the workload's (0.645 against 21.68 mW, with the router's extraction).

Failures
--------

.. code-block:: text

   FAIL  structure    3 of 6 items passed
         fail latch: 6 latches not listed under [[allow]] what = "latch": scan_lockup_3_0, ...
         fail constant_output: 4 constant outputs ...: s_axil_bresp[0], s_axil_bresp[1], ...
         fail unread_input: 22 unread inputs ...: s_axil_araddr[0], s_axil_araddr[1], ...
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.6364 % (at most 2), 25.5 mV at u_operand_banks.u_bank_0.g_256x64.u_ram
         fail drop/VSS: 3.4256 % (at most 2), 24 mV at u_operand_banks.u_bank_0.g_256x64.u_ram
   ERROR record       runs/signoff.csv has no row for sge

The structure items are the design's intent (lockup latches, OKAY-only
responses, ignored address bits and unused data bytes) and are now listed
with their reasons. The drop is largest at the operand banks' supply pins,
which reach the grid only through the few thin M5 straps that cross each
macro, and the standard cells alone reach about 16 mV (2.3%). The grid is
being reworked in the next run. The record row is written once the layout
passes.

The first version of the stitching script left each scan output on the last
flop of its chain, which no reset clears, so the four-state check found five
of the eight ``scan_out`` bits unknown after reset. Each chain's end now
passes through an AND with ``scan_mode``, so the scan outputs stay low in
functional mode.
