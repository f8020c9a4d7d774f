Integration
===========

The block ``sge`` is handed to chip integration as a hard macro, implemented
flat on ASAP7 for 1.06 GHz with eight SRAM macros inside. Release 1.1 adds
a 1.25 GHz grade of the same block, the level ``sge_1250``, which drops into
the same place. Releases 1.2 and 1.3 add ``sge_eco1`` and ``sge_1250_eco1``,
the two grades with a functional ECO that adds ``STATUS.SATURATED``, each of
which drops into its start level's place. Release 1.4 adds ``sge_compact``,
the function of ``sge_eco1`` at 1.06 GHz in a smaller outline for the chip's
cost-down derivative, with its own pin positions. Release 1.5 adds
``sge_spare``, ``sge`` laid out again with spare cells in ``sge``'s place,
and ``sge_spare_eco1``, the change of ``sge_eco1`` made on it in metal only.
``sge_low_power``, the function of ``sge_eco1`` laid out anew in ``sge``'s
place for less power, is signed off for release 1.6. Function and ports are
specified
in the plan and in Interface. This document gives what the top needs to place, supply, clock
and time either grade. Figures for ``sge`` come from the routed layout of
release 1.0 (run 006, five MAC rows), which release 1.1 rebuilds unchanged,
figures for ``sge_1250`` from the routed layout of release 1.1 (run 009),
figures for ``sge_compact`` from its first routed layout (run 015), and
figures for ``sge_spare`` and ``sge_spare_eco1`` from runs 017 and 018, and
figures for ``sge_low_power`` from run 022, with the views that ``make
handoff`` wrote from them.

Views
-----

``make handoff`` writes the views of every level into ``build/handoff/``,
each file named after its level, checks them and lists each file with its
level, ``ID``, size and SHA-256 in the level's manifest, such as
``sge_manifest.txt``. The table names ``sge``'s files, and another level's
files are the same with its name in place of ``sge``. The GDS is written without time stamps, so
the same layout gives the same checksum.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``sge.gds``
     - Layout with the standard cells' layouts merged in. The SRAMs are
       empty, since the kit has no layout of them
   * - ``sge.lef``
     - Abstract with the outline, the signal and supply pins and
       obstructions
   * - ``sge_ss.lib``
     - Timing view at SS (0.63 V, 100 C)
   * - ``sge_ff.lib``
     - Timing view at FF
   * - ``sge.v``
     - Routed netlist
   * - ``sge_ss.spef``, ``sge_ff.spef``
     - Parasitics extracted from the routed layout for the SS and the FF
       corner, each in an extraction of its own. The kit has one set of RC
       rules, so the two files are identical
   * - ``sge_func.sdc``, ``sge_shift.sdc``
     - Constraints of the functional and scan shift modes
   * - ``sge_views.sdc``
     - The functional constraints without ``set_driving_cell``, from which
       the timing views were written

Each timing view is written in a session of its own, with that corner's
libraries and parasitics alone, from the routed DEF. The input drivers are
left out of the views' constraints, because OpenROAD's ``write_timing_model``
counts the clock port's driving cell into every arc.

``make handoff`` fails unless the abstract's pins equal the layout's ports in
name, direction, edge and layer, both views load in OpenSTA with the same
pins, and the arcs of 27 ports from every port group agree with the routed
timing at each corner. The routed timing is OpenSTA's on the routed netlist
with that corner's parasitics and ``sge_views.sdc``. A view may promise at
most 1 ps more than the routed timing, and may ask for more by up to 5% of
its clock's period. ``make check-handoff-fails`` shows that the check fails on
views with a pin removed, a pin turned round, a pin moved to another edge,
the supply on M8, the slow times in the fast view, a setup arc 2 ps too
optimistic, a clock-to-output 60 ps too long, and parasitics without one
port's net.

The table gives some of the 216 arcs at SS, from ``make handoff`` on the
layout of release 1.0, in ps at zero input slew and the SDC's output loads.
Clock-to-output values include the 5% derate that the top applies, and
setup and hold values include the derates of the block's SDC.

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - View
     - Routed
   * - ``s_axis_tvalid``
     - setup, hold
     - 115.8, 157.1
     - 115.4, 157.2
   * - ``m_axis_tvalid``
     - clock to output, early to late
     - 431.0 to 522.4
     - 431.2 to 521.8
   * - ``m_axis_tready``
     - setup, hold
     - 38.7, 203.7
     - 38.3, 203.7
   * - ``s_axil_arvalid``
     - setup, hold
     - 17.4, 222.8
     - 2.9, 222.8
   * - ``irq``
     - clock to output, early to late
     - 431.7 to 498.4
     - 431.9 to 498.0

Where the two differ by more than a picosecond, the view is the more
pessimistic. Its writer adds delay where several inputs of a gate switch
together, which OpenSTA does not, and the largest such difference is the
setup of ``s_axil_arvalid``.

