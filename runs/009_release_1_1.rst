Run 009: release 1.1
====================

Release 1.1 hands chip integration the 1.25 GHz grade ``sge_1250`` beside
``sge`` as released in 1.0. The release commit is 0632a8f. The release run is
``make signoff`` on a clean checkout of that commit with an empty build
folder. It rebuilt both levels from the RTL to the hand-off views, ran the
sign-off command on each and every own check of each, and took 36.2 minutes
on 8 threads.

Changes since release 1.0
-------------------------

The RTL, the bench and its cases are those of release 1.0. The flow builds
two levels, each with its settings file, and ``sge``'s layout is the same
byte for byte (run 007). The grade's layout is that of run 008. Three
findings on release 1.0 were answered:

* The GDS is written without time stamps. The two hand-off GDS files of this
  run have the same SHA-256 as those of an earlier build of the same commit
  in another folder, and so have the LEF, netlist and Liberty views.
* The script that measures a band trial is committed (``make row-wires``),
  and the trial of ``sge``'s fifth row in the north band was repeated with it
  (run 008).
* The rows of the south band are no longer mixed in the grade, which gives
  each row a stripe of its own (run 008). ``sge`` keeps its bands.

The failing-input case of the size check had not passed since the bad
floorplan gained a second macro for the band check at five rows: the check
failed the input as it must, but with a start utilization of 24.9% where the
expected lines still said 12.4%. The expected lines now say 24.9%. Release
1.0's records name ``make own-check-fails`` nowhere as run, and this miss was
not listed there.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slack   setup/func/SS 0.033092 ns, u_writeback.row_sum[246] to u_writeback.total[141]
   slack   hold/func/FF  0.00549 ns, u_grad_feed.gradient_available[0] to u_mask_compress.fifo_read_pointer[1]/SI
   ir      drop/VDD 1.4207 %, drop/VSS 1.2421 %

   SIGNOFF PASS sge_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slack   setup/func/SS 0.016626 ns, u_writeback.row_sum[176] to u_writeback.row_sum[209]
   slack   hold/func/FF  0.004871 ns, scan_in[5] to g_row[0].u_mac_row.accumulator[43]/SI
   slack   hold/func/SS  0.01589 ns
   ir      drop/VDD 1.1719 % at clkbuf_3_8__f__07246_, drop/VSS 1.1093 % at u_grad_feed.u_ram_grad.held_data[52]
   goals   bench_indices_per_cycle 3.688 (at least 3.2), die_area_um2 28458 (at most 28458)
   record  0 figures are not in runs/signoff.csv

``sge``'s figures equal those of release 1.0, and its record check compared
them with the rows that release 1.0 wrote. The grade's rows in
``runs/signoff.csv`` were written by a whole sign-off of the same layout in
the working tree before the release commit (``--record``), which this run
matched to the last digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sge``
     - ``sge_1250``
   * - Setup WNS at SS, hold WNS at FF
     - +33.1 ps, +5.5 ps
     - +16.6 ps, +4.9 ps
   * - Cells synthesized, placed, routed
     - 41,702, 44,581, 45,824
     - 41,889, 45,682, 47,152
   * - Start utilization, SLVT share as placed
     - 46.1%, 5.2%
     - 46.3%, 8.0%
   * - Static IR drop, VDD and VSS
     - 1.42%, 1.24%
     - 1.17%, 1.11%
   * - Power at TT on the workload, SRAMs included
     - 72.0 mW
     - 85.5 mW
   * - Idle standard-cell power over full load
     - 2.21% (0.548 of 24.83 mW)
     - 2.51% (0.748 of 29.83 mW)
   * - Positions per cycle on the bench workload
     - 3.688
     - 3.688
   * - Mutants caught, all and control (bench alone)
     - 29 of 30, 19 of 20 (26, 18)
     - 29 of 30, 19 of 20 (26, 18)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - DRC markers not judged (stock rules)
     - 39,378
     - 38,480

Every own check passed at both levels: the four-state outputs after reset on
the RTL and the routed netlist, the shift through all eight chains, size and
SLVT share, the floorplan and scan targets, idle power, the clock insertion
delays against the integration notes, and for the grade its abstract against
``sge``'s. The hand-off check compared each level's views with its routed
timing at both corners, and ``make check-abstracts`` found the two abstracts
equal but for the cell's name.

Release bars
------------

After the release run the sign-off command was run again on its layouts with
its release bars (``--release``), at each level in a folder of its own. Both
gave SIGNOFF PASS with 29 checks. The bars count the bench alone for mutants,
without the bound checkers, and it caught 26 of 30 over all modules (survivors
5, 12, 15 and 27) and 18 of 20 in control logic (survivors 102 and 108) at
each level, exactly the bar for the first.

.. code-block:: text

   SIGNOFF PASS sge_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run in the release run
--------------------------

The own checks' failing cases (``make own-check-fails``)
are not part of ``make signoff``. They were run at both levels after this
run, on a build of the same layouts (every hand-off file equal to this
run's), and every bad input was caught.
