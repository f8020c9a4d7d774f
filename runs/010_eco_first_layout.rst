Run 010: first layout and sign-off of the functional ECO
========================================================

The functional ECO ``sge_eco1`` (Plan, Functional ECO: level sge_eco1) was
built for the first time on ``sge``'s routed database, and ``sge`` and
``sge_1250`` were signed off again beside it. The runs were made in the
working tree on 8 threads, not from a clean checkout, so this is not a
release run.

sge and sge_1250
----------------

``sge`` was rebuilt from the RTL to GDS with the level's own settings and
signed off on the layout of the checkout's first commit of this branch
(90815d6). ``sge_1250`` was rebuilt and signed off at 0ee645a. Neither
level's RTL, settings or scripts changed on this branch. Both gave SIGNOFF
PASS with 29 checks each, and each record check found the figures of run 009
to the last digit (setup +33.1 and +16.6 ps, hold at FF +5.5 and +4.9 ps).
Their own checks were not run in this run.

The ECO stages
--------------

The patched RTL was synthesized with ``sge``'s script (42,012 cells against
41,702). The patch stage simulated every register's next state in the patched
synthesis and in ``sge``'s routed netlist on 8,192 random patterns and found
two new registers (``u_ctrl.job_saturated`` and ``u_axil_regs.saturated``)
and three changed ones (``s_axil_rdata`` bits 0, 1 and 7). Their fan-in cones
were copied in and cut at 25 nets that simulate equal to nets of the routed
netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 18 (16 gates and 2 scan flops ``SDFHx1``)
   * - Dead gates removed
     - 9, with their 9 nets
   * - Fillers
     - 91 removed under the new cells, 71 put in the gaps afterwards
   * - Nets routed, every other net held
     - 62
   * - Start cells moved
     - 0
   * - Router violations on the whole layout
     - 0
   * - Hold delay cells
     - 0
   * - Scan chains lengthened
     - chain 2 to 1,205 flops, chain 3 to 1,204

``job_saturated`` was hung on the ungated leaf ``clknet_leaf_0_clk`` and
``saturated`` on ``clknet_leaf_5_lite_clk``, chosen by arrival to keep the
most hold slack on the new paths between the clocks. The held-net comparison
found the 49,773 other nets and the supply wiring byte for byte as in
``sge``'s final DEF.

Timing and bounds
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sge``
     - ``sge_eco1``
   * - Setup, func, SS (sign-off)
     - +33.1 ps
     - +35.0 ps
   * - Hold, FF (sign-off)
     - +5.5 ps
     - +5.4 ps
   * - New clk to lite_clk paths, hold at FF and SS (flow)
     - n/a
     - 53.9 and 118.0 ps, against 24.4 and 56.9 ps
   * - New lite_clk to clk paths, hold at FF and SS (flow)
     - n/a
     - 90.4 and 225.0 ps, against 21.2 and 89.9 ps
   * - Skew bounds at SS, late and early (flow)
     - 56.9 and 89.9 ps
     - 57.0 and 90.6 ps
   * - Skew bounds at FF, late and early (flow)
     - 24.4 and 21.2 ps
     - 24.5 and 22.8 ps

No bound is tighter than ``sge``'s. The sign-off command passed every check
of ``sge_eco1`` (frozen 24 of 24, equivalence, bench, coverage, mutants 29 of
30 and 19 of 20, slack, routing, lvs and drc among them) but the record,
which had no row for the level:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sge_eco1: run once with --record, and commit it
   SIGNOFF FAIL sge_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

A second whole run with ``--record`` failed gate simulation and equivalence
and counted 41,702 synthesized cells, because during the run a scratch build
in the same build folder had synthesized the unpatched RTL into the level's
synthesis folder. Its rows were not committed, so the level has none in
``runs/signoff.csv`` yet, and ``make LEVEL=sge_eco1 synth`` afterwards
synthesized the patched RTL again (42,012 cells). The scratch builds of this
run shared one build folder, which the next run must avoid.

Clock insertion delays
----------------------

The own check of the insertion delays missed 8 of its 16 figures:

.. code-block:: text

   clk_insertion_ss_max_ps                   278.1   280.567     -2.467
   clk_insertion_ff_max_ps                   168.1   169.487     -1.387
   lite_clk_insertion_ss_min_ps              282.5   284.99      -2.49
   lite_clk_insertion_ff_min_ps              164.7   166.0       -1.31

The ``lite_clk`` leaf chosen had held only the clock's earliest sink, a
lockup latch on 0.03 fF of wire, and the new flop's 2 fF made that leaf, and
with it the clock's earliest arrival, 2.5 ps later. A trial in a build folder
of its own excluded the leaves of each clock's earliest and latest registers
from the choice. ``saturated`` then went on ``clknet_leaf_3_lite_clk`` and
``job_saturated`` on ``clknet_leaf_3_clk``, every ``lite_clk`` figure came
within 0.5 ps, and the four ``clk`` latest figures stayed as above, to the
picosecond, although the new flop no longer sat on the latest leaf. The
``clk`` shift therefore comes from elsewhere. The likeliest cause is the
coupling of rerouted nets to a held clock trunk (one trunk,
``clknet_0__07250_``, gained 2.3 fF), which the extraction counts as load.
The trial's change was not adopted, since its frozen table and sign-off were
not run. The miss is listed in ``signoff/pending``.

Not run
-------

The own checks of ``sge_eco1`` other than the insertion delays and the skew
bounds (scan shift, four-state runs, size, floorplan, idle power, abstract),
``make handoff`` at the level, and ``make signoff`` from a clean checkout.