Outline and pins
----------------

The outline is 168.912 by 168.480 um, fixed at the RTL freeze. Each signal
pin is a shape of 0.024 by 0.084 um on the block's edge, on M4 along the west
and east edges and on M5 along the north and south edges. The pins stand at a
pitch of 0.096 um or more.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span along the edge (um)
   * - West
     - ``s_axis_*``
     - 133
     - M4
     - 96.1 to 145.4
   * - East
     - ``m_axis_*``
     - 131
     - M4
     - 34.5 to 134.6
   * - North
     - ``s_axil_*``, ``irq``, ``lite_clk``, ``lite_rst_n``
     - 101
     - M5
     - 2.0 to 166.9
   * - South
     - ``clk``, ``rst_n``, ``scan_*``
     - 20
     - M5
     - 2.2 to 146.3

The abstract obstructs M1 to M9 over the whole outline, so the top routes
nothing across the block and reaches it only at its pins.

``sge_compact`` has an outline of 148.608 by 149.040 um (22,148.5 um2),
fixed in its settings. Its signal pins have ``sge``'s shape, edge, layer and
order, at positions scaled from ``sge``'s edges to its own and put on the
routing tracks, again at a pitch of 0.096 um or more. Along the west and east
edges they span 85.0 to 128.6 um and 30.5 to 119.1 um, along the north and
south edges 1.8 to 146.9 um and 1.9 to 128.7 um.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9, in vertical stripes 1.6 um wide that run
from y = 2.151 to 166.329 um. ``VDD`` has 15 stripes, centred at
x = 10.36 um and every 10.8 um after it up to 161.56 um. ``VSS`` has 15
stripes, centred at x = 7.16 um and every 10.8 um after it up to 158.36 um.
At ``sge_compact`` the stripes run from y = 2.151 to 146.889 um, 13 of
each, with ``VDD`` centred at x = 10.36 um to 139.96 um and ``VSS`` at
x = 7.16 um to 136.76 um, every 10.8 um.
The top connects its supply to these stripes. The block's own mesh runs on
M8 and M9, its straps on M5 to M7, and each SRAM has a finer grid of its own
up to M7.

The sign-off command analysed the static IR drop with the supply taken at
these pins and the standard cells' power from the bench's ``workload`` run at
TT. The specification sets the SRAMs' power for this analysis at 3 mW for each
256x64 macro, 2 mW for each 256x32 macro and 5 mW for the 256x128 macro. The
analysis of run 006 gave each macro more than that, about 6.0, 5.0 and
8.0 mW, as read from the powers in its script. The drop was 1.42% on ``VDD``
and 1.24% on ``VSS``, against the specification's 2% per rail. The block is
flat and takes the whole limit at its own level, so the drop of the top's
grid to these pins comes on top of it.

``sge_compact`` has straps on M5 every 5.4 um instead of 10.8 um, and its
drop was 0.70% on ``VDD`` and 0.66% on ``VSS`` with the same SRAM power
(run 015).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Source
   * - ``clk``
     - ``clk``
     - 943.4 ps
     - Core clock, 1.06 GHz
   * - ``lite_clk``
     - ``lite_clk``
     - 1,886.8 ps
     - ``clk`` divided by two at chip level, rising edges aligned with
       ``clk``

The block takes ``lite_clk`` as a generated clock of ``clk``, and the top
must define it so at its divider. Paths between the two clocks inside the
block are ordinary synchronous paths timed at one core period. They are not
in the timing views, so the top must bring the rising edges of both clocks to
the block's pins together. Their hold slack bounds the difference, as OpenSTA
reads it from the routed netlist, each corner's parasitics and the level's
functional SDC with the derates. The table gives each level's bounds. A
``lite_clk`` edge may reach its pin late against the ``clk`` edge by the
worst hold slack of the ``clk`` to ``lite_clk`` paths, and early by that of
the ``lite_clk`` to ``clk`` paths.

.. list-table::
   :header-rows: 1

   * - Level
     - Skew bound at the pins
     - SS
     - FF
   * - ``sge``
     - ``lite_clk`` late at most
     - 56.9 ps
     - 24.4 ps
   * - ``sge``
     - ``lite_clk`` early at most
     - 89.9 ps
     - 21.2 ps
   * - ``sge_1250``
     - ``lite_clk`` late at most
     - 49.6 ps
     - 17.9 ps
   * - ``sge_1250``
     - ``lite_clk`` early at most
     - 69.5 ps
     - 23.5 ps
   * - ``sge_compact``
     - ``lite_clk`` late at most
     - 57.3 ps
     - 20.1 ps
   * - ``sge_compact``
     - ``lite_clk`` early at most
     - 67.9 ps
     - 18.6 ps
   * - ``sge_spare``
     - ``lite_clk`` late at most
     - 67.9 ps
     - 28.7 ps
   * - ``sge_spare``
     - ``lite_clk`` early at most
     - 69.6 ps
     - 23.6 ps
   * - ``sge_low_power``
     - ``lite_clk`` late at most
     - 81.0 ps
     - 34.7 ps
   * - ``sge_low_power``
     - ``lite_clk`` early at most
     - 84.0 ps
     - 25.7 ps

