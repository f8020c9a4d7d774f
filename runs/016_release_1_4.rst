Run 016: release 1.4
====================

Release 1.4 adds ``sge_compact``, the cost-down derivative (Plan, Cost-down
derivative: level sge_compact), beside the four levels of release 1.3. The
release commit is 1e629f6. The release run is ``make signoff`` on a clean
checkout of that commit with an empty build folder. It built ``sge`` and
``sge_1250`` from the RTL, applied the patches in ``eco/`` to a copy for
each ECO level and for ``sge_compact``, ran the ECO stages on each start
level's final database, laid out ``sge_compact`` from its own synthesis,
wrote every level's hand-off views, ran the sign-off command and every own
check of each level, and compared the four released levels' final DEF and
GDS with their release 1.3 checksums. It took 104.8 minutes on 8 threads,
with a CI run on another clean checkout beside it for its first 20 minutes.

Changes since release 1.3
-------------------------

The RTL, bench, constraints and the scripts that build the four released
levels are those of release 1.3. The make file of the patched copy moved out
of the ECO rules so that ``sge_compact`` can build from it, the floorplan
stage takes its script from a setting that the released levels leave at
``flow/floorplan.tcl``, and the floorplan and size checks hold a least
starting utilization only where a level's settings name one.

Released levels
---------------

``make check-released`` read every file of the four released levels as in
release 1.3 (R40):

.. code-block:: text

   sha256sum --strict -c runs/release_1_3.sha256
   build/flow/final/sge.def: OK
   build/flow/final/sge.gds: OK
   build/sge_1250/final/sge.def: OK
   build/sge_1250/final/sge.gds: OK
   build/sge_eco1/final/sge.def: OK
   build/sge_eco1/final/sge.gds: OK
   build/sge_1250_eco1/final/sge.def: OK
   build/sge_1250_eco1/final/sge.gds: OK

Run on the same checkout while ``sge_1250_eco1`` was still being built, the
comparison failed on that level's two missing files, as it must.

``sge_compact``'s final DEF and GDS have the SHA-256 of its run 015 build in
the working tree (9caf9227... and 6ab86a86...).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_1250_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   sge_compact
   slack   setup/func/SS 0.022567 ns, u_scheduler.g_stage[5].gradient[27] to g_row[3].u_mac_row.high_half[34]
   slack   hold/func/FF  0.005544 ns, s_axil_wdata[3] to u_axil_regs.cfg_channel_base[3]
   ir      drop/VDD 0.69786 %, drop/VSS 0.661 %
   goals   bench_indices_per_cycle 3.688 (at least 3.2), die_area_um2 22149 (at most 22213)
   record  20 of 20 items passed

Each record check compared the run with ``runs/signoff.csv``, and
``sge_compact``'s with the rows of run 015.

Own checks
----------

Every own check of every level passed in the same run: the four-state runs
after reset on the RTL and the netlist, the scan shift through every chain,
size and SLVT share, floorplan and scan targets, idle power, the clock
insertion delays, the abstract (at every level but ``sge``) and the skew
bounds. At ``sge_compact`` they read its patched RTL and bench, its own rows
of insertion delays and bounds, and compared its LEF with ``sge``'s by
edge, layer and pin order.

Failing cases
-------------

After the release run the checkout was brought to commit 838e78c, which
changes only documents, records and the expected lines of the size check's
failing case, and ``make own-check-fails`` ran at the five levels. Every bad
input was caught at each level: the RTL without the output register's
reset, the bypassed scan flop, the small SLVT netlist on a wide floorplan
(at ``sge_compact`` also below its least starting utilization), the workload
taken as idle, the insertion delay moved by 10 ps, the moved abstract pin
(at ``sge_compact`` the swapped, moved and re-layered pins against ``sge``'s
abstract), the quoted bounds widened by 10 ps, and at the grade's two levels
``sge``'s bounds.

Release bars
------------

After the release run, ``signoff run --release`` at ``sge_compact`` ran in a
folder of its own on the same checkout and gave SIGNOFF PASS. With the bench
alone the mutants are caught as at the two ECO levels, exactly at the bar:

.. code-block:: text

   mutants all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   mutants control  90 % (at least 70), 18 of 20 caught
   SIGNOFF PASS sge_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other four levels' release bars were not run again, since their RTL,
bench and layouts are those of release 1.3.

Not checked
-----------

The failing cases of the own checks and the release bars ran after the
release run, not in it.
