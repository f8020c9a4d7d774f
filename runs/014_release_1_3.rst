Run 014: release 1.3
====================

Release 1.3 adds ``sge_1250_eco1``, the functional ECO of the grade (Plan,
Functional ECO of the grade: level sge_1250_eco1), beside ``sge``,
``sge_1250`` and ``sge_eco1`` as released in 1.2. The release commit is
946f3ab. The release run is ``make signoff`` on a clean checkout of that
commit with an empty build folder. It rebuilt ``sge`` and ``sge_1250`` from
the RTL, applied the patches in ``eco/`` to a copy for each ECO level, ran
the ECO stages on each start level's final database, wrote every level's
hand-off views, and ran the sign-off command and every own check of each
level. It took 84.4 minutes on 8 threads, with a CI run on another clean
checkout beside it for its first 5 minutes.

Changes since release 1.2
-------------------------

``sge``'s and ``sge_1250``'s RTL, bench, settings and scripts are those of
release 1.2. The ECO stages that both ECO levels share take the leaf guards
and the padding targets from the level's settings, and the padding stage
holds every end between the clocks to the level's bounds (run 013). The
patched bench takes its case folder from ``+cases=``. The bound check reads
each level's bounds from a table in the integration notes.

Every level's layout came out as built before. ``sge``'s, ``sge_1250``'s
and ``sge_eco1``'s final DEF and GDS have the SHA-256 of run 012's, and
``sge_1250_eco1``'s those of run 013's working-tree build:

.. code-block:: text

   6836f37d...  build/flow/final/sge.gds
   8e9a95bc...  build/sge_1250/final/sge.gds
   71adbb62...  build/sge_1250/final/sge.def
   3e202e2d...  build/sge_eco1/final/sge.gds
   8b1d743a...  build/sge_eco1/final/sge.def
   fbec5def...  build/sge_1250_eco1/final/sge.gds
   5345c655...  build/sge_1250_eco1/final/sge.def

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_1250_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   sge_1250_eco1
   slack   setup/func/SS 0.016626 ns, u_writeback.row_sum[176] to u_writeback.row_sum[209]
   slack   hold/func/FF  0.003984 ns, scan_in[5] to g_row[0].u_mac_row.accumulator[43]
   ir      drop/VDD 1.1719 %, drop/VSS 1.1093 %
   frozen  24 of 24 items passed
   record  20 of 20 items passed

Each level's ``make frozen-table`` found its committed table, and each
record check compared the run with ``runs/signoff.csv``: ``sge``'s rows from
release 1.0, ``sge_1250``'s from release 1.1, ``sge_eco1``'s from run 011 and
``sge_1250_eco1``'s from run 013.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sge``
     - ``sge_1250``
     - ``sge_eco1``
     - ``sge_1250_eco1``
   * - Setup WNS at SS, hold WNS at FF
     - +33.1 ps, +5.5 ps
     - +16.6 ps, +4.9 ps
     - +32.1 ps, +5.4 ps
     - +16.6 ps, +4.0 ps
   * - Cells routed, added and removed by the patch
     - 45,824
     - 47,152
     - 45,833, 18 and 9
     - 47,164, 21 and 9
   * - Nets rerouted by the patch, with the removed ones
     - n/a
     - n/a
     - 72
     - 76
   * - IR drop, VDD and VSS
     - 1.42%, 1.24%
     - 1.17%, 1.11%
     - 1.42%, 1.24%
     - 1.17%, 1.11%
   * - Skew bounds at SS and FF, late and early
     - 56.9, 90.0, 24.5, 21.2 ps
     - 49.6, 69.5, 17.9, 23.5 ps
     - 57.0, 90.8, 24.6, 21.3 ps
     - 51.0, 69.7, 18.0, 23.6 ps

Own checks
----------

Every own check of every level passed in the same run: the four-state runs
after reset on the RTL and the netlist, the scan shift through every chain,
size and SLVT share, floorplan and scan targets, idle power, the clock
insertion delays, the abstract (at every level but ``sge``) and the skew
bounds. At ``sge_1250_eco1`` they read the patched RTL and bench, its final
netlist, the chains of its placement stage, ``sge_1250``'s rows of insertion
delays and bounds and ``sge_1250``'s LEF. The hand-off manifest names each
of the grade ECO's files with its level and ``ID`` 0x53474502.

Failing cases and release bars
------------------------------

After the release run, ``make own-check-fails`` ran at the four levels in
the same checkout, and ``signoff run --release`` at ``sge_1250_eco1`` in a
folder of its own. The other three levels' release bars were not run
again, since their RTL, bench and layouts are those of run 012, whose
release bars passed.

Every bad input of the own checks was caught at each level: the RTL without
the output register's reset, the bypassed scan flop, the small SLVT netlist,
the workload taken as idle, the insertion delay moved by 10 ps, the
abstract's moved pin (but at ``sge``), the quoted bounds widened by 10 ps,
and at the grade's two levels ``sge``'s bounds, of which 3 of 4 were missed
as expected. The release bars passed:

.. code-block:: text

   mutants all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   mutants control  90 % (at least 70), 18 of 20 caught
   SIGNOFF PASS sge_1250_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

With the bench alone, as at ``sge_eco1`` in run 012, the mutants are caught
exactly at the bar.

Not checked
-----------

The coupling of changed nets to the grade's lite tree on M2 and M3 (run 013)
is padded at the ends but not kept away. The failing cases of the own
checks run beside the release run, not in it.