``make cross-clock-bounds`` measures the bounds on a level's routed layout,
and ``make check-cross-clock-bounds`` holds them to the rows of the level, or
at an ECO level to those of its start level, since the chip was timed
against that level's figures. It fails where a measured bound, rounded to
0.1 ps, is tighter than the quoted one or the level has no rows.

Every arc of the timing views counts from the block's clock pin and includes
the block's clock tree. The views also give that tree's delay as the
``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin. The
top must time the block with propagated clocks, because OpenSTA removes the
tree's delay from the arcs for an ideal clock, and it balances its own tree
against the block's insertion delay below.

The views hold delays without on-chip variation, except setup and hold,
which include the block's derates. The top applies its own derates to the
block as to any other cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Insertion delay, clock pin to registers and SRAMs
     - SS
     - FF
   * - ``sge``
     - ``clk``, in the views
     - 247.1 to 278.1 ps
     - 148.4 to 168.1 ps
   * - ``sge``
     - ``clk``, routed timing with the SDC's derates
     - 234.8 to 292.1 ps
     - 140.9 to 176.6 ps
   * - ``sge``
     - ``lite_clk``, in the views
     - 282.5 to 295.0 ps
     - 164.7 to 171.5 ps
   * - ``sge``
     - ``lite_clk``, routed timing with the SDC's derates
     - 268.3 to 309.8 ps
     - 156.5 to 180.1 ps
   * - ``sge_1250``
     - ``clk``, in the views
     - 243.9 to 284.7 ps
     - 147.6 to 173.5 ps
   * - ``sge_1250``
     - ``clk``, routed timing with the SDC's derates
     - 231.8 to 299.0 ps
     - 140.3 to 182.1 ps
   * - ``sge_1250``
     - ``lite_clk``, in the views
     - 292.2 to 305.1 ps
     - 171.1 to 178.1 ps
   * - ``sge_1250``
     - ``lite_clk``, routed timing with the SDC's derates
     - 277.6 to 320.4 ps
     - 162.5 to 187.0 ps
   * - ``sge_compact``
     - ``clk``, in the views
     - 254.7 to 285.5 ps
     - 150.9 to 168.8 ps
   * - ``sge_compact``
     - ``clk``, routed timing with the SDC's derates
     - 242.0 to 299.8 ps
     - 143.4 to 177.2 ps
   * - ``sge_compact``
     - ``lite_clk``, in the views
     - 295.7 to 306.5 ps
     - 173.2 to 178.8 ps
   * - ``sge_compact``
     - ``lite_clk``, routed timing with the SDC's derates
     - 280.9 to 321.9 ps
     - 164.5 to 187.8 ps
   * - ``sge_spare``
     - ``clk``, in the views
     - 279.2 to 325.6 ps
     - 168.4 to 197.2 ps
   * - ``sge_spare``
     - ``clk``, routed timing with the SDC's derates
     - 265.3 to 341.9 ps
     - 160.0 to 207.1 ps
   * - ``sge_spare``
     - ``lite_clk``, in the views
     - 304.5 to 320.6 ps
     - 177.9 to 186.2 ps
   * - ``sge_spare``
     - ``lite_clk``, routed timing with the SDC's derates
     - 289.3 to 336.6 ps
     - 169.0 to 195.5 ps
   * - ``sge_low_power``
     - ``clk``, in the views
     - 238.5 to 295.7 ps
     - 145.2 to 183.9 ps
   * - ``sge_low_power``
     - ``clk``, routed timing with the SDC's derates
     - 226.6 to 310.4 ps
     - 138.0 to 193.1 ps
   * - ``sge_low_power``
     - ``lite_clk``, in the views
     - 273.8 to 284.3 ps
     - 160.0 to 166.3 ps
   * - ``sge_low_power``
     - ``lite_clk``, routed timing with the SDC's derates
     - 260.1 to 298.5 ps
     - 152.0 to 174.6 ps

The insertion delays are at zero slew at the pins, and the views agree with
the routed timing without derates to 0.1 ps. The hold times at the inputs
are long because an input must hold until the block's own tree has delivered
the edge to its registers. The top meets them with the delay of its own
clock tree when it times the block with propagated clocks.

``make check-clock-insertion`` measures these delays again with OpenSTA on
the level's routed netlist and parasitics, in one session per corner, and
fails where a figure differs by more than 1 ps or the level has no rows in
the table. The rows in the views are held to the routed timing without
derates.

Resets
------

