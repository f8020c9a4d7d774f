Run 023: release 1.6
====================

Release 1.6 adds ``sge_low_power``, the function of ``sge_eco1`` laid out
anew in ``sge``'s place with finer clock gates, a clock tree built for power
and a recovery stage (Plan, Power recovery: level sge_low_power), beside the
seven levels of release 1.5. The release commit is 00e1e84. The release run
is ``make signoff`` on a clean checkout of that commit with an empty build
folder, beside the locked limits so that the lock check could run. It built
``sge`` and ``sge_1250`` from the RTL, applied the patches in ``eco/`` to a
copy for each ECO level, for ``sge_compact`` and for ``sge_low_power``, ran
the ECO stages on each start level's final database, laid out
``sge_compact``, ``sge_spare`` and ``sge_low_power`` from their own
synthesis, wrote every level's hand-off views, ran the sign-off command and
every own check of each level, and compared the seven released levels' final
DEF and GDS with their release 1.5 checksums. It took 154.4 minutes on 8
threads, and exited 0.

Changes since release 1.5
-------------------------

The RTL, bench and constraints of the seven released levels are those of
release 1.5. The shared scripts changed only behind settings that those
levels leave empty: the kept port buffers in placement, the leaf pass of the
clock tree and the recovery stage (run 022).

Released levels
---------------

``make check-released`` read every file of the seven released levels as in
release 1.5:

.. code-block:: text

   sha256sum --strict -c runs/release_1_5.sha256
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
   build/sge_spare/final/sge.def: OK
   build/sge_spare/final/sge.gds: OK
   build/sge_spare_eco1/final/sge.def: OK
   build/sge_spare_eco1/final/sge.gds: OK

``sge_low_power``'s final DEF and GDS have the same SHA-256 as the layout
that run 022 signed off, built in the working tree (dc7fcc7d... and
c45912d0...). ``runs/release_1_6.sha256`` holds the sixteen sums of this
build, written by ``sha256sum`` over the fourteen files above and
``sge_low_power``'s two, and ``make check-released`` now compares them.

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
   SIGNOFF PASS sge_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - IR drop VDD, VSS
     - Standard-cell power (mW)
   * - ``sge``
     - +33.1 ps
     - +5.5 ps
     - 1.42%, 1.24%
     - 24.20
   * - ``sge_1250``
     - +16.6 ps
     - +4.9 ps
     - 1.17%, 1.11%
     - 29.20
   * - ``sge_eco1``
     - +32.1 ps
     - +5.4 ps
     - 1.42%, 1.24%
     - 24.21
   * - ``sge_1250_eco1``
     - +16.6 ps
     - +4.0 ps
     - 1.17%, 1.11%
     - 29.21
   * - ``sge_compact``
     - +22.6 ps
     - +5.5 ps
     - 0.70%, 0.66%
     - 24.28
   * - ``sge_spare``
     - +16.1 ps
     - +6.4 ps
     - 1.08%, 1.09%
     - 24.92
   * - ``sge_spare_eco1``
     - +16.1 ps
     - +6.4 ps
     - 1.08%, 1.09%
     - 24.92
   * - ``sge_low_power``
     - +7.3 ps
     - +4.8 ps
     - 1.15%, 1.14%
     - 21.71

``sge_low_power``'s goal item read 21.711 mW (clock 3.686, registers 9.666,
logic 8.358) against at most 22.27, 10.3% below ``sge_eco1``'s 24.206 mW.
Each record check compared the run with ``runs/signoff.csv``, and
``sge_low_power``'s 21 figures equal the rows of run 022 to the recorded
digit.

Own checks
----------

Every own check of every level passed in the same run, with the figures of
release 1.5 at the seven released levels and those of run 022 at
``sge_low_power``: idle 2.54% (0.568 of 22.34 mW), all 16 insertion figures
within 0.05 ps of its own rows, its abstract equal to ``sge``'s but for the
cell's name, and its skew bounds at 81.0 and 84.0 ps (SS) and 34.7 and
25.7 ps (FF).

Failing cases and release bars
------------------------------

After the release run, ``make LEVEL=sge_low_power own-check-fails`` ran on
the same checkout and build at 00e1e84 and caught every bad input: the RTL
without the output register's reset, the bypassed scan flop, the small SLVT
netlist on a wide floorplan, the workload taken as idle, the insertion delay
moved by 10 ps, the moved abstract pin and the quoted bounds widened by
10 ps. It took 2.0 minutes. The other seven levels' failing cases were not
run again, since their scripts' results are those of release 1.5.

``signoff run signoff/sge_low_power.toml --release`` ran in a folder of its
own on the same build and gave SIGNOFF PASS in 12.6 minutes. With the bench
alone the mutants are caught as at the other levels, at the bar:

.. code-block:: text

   mutants  all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
            control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   SIGNOFF PASS sge_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The survivors of the bench alone are mutants 6, 12, 15 and 27 of the draw
over all modules and 103 and 109 of the control draw. Mutants 6 and 27 hold
an SRAM's enable high, mutant 109 holds the root gate's enable high, and
mutant 12 inverts a lane gate's test enable as seen at another gate's pin.
The pin checkers of the extra bench catch all but 15 and 103 (Verification,
Patched bench of sge_low_power). The other seven levels' release bars were
not run again.

Gate enable check on the release build
--------------------------------------

The gate enable check (Verification, Gate enable check) came after the
release commit. With the checkout brought to commit 29ae21c, which changes
no RTL, script of the layout or constraint, ``make LEVEL=sge_low_power
check-gate-enables check-gate-enables-fails`` ran on the release build. All
twelve runs ended in ``BENCH PASS`` with no gate off its rule, every kind was
opened by its condition, by ``engine_clear`` alone and closed, and all 15
mutants of the failing cases were caught at their gates:

.. code-block:: text

   kind crossbar_word: 5 gates, edges 497632 by condition, 3852 by engine_clear alone, 1109111 closed
   kind sram_hold: 8 gates, edges 474357 by condition, 6145 by engine_clear alone, 2096450 closed
   kind ingress_error: 1 gates, edges 5 by condition, 771 by engine_clear alone, 321331 closed
   PASS gate_enables
   mutant crossbar_word_no_clear: FAIL gate_enables: sge_tb.dut.u_crossbar.g_row[0].u_word_gate (crossbar_word) enable differs from the plan's rule
   19 passed, 0 failed

CI
--

``bash .ci/run`` on a clean clone of 29ae21c with an empty ``HOME`` passed
all 24 steps in 10.6 minutes, beside the idle checks of run 024 on 4
threads. The gate enable check took 57 s in the power recovery level's
function lane, and its failing cases 312 s after ``sge_spare``'s placement,
whose lane ended at 509 s. The layout lane of ``sge``, the grade,
``sge_compact`` and ``sge_low_power`` ended last, at 634 s.

Not checked in the run
----------------------

The failing cases of the own checks and the release bars are not part of
``make signoff``, and ran after it. The gate enable check and the idle check
with propagated clocks (run 024) came after the release commit and are not
part of this release run.
