Run 012: release 1.2
====================

Release 1.2 adds the functional ECO ``sge_eco1`` (Plan, Functional ECO:
level sge_eco1) beside ``sge`` and ``sge_1250`` as released in 1.1. The
release commit is 4b997c8. The release run is ``make signoff`` on a clean
checkout of that commit with an empty build folder. It rebuilt ``sge`` and
``sge_1250`` from the RTL, applied the patches in ``eco/`` to a copy, ran the
ECO stages on ``sge``'s final database, wrote every level's hand-off views,
and ran the sign-off command and every own check of each level. It took 65.7
minutes on 8 threads, part of it beside other runs on the same machine.

Changes since release 1.1
-------------------------

``sge``'s and ``sge_1250``'s RTL, bench, settings and scripts are those of
release 1.1, and both GDS files of this run have the SHA-256 of their builds
in the working tree. ``sge_eco1`` is new: the RTL and bench
patches, the ECO stages, its sign-off configuration with the frozen table,
and its own checks (runs 010 and 011). Its final DEF and GDS equal those of
run 011, which were built in the working tree.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   sge_eco1
   slack   setup/func/SS 0.032075 ns, u_writeback.row_sum[246] to u_writeback.total[141]
   slack   hold/func/FF  0.005371 ns, m_axis_tready to u_egress.last_beat_accepted
   ir      drop/VDD 1.4207 %, drop/VSS 1.2421 % at clkbuf_0__07253_
   frozen  placement 0 changes, 24 of 24 items passed
   record  20 of 20 items passed

Each record check compared the run with ``runs/signoff.csv``: ``sge``'s rows
from release 1.0, ``sge_1250``'s from release 1.1 and ``sge_eco1``'s from run
011.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sge``
     - ``sge_1250``
     - ``sge_eco1``
   * - Setup WNS at SS, hold WNS at FF
     - +33.1 ps, +5.5 ps
     - +16.6 ps, +4.9 ps
     - +32.1 ps, +5.4 ps
   * - Cells synthesized, placed or patched, routed
     - 41,702, 44,581, 45,824
     - 41,889, 45,682, 47,152
     - 42,012, 45,833 as patched and routed
   * - Start utilization, SLVT share
     - 46.1%, 5.2%
     - 46.3%, 8.0%
     - 46.1%, 7.6%
   * - Static IR drop, VDD and VSS
     - 1.42%, 1.24%
     - 1.17%, 1.11%
     - 1.42%, 1.24%
   * - Power at TT on the workload, SRAMs included
     - 72.0 mW
     - 85.5 mW
     - 72.1 mW
   * - Idle standard-cell power over full load
     - 2.21%
     - 2.51%
     - 2.22% (0.553 of 24.84 mW)
   * - Positions per cycle on the bench workload
     - 3.688
     - 3.688
     - 3.688
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - DRC markers not judged (stock rules)
     - 39,378
     - 38,480
     - 39,376

Every own check passed at every level: the four-state outputs after reset
on the RTL and the routed netlist, the shift through all eight chains, size
and SLVT share, the floorplan and scan targets, idle power and the clock
insertion delays against the integration notes. ``sge_1250``'s and
``sge_eco1``'s abstracts equal ``sge``'s but for the cell's name, and the
skew bounds between the clocks at ``sge`` and ``sge_eco1`` are no tighter
than the notes' figures. At ``sge_eco1`` the held-net comparison found every
unchanged net as in ``sge``, and the hand-off manifest gives ID 0x53474502
for each of its files.

.. list-table::
   :header-rows: 1

   * - Own check at ``sge_eco1``
     - Figure
   * - Scan chains
     - 1,203 flops in chains 0, 1 and 6, 1,204 in the others, no mismatch
   * - Clock insertion delays
     - All 16 within 0.33 ps of ``sge``'s
   * - Skew bounds, late and early
     - 57.0 and 90.8 ps at SS, 24.6 and 21.3 ps at FF

Release bars
------------

After the release run the sign-off command was run again with its release
bars (``--release``) at each level in a folder of its own, in the working
tree of the commit that records this run, on layouts whose DEF and GDS equal
the release run's. The bars count the bench alone for mutants, without the
bound checkers. At every level it caught 26 of 30 over all modules
(survivors 5, 12, 15 and 27) and 18 of 20 in control logic (survivors 102
and 108), exactly the bar for the first, so the patched bench's new cases
catch no further mutant of this draw.

.. code-block:: text

   SIGNOFF PASS sge_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run in the release run
--------------------------

The own checks' failing cases (``make own-check-fails``) are not part of
``make signoff``. They were run at the three levels in the release run's
checkout after it ended, and every bad input was caught: at ``sge_eco1`` the
four-state runs with a fault, a scan chain with a flop bypassed, the size
and idle-power bad inputs, an insertion delay shifted in a copy of the
notes, an abstract with a moved pin, and skew bounds tighter than the
layout's.