``rst_n`` resets the ``clk`` domain and ``lite_rst_n`` the ``lite_clk``
domain. Both are active low, asserted asynchronously and released through a
synchronizer of three flip-flops in their domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
   * - ``lite_rst_n``
     - ``lite_clk``
     - 8 ``lite_clk`` cycles

What each reset does alone is given in Interface, Resets. The path from each
reset pin to its synchronizer is bounded to one core period in the SDC, with
no hold check. The views show it as a setup arc to the domain's clock and give
it no hold arc. In scan mode both synchronizers are bypassed and the reset
pins act directly.

Port budgets
------------

The block's timing assumes the specification's port budgets, which are the
time left outside the block on each port in the functional mode. They count
from the mean clock arrival at the block's registers, not from the clock pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget each way
     - Output load
   * - West
     - ``s_axis_*``
     - ``clk``
     - 380 ps
     - 4 fF
   * - East
     - ``m_axis_*``
     - ``clk``
     - 420 ps
     - 8 fF
   * - North
     - ``s_axil_*``, ``irq``
     - ``lite_clk``
     - 940 ps
     - 8 fF
   * - South
     - ``scan_*``
     - ``clk``
     - 40% of the period
     - 8 fF

In the shift mode every port has 40% of the 10 ns period each way. Every
input is specified as driven by a BUFx2_ASAP7_75t_L. The mode SDCs source the
sign-off command's SDC helper to find the register nearest the mean clock
arrival, so they are read where that command is installed.

Some inputs have no arc in the views. The block does not read
``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``, ``s_axil_wdata[31:16]`` and
``s_axil_wstrb[3:2]``, and the functional mode holds ``scan_en`` and
``scan_mode`` at 0. ``s_axil_bresp``, ``s_axil_rresp`` and ``scan_out`` are
constant in that mode and have no arc either.

SRAM timing
-----------

The kit gives its SRAMs a typical view only, and the SS and FF views of the
block take their SRAM delays from it. The block's SDCs derate the SRAM cells
by 10% instead of 5% for that reason. Every figure that rests on an SRAM's
timing is therefore an estimate, in the views as in the block's own timing.
The views' minimum
periods cover the paths from and to the SRAMs as well. No path from an input
ends at an SRAM and no path to an output starts at one, so the arcs at the
pins rest on the standard cells alone.

Scan
----

The block has full scan in eight chains, from ``scan_in[n]`` to
``scan_out[n]``, of 1,203 or 1,204 scan flops each, stitched by clock-gate
branch and then by location. Chains 2 and 3 pass between the ``clk`` and
``lite_clk`` domains, each through one lockup latch (``DLLx1_ASAP7_75t_L``).
The synchronizer flops are not in the chains. Each ``scan_out`` pin is driven
through an AND with ``scan_mode`` and a buffer, so it reads 0 outside scan
mode. In shift mode (``scan_en`` and ``scan_mode`` at 1) the tester drives both
clock pins at 100 MHz, since the chip's divider is bypassed, and
``sge_shift.sdc`` gives the constraints. ``scan_en`` also opens every clock
gate. In the functional mode ``scan_en`` and ``scan_mode`` must be held at 0,
and ``scan_out`` then reads 0.

The timing views cover the functional mode only. Shift timing at the top is
taken from the netlist, the SPEF and ``sge_shift.sdc``.

Measurements
------------

The figures come from the routed netlists of release 1.6 (run 023), run in
the four-state simulator with zero delay by ``make check-idle-power`` at
each level's clock, with propagated clocks (run 024).

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Basis
   * - Idle standard-cell power over full load, ``sge``
     - 2.20% (0.540 of 24.59 mW), limit 15%
     - TT libraries, router-extracted wires, propagated clocks, zero-delay activity of the
       ``idle`` run (engine waiting, AXI4-Lite polling ``STATUS`` for
       7.6 us) against the ``workload`` run, SRAMs left out. An estimate,
       since glitches are not counted
   * - Idle standard-cell power over full load, ``sge_1250``
     - 2.49% (0.738 of 29.64 mW), limit 15%
     - The same at 1.25 GHz, with 6.4 us of polling
   * - Throughput on the bench workload, either grade
     - 3.688 positions per cycle, target 3.2
     - Two tiles of eight 50%-dense random masks, ``POSITIONS`` over
       ``CYCLES``. The RTL in the two-state simulator gives the same figure

Taking either grade
-------------------

The two grades have the same outline, the same signal pins at the same
positions and layers, the same M9 supply pins and the same obstructions.
``make check-abstracts`` compares the two LEFs in everything but the cell's
name and found no difference. Both abstracts, views and netlists name the
cell ``sge``, because both are built from the same RTL, so the chip's netlist
instantiates ``sge`` and takes one grade's files. The two sets of views
must not be loaded together.

