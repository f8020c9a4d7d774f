Run 003: macro grids, first passing sign-off and RTL freeze
===========================================================

Run 002 failed the static IR check at 3.64% on VDD and 3.43% on VSS, against
the specification's 2% per rail. This run changed only the power grid, at
commit 0e00e7e, and the whole sign-off then passed.

Cause
-----

Sign-off draws about 6 mW from each 256x64 macro (the specification's 3 mW
and the Liberty power), about 8.5 mA. That current reached the grid through
the one or two core M5 straps, 0.12 um wide, that happened to cross each
macro. On operand bank 0 the 55 M4 to M5 vias fed only 4 M5 to M6 vias, each
carrying up to 1.9 mA, and banks 1 and 3 had no M7 strap above them. In the
MAC rows, at about 3 uW per um2, the drop was spread over the M6 and M7 runs
to the 21.6 um mesh, the two-cut M5 to M6 vias and the M5 straps.

Fix
---

Each macro now has a grid of its own from its M4 supply rails up to M7 (M5
at 2.16 um, M6 at 4.32 um, M7 at 5.4 um), which meets the M8 mesh. In the core
the M6 pitch went from 10.8 to 5.4 um, the M7 pitch from 21.6 to 10.8 um and
the M8 and M9 mesh from 21.6 to 10.8 um. The macro grids keep half the
floorplan's keep-out, so the rails of the rows at its edge still get their
vias.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - Static drop VDD, VSS
     - 3.64%, 3.43%
     - 0.95%, 1.13%
   * - Setup WNS, func, SS (sign-off)
     - +26.9 ps
     - +28.4 ps
   * - Hold WNS, FF (sign-off)
     - +11.8 ps
     - +9.6 ps
   * - Overflow, router markers, DRC
     - 0, 0, 0
     - 0, 0, 0
   * - Stock DRC markers, not judged
     - 19,899
     - 36,383
   * - Supply pins on M9, VDD and VSS
     - 7, 8
     - 14, 15

The extra via arrays of the macro grids raised the stock markers of the
kit's deck (mostly V6.M7.AUX.2 and V7.M8.AUX.2), which the sign-off command
does not judge. Routing capacity fell by 4 to 8% on M5 to M7, whose most used
layer is at 15.4%.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS sge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv`` with ``--record``. The
own checks passed on the routed netlist: no control output unknown after
reset, eight chains shifting without a mismatch, 36,038 cells as placed, SLVT
5.6% and idle standard-cell power under 3% of the workload's. The hand-off
views were written and agree with the layout. Paths through the SRAMs rest on
their typical-only views and are estimates.

RTL freeze
----------

These runs call for no RTL change, so the RTL is frozen at commit 2547543,
the last commit that changed ``rtl/``. The outline is fixed with it: die
160.704 by 159.84 um, core 156.384 by 155.52 um, which the scan-inserted
netlist fills to 46.2% at the start. Later RTL changes need a reason from a
report, a review or a failing test.
