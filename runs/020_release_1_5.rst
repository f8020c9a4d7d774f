Run 020: release 1.5
====================

Release 1.5 adds ``sge_spare``, ``sge`` laid out again with spare cells, and
``sge_spare_eco1``, the change of ``sge_eco1`` made on it in metal only
(Plan, Spare cells and a metal-only ECO: levels sge_spare and
sge_spare_eco1), beside the five levels of release 1.4. The release commit
is 67a35cf. The release run is ``make signoff`` on a clean checkout of that
commit with an empty build folder, beside the locked limits so that the lock
check could run. It built ``sge`` and ``sge_1250`` from the RTL, applied the
patches in ``eco/`` to a copy for each ECO level and for ``sge_compact``,
ran the ECO stages on each start level's final database, laid out
``sge_compact`` and ``sge_spare`` from their own synthesis, wrote every
level's hand-off views, ran the sign-off command and every own check of each
level, and compared the five released levels' final DEF and GDS with their
release 1.4 checksums. It took 158.0 minutes on 8 threads. A CI run on
another clean checkout ran beside its first 20 minutes.

Changes since release 1.4
-------------------------

The RTL, bench and constraints are those of release 1.4. The placement
script runs the spare stage only where a level sets ``SPARE_PITCH``, the ECO
scripts take the metal-only path only where a level sets ``ECO_METAL_ONLY``,
the floorplan check holds a level to a spare table only where it names one,
and the row-wire report, which no level's result reads, now measures both
levels alike (run 019). Before the release run, ``sge``, ``sge_1250``,
``sge_eco1``, ``sge_1250_eco1`` and ``sge_compact`` were rebuilt with the
changed scripts in the working tree and matched their release 1.4
checksums.

Released levels
---------------

``make check-released`` read every file of the five released levels as in
release 1.4:

.. code-block:: text

   sha256sum --strict -c runs/release_1_4.sha256
   build/flow/final/sge.def: OK
   build/flow/final/sge.gds: OK
   build/sge_1250/final/sge.def: OK
   build/sge_1250/final/sge.gds: OK
   build/sge_eco1/final/sge.def: OK
   build/sge_eco1/final/sge.gds: OK
   build/sge_1250_eco1/final/sge.def: OK
   build/sge_1250_eco1/final/sge.gds: OK
   build/sge_compact/final/sge.def: OK
   build/sge_compact/final/sge.gds: OK

``sge_spare``'s and ``sge_spare_eco1``'s final DEF and GDS have the SHA-256
of their builds in the working tree (runs 017 and 018): 69d69fb2... and
2d40f979... for ``sge_spare``, 34dc74ed... and 3b629328... for
``sge_spare_eco1``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_1250_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_spare_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - IR drop VDD, VSS
   * - ``sge``
     - +33.1 ps
     - +5.5 ps
     - 1.42%, 1.24%
   * - ``sge_1250``
     - +16.6 ps
     - +4.9 ps
     - 1.17%, 1.11%
   * - ``sge_eco1``
     - +32.1 ps
     - +5.4 ps
     - 1.42%, 1.24%
   * - ``sge_1250_eco1``
     - +16.6 ps
     - +4.0 ps
     - 1.17%, 1.11%
   * - ``sge_compact``
     - +22.6 ps
     - +5.5 ps
     - 0.70%, 0.66%
   * - ``sge_spare``
     - +16.1 ps
     - +6.4 ps
     - 1.08%, 1.09%
   * - ``sge_spare_eco1``
     - +16.1 ps
     - +6.4 ps
     - 1.08%, 1.09%

Each record check compared the run with ``runs/signoff.csv``, and the two
new levels' with the rows of runs 017 and 018. ``sge_spare_eco1``'s frozen
check kept 25 of 25 items with no cell added, removed, resized or moved.

Own checks
----------

Every own check of every level passed in the same run: the four-state runs
after reset on the RTL and the netlist, the scan shift through every chain,
size and SLVT share, the floorplan and scan targets, idle power, the clock
insertion delays, the abstract (at every level but ``sge``), the skew bounds
and, at the ECO levels, the held nets. At ``sge_spare`` the floorplan, scan
and spare check held the placed and the final DEF to the cluster table, and
at ``sge_spare_eco1`` it held the final DEF to the table with the used
spares held to their place, master, chain and clock alone.

CI
--

``bash .ci/run`` on a clean clone of 02f37ea with an empty home folder ended
with 18 passed, 0 failed in 19.8 minutes, beside the layouts and sign-offs
of runs 017 and 018. Its new steps took 147 s (``sge_spare`` through
placement with the spare check, its failing cases and the early checks) and
49 s (``sge_spare_eco1``'s patched copy, compared with ``sge_eco1``'s, and
the early checks on its synthesis). On a clean clone of b2449e3 it ended with
18 passed, 0 failed in 29.8 minutes, beside the two release-bar runs below,
which took most of the machine.

Failing cases
-------------

After the release run the checkout was brought to commit b2449e3, which
changes only documents and records, and ``make own-check-fails`` ran at
``sge_spare`` and ``sge_spare_eco1``. Every bad input was caught at both:
the RTL without the output register's reset, the bypassed scan flop, the
small SLVT netlist on a wide floorplan, the workload taken as idle, the
insertion delay moved by 10 ps, the moved abstract pin, the quoted bounds
widened by 10 ps, and the spare check's three cases (the spine's clusters
left out, one input untied, one flop out of its chain). The other five
levels' failing cases were not run again, since their scripts' results are
those of release 1.4.

Release bars
------------

``signoff run --release`` at ``sge_spare`` and at ``sge_spare_eco1`` ran in
folders of their own on the same checkout and gave SIGNOFF PASS at both.
With the bench alone the mutants are caught as at the earlier levels, exactly
at the bar:

.. code-block:: text

   sge_spare       mutants all 86.667 % (at least 85), 26 of 30 caught; control 90 % (at least 70), 18 of 20 caught
   sge_spare_eco1  mutants all 86.667 % (at least 85), 26 of 30 caught; control 90 % (at least 70), 18 of 20 caught
   SIGNOFF PASS sge_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_spare_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other five levels' release bars were not run again.

Not checked in the run
----------------------

The failing cases of the own checks and the release bars are not part of
``make signoff``, and ran after it.