.. list-table::
   :header-rows: 1

   * - What changes for the top
     - ``sge``
     - ``sge_1250``
   * - ``clk`` period
     - 943.4 ps
     - 800.0 ps
   * - ``lite_clk`` period
     - 1,886.8 ps
     - 1,600.0 ps
   * - Port delays outside the block
     - 380 ps west, 420 ps east, 940 ps north, 377 ps scan
     - the same
   * - Constraints handed off
     - ``sge_func.sdc``, ``sge_shift.sdc``
     - ``sge_1250_func.sdc``, ``sge_1250_shift.sdc``
   * - SRAM power taken for IR
     - 3, 2 and 5 mW
     - 3.54, 2.36 and 5.90 mW
   * - Static IR drop, VDD and VSS
     - 1.42%, 1.24%
     - 1.17%, 1.11%
   * - Standard-cell power at TT, workload
     - 72.0 mW with the SRAMs
     - 85.5 mW with the SRAMs
   * - Hold slack at FF, block alone
     - +5.5 ps
     - +4.9 ps

The constraints of each level carry its periods in their grade table, and a
copy handed off names its own grade, so the top reads them without setting
``SGE_GRADE``. The insertion delays of both grades are in the table under
Clocks. The grade's bounds on the skew between ``clk`` and ``lite_clk`` at the
pins are tighter than ``sge``'s at three of the four, and are in the table
under Clocks too.

The revised block sge_eco1
--------------------------

``sge_eco1`` is ``sge`` with the functional ECO of Plan, Functional ECO:
level sge_eco1. ``ID`` reads 0x53474502 and ``STATUS`` bit 7 is
``SATURATED`` (Interface, Saturation flag). Outline, pins, supplies, the
start cells' placement, the clock tree and the wires of every unchanged net
are those of ``sge``, so the level drops into ``sge``'s place with ``sge``'s
port budgets. The figures below are from run 011.

.. list-table::
   :header-rows: 1

   * - Item
     - ``sge_eco1``
   * - Scan chains
     - Chains 3 and 4 have 1,204 flops, since each took one new flop, so
       chains 0, 1 and 6 have 1,203 and the other five 1,204
   * - Skew bounds at the pins, routed layout with the flow's extraction
     - A ``lite_clk`` edge at most 57.0 ps after ``clk`` and 90.8 ps before it
       at SS, 24.6 and 21.3 ps at FF, so ``sge``'s bounds still hold
   * - Clock insertion delays
     - ``sge``'s figures, each within 0.4 ps

The hand-off views of ``sge_eco1`` name the cell ``sge`` like the other
levels' views, and the hand-off manifest gives each file's level and ``ID``.

The revised grade sge_1250_eco1
-------------------------------

``sge_1250_eco1`` is ``sge_1250`` with the same functional ECO (Plan,
Functional ECO of the grade: level sge_1250_eco1). ``ID`` reads 0x53474502
and ``STATUS`` bit 7 is ``SATURATED``, as in ``sge_eco1``. Outline, pins,
supplies, the start cells' placement, the clock tree and the wires of every
unchanged net are those of ``sge_1250``, so the chip takes the level in
``sge_1250``'s place with ``sge_1250``'s port budgets, periods, constraints
and SRAM power figures, and with the views named ``sge_1250_eco1``. The
figures below are from run 013.

.. list-table::
   :header-rows: 1

   * - Item
     - ``sge_1250_eco1``
   * - ``ID``
     - 0x53474502
   * - Scan chains
     - Chains 3 and 4 have 1,204 flops, since each took one new flop, so
       chains 0, 1 and 6 have 1,203 and the other five 1,204. Chain 4
       holds the flops of both clocks, as in ``sge_1250``
   * - Skew bounds at the pins, routed layout with the flow's extraction
     - A ``lite_clk`` edge at most 51.0 ps after ``clk`` and 69.7 ps before
       it at SS, 18.0 and 23.6 ps at FF, so ``sge_1250``'s bounds still hold
   * - Clock insertion delays
     - ``sge_1250``'s figures, each within 0.4 ps

The derivative sge_compact
--------------------------

``sge_compact`` has the function of ``sge_eco1`` (Plan, Cost-down
derivative: level sge_compact), so ``ID`` reads 0x53474502 and
``STATUS.SATURATED`` is present. It is a new top for the chip's cost-down
derivative and does not drop into ``sge``'s place. Its outline, pins and
supply stripes are given under Outline and pins and under Supplies, its
bounds and insertion delays in the tables under Clocks. The ports, port
budgets, periods and constraints are ``sge``'s. ``make check-abstract-edges``
holds its LEF to ``sge``'s edge, layer, direction and order of every signal
pin and to supply pins on M9 alone, and found no difference. Its views name
the cell ``sge`` like the other levels', and the manifest gives the level
and ``ID`` of each file.

