Run 013: functional ECO of the grade
====================================

This run built the level ``sge_1250_eco1`` (Plan, Functional ECO of the
grade: level sge_1250_eco1) from ``sge_1250``'s final database as released
in 1.1, in the working tree on 8 threads, and signed it off. It took three
layouts, each from the hook-up stage on, because the first two tightened the
grade's skew bounds between ``clk`` and ``lite_clk``. The stages of
``sge_eco1`` ran on the grade with the settings of the level alone, and the
ECO stages up to GDS took between 2.5 and 4.5 minutes a layout.

Patch and hook-up
-----------------

The patched synthesis at 800 ps gave 41,834 cells (6.8% SLVT). Random-pattern
simulation against ``sge_1250``'s routed netlist found the same registers as
at ``sge_eco1``:

.. code-block:: text

   registers compared: 9633
   registers changed: 3
     u_axil_regs.s_axil_rdata\[0\]$_DFFE_PP_
     u_axil_regs.s_axil_rdata\[1\]$_DFFE_PP_
     u_axil_regs.s_axil_rdata\[7\]$_DFFE_PP_
   registers added: 2
     u_axil_regs.saturated$_DFF_P_
     u_ctrl.job_saturated$_DFFE_PP_
   gates copied: 16

The leaf rules of ``sge_eco1`` found candidates on the grade's tree at the
same guards, so no rule was changed. They left out the lite leaves 1, 2, 3
and 6, whose flops end ``clk`` to ``lite_clk`` paths within 1.0 ps of a
bound, and the core leaf 1. ``saturated`` went on ``clknet_leaf_9_lite_clk``
(12 sinks, 4.0 um away) and ``job_saturated`` on ``clknet_leaf_2_clk`` (30
sinks, 4.7 um away). They joined chains 4 and 3, each of 1,203 flops, with
no added change of clock branch.

Skew bounds
-----------

.. list-table::
   :header-rows: 1

   * - Layout
     - Late at SS
     - Early at SS
     - Late at FF
     - Early at FF
     - Largest insertion difference
   * - ``sge_1250``, quoted
     - 49.6 ps
     - 69.5 ps
     - 17.9 ps
     - 23.5 ps
     - n/a
   * - 1: rules of ``sge_eco1``
     - 49.3 ps
     - 69.7 ps
     - 17.8 ps
     - 23.6 ps
     - 0.31 ps
   * - 2: double spacing on M2 to M7
     - 49.1 ps
     - 69.9 ps
     - 17.8 ps
     - 23.6 ps
     - 0.48 ps
   * - 3: ends between the clocks padded
     - 51.0 ps
     - 69.7 ps
     - 18.0 ps
     - 23.6 ps
     - 0.31 ps

In the first layout the late bounds fell 0.3 ps at SS and 0.1 ps at FF below
the grade's quoted figures, on two unchanged paths: ``u_ingress.error_length``
to ``u_axil_regs.error_kind[2]`` at SS and ``u_ingress.error_tile[5]`` to
``u_axil_regs.error_tile[5]`` at FF. Their launch clocks and data delays
were as in ``sge_1250`` to 0.1 ps. The capture clocks came later, because
the whole ``lite_clk`` tree did: two nets of its delay line,
``lite_clk_delay_19792`` and ``lite_clk_delay_39794``, loaded 0.04 fF more,
and the leaves 6 and 10 0.15 and 0.21 fF more. The extracted coupling named changed nets on the next M3
track to the leaves, 36 nm from centre to centre:

.. code-block:: text

   clknet_leaf_6_lite_clk    0.191 fF to net8066
   clknet_leaf_10_lite_clk   0.271 fF to _05293_

The routing rule keeps changed nets off the clock trunks on M4 to M7, but
the grade's lite leaves and delay line reach their pins on M2 and M3. The
second layout gave the changed nets double spacing on every signal layer,
M2 to M7. It made the lite tree later still (0.48 ps at SS) and the SS bound
worse, so that rule was dropped. The third layout kept ``sge_eco1``'s rule and
let the padding stage hold every end between the clocks to the level's bound,
padding an end that no changed net is on at its own input. It padded
``u_axil_regs.error_kind[2]`` (0.3 ps short at SS) in the first round and
``u_axil_regs.error_tile[5]`` (0.1 ps short at FF) in the second, one delay
cell each. The rule is shared, and ``sge_eco1`` has no end below its bounds,
so its layout does not change (below).

