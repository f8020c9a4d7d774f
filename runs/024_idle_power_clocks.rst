Run 024: idle power check with propagated clocks
================================================

The idle power check gave ``sge_low_power``'s workload 22.34 mW of
standard-cell power, where the sign-off's power step gave 21.71 mW on the
same layout (run 022). At ``sge`` the two were 24.83 and 24.20 mW, so the
gap of about 0.63 mW (2.6%) belongs to the check, not to the level. The
check's inputs were changed one at a time on ``sge_low_power``'s final
layout of run 022, in a scratch folder on 3 threads, with the check's own
scripts run by hand so that the activity files were kept:

.. list-table::
   :header-rows: 1

   * - Change to the check
     - Registers (mW)
     - Logic (mW)
     - Clock (mW)
     - Standard cells (mW)
   * - None, as in run 022
     - 9.995
     - 8.560
     - 3.786
     - 22.341
   * - Propagated clocks
     - -0.243
     - 0.000
     - -0.012
     - -0.255
   * - Parasitics extracted by OpenROAD from the final DEF with the same
       rules
     - -0.055
     - -0.161
     - -0.079
     - -0.295
   * - The whole run in place of the marked window
     - -0.037
     - -0.045
     - -0.010
     - -0.092
   * - Clock period of 944.0 ps, the bench's rounding
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Unknown values held at their last known value
     - 0.000
     - -0.002
     - 0.000
     - -0.003
   * - All three first changes together
     - 9.663
     - 8.354
     - 3.682
     - 21.699

With all three first changes the check read 21.70 mW against the sign-off's
21.71 mW, and 24.18 against 24.20 mW at ``sge``.

The first cause is a fault of the check. It read the routed netlist with the
flow's constraints and never propagated the clocks, so every register's
clock pin was taken with no slew, and the registers' internal power came out
2.4% high. With ideal clocks and a clock transition of 30 ps the registers
gave 9.750 mW, against 9.752 mW with propagated clocks. The check now
propagates the clocks when the netlist has its clock tree, prints which it
did, and fails when its two reports disagree or the clocks do not match the
netlist's stage. A new failing case runs it as if at the other stage.

The other two causes are choices of the check and stay. The check reads the
parasitics of the level's timing stage, the same file as the hand-off views,
which carries 8.6% more capacitance on the 50,438 nets that both extractions
share (66.89 against 61.62 pF). Which extraction is nearer the layout was not
settled. The check's window is the workload run between its marks (72.7 to
16,908.0 ns), where the sign-off's power step counts the whole run, and the
idle window is measured against that same window.

The figures below come from ``make LEVEL=... check-idle-power`` on the
release 1.6 build (run 023) with the checkout at commit 29ae21c, which
changes only the check among the scripts that the eight levels' results
read. Every level still passes with a wide margin, and the ratio moved by at
most 0.04 points.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (run 023)
     - After
   * - ``sge``
     - 2.21% (0.548 of 24.83 mW)
     - 2.20% (0.540 of 24.59 mW)
   * - ``sge_1250``
     - 2.51% (0.748 of 29.83 mW)
     - 2.49% (0.738 of 29.64 mW)
   * - ``sge_eco1``
     - 2.22% (0.553 of 24.84 mW)
     - 2.21% (0.544 of 24.60 mW)
   * - ``sge_1250_eco1``
     - 2.52% (0.752 of 29.83 mW)
     - 2.50% (0.741 of 29.65 mW)
   * - ``sge_compact``
     - 2.28% (0.568 of 24.93 mW)
     - 2.26% (0.558 of 24.67 mW)
   * - ``sge_spare``
     - 3.51% (0.897 of 25.56 mW)
     - 3.49% (0.884 of 25.32 mW)
   * - ``sge_spare_eco1``
     - 3.52% (0.899 of 25.56 mW)
     - 3.50% (0.886 of 25.32 mW)
   * - ``sge_low_power``
     - 2.54% (0.568 of 22.34 mW)
     - 2.52% (0.557 of 22.08 mW)

``make check-idle-power-fails`` ran at ``sge`` and ``sge_low_power`` on the
same build and caught both bad inputs at both levels, the workload taken as
idle and the routed netlist judged as a placed one:

.. code-block:: text

   FAIL idle_power: idle standard-cell power is 100.0% of the workload's, over 15%
   FAIL idle_power: propagated clocks on a netlist without its clock tree

The other six levels' failing cases were not run. The eight checks took
about 4.5 minutes a level on 4 threads, two levels side by side.

Not checked
-----------

The check's workload figure still stands about 0.4 mW above the sign-off's
at every level, from the parasitics and the window above. The report warns
that ``lite_clk`` has a period of 0 when the activity is read (STA-1452),
since the generated clock is not yet derived at that point. That warning is
harmless here but would hide a real period mismatch. Make deletes the
activity files and the RTL runs' logs as intermediates, so the activity
behind a figure is not kept, though the netlist run's log keeps the window.