.. list-table::
   :header-rows: 1

   * - What changes for the top
     - ``sge_compact``
   * - Outline
     - 148.608 by 149.040 um, against 168.912 by 168.480 um
   * - Signal pins
     - ``sge``'s edges, layers and order, positions scaled by 0.885 along
       the west and east edges and 0.880 along the north and south edges,
       then put on the tracks
   * - Supply pins
     - 13 stripes of each rail on M9, from y = 2.151 to 146.889 um
   * - Static IR drop, VDD and VSS
     - 0.70%, 0.66%, with ``sge``'s SRAM power
   * - Standard-cell power at TT, workload
     - 72.1 mW with the SRAMs
   * - Hold slack at FF, block alone
     - +5.5 ps
   * - Idle standard-cell power over full load
     - 2.26% (0.558 of 24.67 mW), run 024

The base with spare cells sge_spare
-----------------------------------

``sge_spare`` is ``sge`` laid out again with clusters of spare cells (Plan,
Spare cells and a metal-only ECO: levels sge_spare and sge_spare_eco1). Its
RTL, ports, outline, pins, supplies, port budgets and constraints are
``sge``'s, and ``ID`` reads 0x53474501, so the chip takes it in ``sge``'s
place. ``make check-abstracts`` found its LEF equal to ``sge``'s but for the
cell's name. Its clock tree reaches the spare flops too, so its insertion
delays and skew bounds are its own, given in the tables under Clocks. The
figures below are from run 017.

.. list-table::
   :header-rows: 1

   * - Item
     - ``sge_spare``
   * - Spare cells
     - 75 clusters, 912 cells and 100.9 um2, every standard-cell site within
       20 um Manhattan distance of one
   * - Scan chains
     - 1,212 or 1,213 flops each, the 75 spare flops among them. Chain 0
       holds the flops of both clocks, with two lockup latches
   * - Static IR drop, VDD and VSS
     - 1.08%, 1.09%, with ``sge``'s SRAM power
   * - Power at TT, workload
     - 72.8 mW with the SRAMs
   * - Hold slack at FF, block alone
     - +6.4 ps
   * - Idle standard-cell power over full load
     - 3.49% (0.884 of 25.32 mW), run 024

A fix on ``sge_spare`` after its masks are made is a metal-only ECO, with
spare cells in place of new ones. ``sge_spare_eco1`` is the first, and the
cluster table in ``build/sge_spare/place/spare_clusters.txt`` lists every
spare with its place, type and clock.

The metal-only revision sge_spare_eco1
--------------------------------------

``sge_spare_eco1`` is ``sge_spare`` with the change of ``sge_eco1`` made in
metal only (Plan, Metal-only ECO: level sge_spare_eco1). ``ID`` reads
0x53474502 and ``STATUS`` bit 7 is ``SATURATED`` (Interface, Saturation
flag). Every cell, tap, tie and filler of ``sge_spare`` keeps its place and
master, and the base layers, M1, V7, V8, M8 and M9 are unchanged, so a chip
built with ``sge_spare`` takes the revision with new masks for the changed
layers alone. Outline, pins, supplies, the clock tree and the wires of every
unchanged net are those of ``sge_spare``, so the level drops into
``sge_spare``'s place with ``sge_spare``'s port budgets, and its LEF equals
``sge_spare``'s but for the cell's name. The top times it with its own
views. The figures below are from run 018.

.. list-table::
   :header-rows: 1

   * - Item
     - ``sge_spare_eco1``
   * - Masks
     - M2 to M7 and V1 to V6, 12 layers
   * - Spares used
     - 47 gates (11 AOI21, 10 OAI21, 10 NAND2, 7 NOR2 and 9 INV), 2 flops
       and one BUF for hold, each within 26.8 um of the centre of the pins
       that it connects
   * - Spares left
     - 70 AOI21, 71 OAI21, 140 NAND2, 143 NOR2, 141 INV, 75 XOR2, 74 BUF and
       73 flops, of which 8 AOI21 and 9 OAI21 lie within 30 um of a used
       spare
   * - Scan chains
     - ``sge_spare``'s, since the two new registers took spare flops in
       their chains
   * - Skew bounds at the pins, routed layout with the flow's extraction
     - A ``lite_clk`` edge at most 70.9 ps after ``clk`` and 70.8 ps
       before it at SS, 28.7 and 24.0 ps at FF, so ``sge_spare``'s
       bounds still hold
   * - Clock insertion delays
     - ``sge_spare``'s figures, each within 0.3 ps
   * - Static IR drop, VDD and VSS
     - 1.08%, 1.09%, with ``sge``'s SRAM power
   * - Hold slack at FF, block alone
     - +6.4 ps
   * - Idle standard-cell power over full load
     - 3.50% (0.886 of 25.32 mW), run 024

The power recovery level sge_low_power
--------------------------------------