Shifts on the grade's layout, against ``sge_1250``'s quoted figures: the
``clk`` insertion delays moved by 0.05 ps at most, the ``lite_clk`` ones by
+0.11 to +0.31 ps, all later. ``saturated`` took a lite leaf whose latest flop
lay 1.7 ps at SS and 1.1 ps at FF before the clock's latest register, and the
latest lite register moved 0.3 ps, inside the late guard of 1.0 ps.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sge_1250``
     - ``sge_1250_eco1``
   * - Cells added
     - n/a
     - 21: 16 gates, 2 SDFHx1, 3 delay cells
   * - Cells removed, resized, moved
     - n/a
     - 9 dead gates, 0, 0
   * - Nets rerouted, every other net held
     - n/a
     - 67, 3 of them made by the padding, and 9 removed
   * - Setup, func, SS (sign-off)
     - +16.6 ps
     - +16.6 ps
   * - Hold, FF (sign-off)
     - +4.9 ps
     - +4.0 ps
   * - Clamp path into ``job_saturated``, SS setup and FF hold (flow)
     - n/a
     - +223.6 ps and +8.8 ps
   * - IR drop, VDD
     - 1.17%
     - 1.17%
   * - Scan chain lengths
     - 1,203 and 1,204
     - 1,203 and 1,204

The worst setup path, ``u_writeback.row_sum[176]`` to
``u_writeback.row_sum[209]``, is ``sge_1250``'s. The clamp path starts at
``u_writeback.total[139]`` and ends at ``job_saturated`` through three new
gates. The worst hold path, ``scan_in[5]`` to
``g_row[0].u_mac_row.accumulator[43]``, is also ``sge_1250``'s, with the
same data and capture delays. Its input delay counts from the register
nearest the mean clock arrival, which the mode SDC finds through the
sign-off command's helper. With the two new flops that register moved from
``g_row[0].u_mac_row.drain_sum[57]`` to
``u_operand_banks.g_capture[3].captured_word[6]``, whose clock arrives
0.9 ps earlier at FF, and the slack fell by that much.

The held-net comparison found the other 51,204 nets identical to
``sge_1250``'s final DEF, and the router's checker found no violation.

Sign-off and own checks
-----------------------

The whole sign-off of the third layout passed but the record, which had no
rows yet (18.5 minutes on 6 cores). A second whole run with ``--record``
(14.8 minutes on 10 cores) wrote them, and the rows were committed:

.. code-block:: text

   PASS  frozen       24 of 24 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 732 s
   PASS  ir           2 of 2 items passed, 776 s
   PASS  mutants      2 of 2 items passed, 806 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sge_1250_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   slack   setup/func/SS 0.016626 ns, u_writeback.row_sum[176] to u_writeback.row_sum[209]
   slack   hold/func/FF  0.003984 ns, scan_in[5] to g_row[0].u_mac_row.accumulator[43]
   ir      drop/VDD 1.1719 %, drop/VSS 1.1093 %
   mutants 29 of 30 and 19 of 20 caught, lines and branches 100%

Every own check passed: the four-state runs after reset, the scan shift
through the eight chains, size and SLVT share (47,164 cells, 11.7% SLVT as
routed), floorplan and scan targets, idle power (2.52%, 0.752 of 29.83 mW), the insertion delays against ``sge_1250``'s rows,
the abstract against ``sge_1250``'s LEF and the skew bounds against
``sge_1250``'s rows. The bound check failed as it must against ``sge``'s
rows:

.. code-block:: text

   miss: lite_clk late at FF is bounded at 18.0 ps, tighter than 24.4 ps
   miss: lite_clk early at SS is bounded at 69.7 ps, tighter than 89.9 ps
   miss: lite_clk late at SS is bounded at 51.0 ps, tighter than 56.9 ps
   FAIL cross_clock_bounds: 3 of 4 bounds of level sge_1250_eco1 are tighter than those of sge

The project's own equivalence proof of the final netlist against the patched
RTL passed in 30 s on 4 threads. The ``bench`` check of the level passed with
``build/sge_eco1`` moved away (R33), and the patched bench without
``+cases=`` ended with ``BENCH FAIL``.

The shared scripts changed in this run (leaf guards and padding targets as
settings, the padding of ends between the clocks, the case folder of the
bench). ``make LEVEL=sge_eco1 layout`` then rebuilt ``sge_eco1``'s ECO stages,
and its final DEF, GDS and netlist came out with the SHA-256 of run 012's
(``8b1d743a``, ``3e202e2d`` and ``4329a41e``). ``make frozen-table`` found the
committed tables of both ECO levels equal to what the generator writes.

Not checked
-----------

The padding of unchanged ends between the clocks restores the bounds at the
ends that fell below them, but the coupling of changed nets to held clock
nets on M2 and M3 is not kept away, and it moved the ``lite_clk`` insertion
delays by up to 0.31 ps. The guards rest on the shifts seen on ``sge``'s and
the grade's layouts, not on a bound that holds for any patch.
