Run 007: first layout of the 1.25 GHz grade
===========================================

Run 007 built the grade ``sge_1250`` for the first time, from synthesis to
the routed layout, in the outline and pins of release 1.0 and with release
1.0's RTL. It decided the cell choice, the handling of the test controls in
the layout flow, the supply grid, and that no RTL change was needed. The
MAC rows still shared their bands as in ``sge``.

``sge`` unchanged
-----------------

The split into two levels changed the Makefile, the functional SDC (the
period is now chosen by grade) and the floorplan script (pins copied from
another level's floorplan, row guides by setting). ``sge`` was then rebuilt
from synthesis to the final layout and compared with a build of release 1.0
(commit 648934b). The synthesized netlist, the DEF of every stage, the final
netlist and the timing report were identical byte for byte.

Screen of release 1.0
---------------------

``make slack-screen`` counts the setup endpoints of ``sge`` that the shorter
periods would fail: below 143.4 ps on ``clk`` and below 286.8 ps on
``lite_clk``, which carries the north ports.

.. list-table::
   :header-rows: 1

   * - Layout of release 1.0
     - ``clk`` below 143.4 ps
     - Worst
     - ``lite_clk`` below 286.8 ps
     - Worst
   * - Placed, estimated wires
     - 666
     - +20.3 ps
     - 1
     - +266.0 ps
   * - Routed, extracted
     - 759
     - +20.7 ps
     - 0
     - none

The worst core path therefore needed about 123 ps, and the ``lite_clk``
group about 21 ps, that only cell choice, placement or logic could give.

Cell choice
-----------

Synthesis at 800 ps was tried with three sets of flavours. Its own estimate
of the layout (wires, clock tree and port buffers) gave:

.. list-table::
   :header-rows: 1

   * - Flavours offered
     - Cells
     - Estimate against 800 ps
   * - LVT, RVT and SLVT, as ``sge``
     - 42,948 (77.2% RVT, 8.0% SLVT)
     - missed by 56 ps
   * - LVT and SLVT
     - 41,883 (6.7% SLVT)
     - missed by 2 ps
   * - LVT alone
     - 42,490
     - missed by 89 ps

The trials read the constraints with ``scan_mode`` free, as the flow then did
(see below). With ``scan_mode`` at 0 the adopted synthesis estimated a miss
of 7 ps. The grade synthesizes with LVT as its base and SLVT offered. Placement and
repair may take all three flavours, and the repair moves LVT cells to RVT
where the slack allows it (19,059 such swaps in the first repair), so the
placed design held 24.9% LVT, 66.9% RVT and 8.2% SLVT cells.

Test controls in the layout flow
--------------------------------

The first placement read -127.5 ps of WNS and -4,772.7 ps of TNS over 222
endpoints. The flow's constraints leave ``scan_en`` and ``scan_mode`` free,
so that the shift paths get hold repair at the core clock. That also timed
at 800 ps every path through the test bypasses that ``scan_mode`` selects:
the eight scan outputs (-95.6 to -127.5 ps, through the gate at each port)
and 111 endpoints behind the reset bypasses (to -55.0 ps). Sign-off times
these paths only in the shift mode, at 10 ns. The grade's flow now holds
``scan_mode`` at 0 and leaves ``scan_en`` free. ``sge``'s flow is unchanged.

.. list-table::
   :header-rows: 1

   * - Placement, slow corner, estimated wires
     - ``scan_mode`` free
     - ``scan_mode`` at 0
   * - WNS
     - -127.5 ps
     - -29.2 ps
   * - TNS
     - -4,772.7 ps
     - -136.7 ps
   * - Failing endpoints
     - 222
     - 17
   * - Worst ``lite_clk`` endpoint
     - +60.9 ps
     - +92.4 ps

The 17 endpoints left were carry chains inside the MAC rows' accumulators
(to -29.2 ps), two in the compressor (-9.2 ps) and one in write-back
(-1.1 ps). No port path was among them.

Stream ready
------------

The path from ``s_axis_tvalid`` to the ``s_axis_tready`` register, -12 ps at
800 ps by scaling release 1.0, had +66.9 ps on the routed layout with the
flow's extraction. Its input buffer and the seven cells of its next-state
logic are LVT or SLVT. The register was left where the placer put it, and
the RTL was not changed.

Routed layout
-------------

The flow routed with no overflow and no router violation. The sign-off
command's timing and layout groups were run on it
(``--only timing,layout``), without the function, logic and deck groups.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   figures: ... power_mw=85.474 period_ns=0.8 setup_slack_ns=0.010953 hold_slack_ns=0.00461

The static drop, with the SRAM power scaled to 1.25 GHz and the grade's own
Vt mix, was 1.17% on VDD and 1.29% on VSS, both at a clock buffer near the
west column. Sign-off's power needs routed wires, so the estimate was taken
on this first routed layout and not on the placement. It left room under 2%,
so the grid stays that of ``sge`` and no strap was added on M5 to M7.

Hold buffers
------------

The layout holds 1,150 hold buffers (99.5 um2), against 708 in release 1.0.
The faster cells shorten the minimum paths, and most of the growth is at the
SRAM inputs, whose clock pins are reached 6 to 13 ps after the mean of their
registers at FF:

.. list-table::
   :header-rows: 1

   * - Path end
     - Cause
     - Release 1.0
     - Run 007
   * - SRAM input
     - miss at FF, other branch
     - 195
     - 516
   * - SRAM input
     - miss at FF, same branch, other leaf
     - 18
     - 107
   * - SRAM input
     - margin at FF
     - 52
     - 150
   * - SRAM input
     - met without the chain
     - 143
     - 36
   * - Functional
     - miss at FF, from a port
     - 255
     - 280
   * - Shift
     - all causes
     - 28
     - 54
   * - Other
     - all causes
     - 17
     - 7

The final repair on the routed layout added 4 buffers and rerouted 8 nets.

Not run
-------

The function, logic and deck groups of the sign-off command, the hand-off
views and the own checks were not run on this layout. The placement, clock
tree and route of run 007 were made from the working tree that became
commits f4e7f7d to a24fe95, with the MAC rows in shared bands, and at 6
threads for placement.