``sge_low_power`` has the function and registers of ``sge_eco1`` (Plan,
Power recovery: level sge_low_power), so ``ID`` reads 0x53474502 and
``STATUS.SATURATED`` is present. It differs in its clock gates, its clock
tree and its cells, and draws 10.3% less standard-cell power than
``sge_eco1`` on the workload. It drops into ``sge``'s place: outline, pins,
supply stripes, ports, port budgets, periods and constraints are ``sge``'s,
and ``make check-abstracts`` found its LEF equal to ``sge``'s but for the
cell's name. Its insertion delays and skew bounds are its own, in the tables
under Clocks, so the top that takes it in ``sge``'s place balances its tree
against them and allows its bounds.

.. list-table::
   :header-rows: 1

   * - What changes for the top
     - ``sge_low_power``
   * - Scan chains
     - Eight chains of 1,203 or 1,204 flops, chain 0 passing between the
       clocks through one of the two lockup latches
   * - Skew bounds at the pins, routed layout with the flow's extraction
     - A ``lite_clk`` edge at most 81.0 ps after ``clk`` and 84.0 ps
       before it at SS, 34.7 and 25.7 ps at FF
   * - Static IR drop, VDD and VSS
     - 1.15%, 1.14%, with ``sge``'s SRAM power
   * - Standard-cell power at TT, workload
     - 21.71 mW (clock tree 3.69, registers 9.67, logic 8.36), 69.6 mW with
       the SRAMs, against 24.21 and 72.1 mW at ``sge_eco1``
   * - Hold slack at FF, block alone
     - +4.8 ps
   * - Setup slack at SS, block alone
     - +7.3 ps, since the recovery stage spends the slack beyond a guard of
       4 ps
   * - Idle standard-cell power over full load
     - 2.52% (0.557 of 22.08 mW), run 024

What the views leave out
------------------------

The timing views hold the functional mode alone, without on-chip variation,
and without the paths between ``clk`` and ``lite_clk`` inside the block (see
Clocks). The abstract has no antenna information, since the kit's technology
LEF has no antenna rules. The GDS holds the SRAMs as empty cells, since the
kit has no layout of them, and the netlist holds them as instances of the
kit's macros.

Open items
----------

* Every timing and power figure that rests on the SRAMs is an estimate, since
  their views are typical only.
* Hold at FF has 5.5 ps of slack in ``sge``'s own sign-off, 4.9 ps in
  ``sge_1250``'s, 4.0 ps in ``sge_1250_eco1``'s, 5.5 ps in
  ``sge_compact``'s, 6.4 ps in ``sge_spare``'s and
  ``sge_spare_eco1``'s and 4.8 ps in ``sge_low_power``'s. Timing the block flat inside the top can read hold a few
  picoseconds worse, so the top should check the block's hold flat, from the
  netlist and the parasitics.
* Two surviving mutants that no input or port can show are listed in the
  verification notes.
* ``sge_spare``'s registers are clocked about 40 ps later than ``sge``'s, so
  the top that takes it in ``sge``'s place balances its tree against the
  level's own insertion delays and allows the level's own skew bounds.
* A later metal-only fix on ``sge_spare_eco1`` finds 8 AOI21 and 9 OAI21
  within 30 um of those that the first fix took near the register file.

``sge`` and every level built from it
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two surviving mutants that no input or port can show are listed with their
reasons in Verification, Mutants. The sign-off's release bars count the bench
alone, which catches 26 of 30 mutants, exactly the bar. The project's
equivalence proof of the placed netlist takes unknown values of the RTL as
don't care (Tools, Notes on the tools). The kit has one set of RC rules, so
the SS and FF parasitics are identical, and no antenna rules or SRAM layouts,
so the GDS holds the SRAMs as empty cells. The grade's drop was estimated on
its first routed layout, since the sign-off's power needs routed wires, and
not on its first placement (run 007). The gain of a stripe for each MAC row
rests on one placement of each kind (run 008). The own checks' failing cases
run beside the release run, not in it (runs 009, 012, 014, 016 and 020).

``sge_eco1``
^^^^^^^^^^^^

The leaf choice keeps 1.0 ps from each clock's latest register and from the
skew bounds' paths, a margin taken from the shifts seen in runs 010 and 011
rather than derived for any patch, and the new flop's own clock wire is
estimated from its distance alone (run 011). ``job_saturated`` sits between
two flops of different clock branches in chain 4, since no chain of 1,203
flops holds two neighbouring ungated ``clk`` flops. The changed nets' coupling
to unchanged data nets cost the worst setup path 1 ps against ``sge`` (+32.1
against +33.1 ps).

``sge_1250_eco1``
^^^^^^^^^^^^^^^^^

The changed nets' wires on M2 and M3 beside the grade's ``lite_clk`` leaves
and delay line delayed that tree by up to 0.31 ps and took the late skew
bounds 0.3 ps (SS) and 0.1 ps (FF) below ``sge_1250``'s. The padding stage now
holds every end between the clocks to the start level's bound, which padded
two unchanged paths, but the coupling itself is not kept away (run 013). Its
FF hold slack is 0.9 ps below ``sge_1250``'s, because the register that the
port budgets count from, the one nearest the mean clock arrival, moved with
the two new flops. The leaf guards are ``sge_eco1``'s, and the shifts seen on
the grade's layout, up to 0.31 ps, stay inside them, but they are not derived
for any patch.

``sge_compact``
^^^^^^^^^^^^^^^

The plan asks that no MAC row's longest wire to the spine or to write-back be
longer than in release 1.0. The row-wire report now measures both levels alike
(run 019): every row of ``sge_compact`` meets the rule to write-back, and rows
2 and 4 miss it from the spine (124.5 and 116.5 um against 95.1 and 92.6 um).
Row 0 to write-back passes only because the shared buffer tree of its
``drain_loaded`` flop counts at both levels; without it row 0 would miss by
11.6 um. Their paths keep about 47 ps of placed setup slack. Row 4 has 80% of
its cells in its band, exactly the floorplan check's bound. The pin channels
were sized from release 1.0's hold-buffer area and not narrowed to the one
SRAM-input hold buffer of the level's first layout. Trial D (placement density
0.70), which gave shorter row wires, was not routed. The specification's
starting utilization of 46% binds the released levels; ``sge_compact`` starts
at 60%, as its plan section sets for the derivative's slot, and its own checks
hold it to that. Its floorplan script repeats about 40 lines of ``sge``'s
(macro checks, keep-outs, taps, pin channels and row guides), since ``sge``'s
script stays as released. Run 008's choice of band for row 4 rested on the old
row-wire report and was not measured again.

``sge_spare``
^^^^^^^^^^^^^

The stage places 75 clusters, half again the plan's first estimate of about
50, because the strips that the macros' keep-outs, the port strips and the pin
channels leave take 34 clusters of their own (run 017). One cluster stands in
the psum bank's pin channel, where no other row is within reach. The tree
builder gave ``clk`` one more level than in ``sge`` (680 clock buffers against
561), which put every register about 40 ps later, took 1,041 hold buffers
against 708, and with the always-clocked spare flops raised the idle power
from 2.21% to 3.51%. With the spare flops taken off the tree the same
placement still gave 666 buffers and 11 levels, so the depth comes from the
placement around the clusters, and an earlier layout of the same spares kept
``sge``'s latency (run 017). The cause inside the tree builder was not traced.

``sge_spare_eco1``
^^^^^^^^^^^^^^^^^^

The binding needed a swap step, since the nearest-first binding on the final
database missed one AOI21 by 1.1 um, and only 8 AOI21 and 9 OAI21 stay within
30 um of the used ones near the register file. The stage lists, and does not
fail on, a spare whose distance on the final connections exceeds the reach
(none did). The leaf guards of ``sge_eco1`` only mark a chosen spare flop,
since no sink joins a leaf. The metal-only stages repeat about 100 lines of
the functional ECO's scripts (fan-in and fan-out walks, list reading, padding
and routing blocks), since those scripts stay as released (run 018).

``sge_low_power``
^^^^^^^^^^^^^^^^^

The release run of release 1.6 rebuilt the level's layout of run 022 to the
byte from a clean checkout and signed it off with every own check (run 023).
The recovery stage spends the setup
slack down to its guard, so setup at SS keeps +7.3 ps, and hold at FF keeps
+4.8 ps, less than the other levels. The depth of the ``clk`` tree follows
the placement: with ``sge``'s pins the tree builder gave 605 buffers in 11
levels and 1,050 hold buffers, and with the pins that the pin placer chose
for the same netlist 375 buffers in 9 levels and 750 hold buffers (runs 021
and 022). The cause inside the tree builder was not traced. The leaf pass of
the tree widened the routed skew of ``clk`` at SS from 23.8 to 38.9 ps, which
the level's own skew bounds carry. The recovery stage takes no activity from
the VCD for the 364 pins on port nets, whose buses are dumped as vectors, and
the timer gives the clock network its clocks' activity, so its own power
count of each change is an estimate, which the sign-off's power replaces. It
repeats about 24 lines of the hold stage's retry of the router and its fill
steps, since that script stays as released. The register activity report
reads a data enable only where the elaborated RTL feeds a register back
through a multiplexer. The bench alone lets every hand-made mutant that
holds a new gate open, and the crossbar word gate without its
``engine_clear`` term, pass. The gate enable check catches the 15 of its
failing cases, but it binds by the RTL's hierarchy, so the sign-off's mutant
build does not run it (Verification, Patched bench of sge_low_power). With
the bench alone, the release bars catch 26 of 30 mutants, at the bar of 85%,
and 18 of 20 in control logic (run 023). The idle check's workload figure,
22.08 mW, stands 0.37 mW above the sign-off's, since it reads the timing
stage's parasitics and the workload's marked window (run 024).
