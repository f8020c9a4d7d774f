Run 021: baseline layout of sge_low_power
=========================================

This run laid the level ``sge_low_power`` out once with ``sge_eco1``'s
function and ``sge``'s settings, before any power change (Plan, Power
recovery: level sge_low_power, Baseline; Design review, R45). It was built
with ``make LEVEL=sge_low_power LOW_POWER_PATCH= layout`` on 8 threads from
the settings of commit efc4709 without the port-buffer setting, which this
run led to, and signed off whole with ``signoff run
signoff/sge_low_power.toml -j 6``. The layout took 3.0 minutes to GDS and
the sign-off 17.5 minutes.

Power
-----

The sign-off's power step gave 24.902 mW of standard-cell power on the
workload at TT, 0.696 mW above ``sge_eco1``'s 24.206 mW, so the cut to the
goal of 22.27 mW is 2.63 mW from this layout. The groups are the sign-off's
figures, the units and threshold voltages come from ``scripts/power_breakdown.py``
on the two runs' per-instance tables, each unnamed cell counted to the unit of
the nearest named cell that it drives.

.. list-table::
   :header-rows: 1

   * - mW at TT
     - ``sge_eco1`` (run 020)
     - Baseline
   * - Clock tree
     - 4.133
     - 4.571
   * - Registers
     - 10.811
     - 10.932
   * - Logic
     - 9.262
     - 9.400
   * - Total
     - 24.206
     - 24.902
   * - Crossbar
     - 3.120
     - 3.204
   * - Scheduler
     - 2.504
     - 2.550
   * - MAC rows 0 to 4
     - 2.038, 2.009, 2.021, 2.071, 2.025
     - 2.038, 2.008, 2.087, 2.023, 2.068
   * - Compressor
     - 1.142
     - 1.155
   * - Gradient feed
     - 1.081
     - 1.091
   * - Operand banks
     - 0.738
     - 0.737
   * - Ingress
     - 0.690
     - 0.694
   * - Other units
     - 0.634
     - 0.681
   * - LVT cells
     - 7.257
     - 7.999
   * - RVT cells
     - 15.305
     - 15.005
   * - SLVT cells
     - 1.644
     - 1.898

Clock tree
----------

The new layout's tree is deeper than ``sge``'s, as ``sge_spare``'s was in
run 017. Most of the rise in power is in it, and the hold repair that its
later SRAM clock pins brought made the logic rise.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sge`` (run 006)
     - Baseline
   * - ``clk`` buffers, levels
     - 561, 9
     - 664, 12
   * - Clock buffers by size, all trees and SRAM copies
     - 315 BUFx8, 216 BUFx12f, 60 BUFx4
     - 247 BUFx8, 271 BUFx12f, 172 BUFx4
   * - ``clk`` mean insertion at SS and FF
     - 274.6 and 163.9 ps
     - 283.7 and 176.0 ps
   * - SRAM clock pins against the registers' mean at FF
     - -3.0 to +4.2 ps
     - +5.5 to +14.5 ps
   * - Hold buffers
     - 708
     - 1,229

The hold buffers rose at the SRAM inputs (507 on paths from another branch
against 195, 122 from another leaf of the same branch against 18), because
the SRAM clock pins, which the tree stage hangs on copies of the nearest leaf
buffer, are clocked 6 to 15 ps after the registers' mean at FF instead of
within 4 ps of it. The tree builder printed that it built the tree deep
(CTS-0995, cells that lie far apart joined in twos to fours), which it did
not print at ``sge``, ``sge_spare`` or ``sge_compact``. Its sinks differ from
``sge``'s by one register and by the placement around it. The cause inside
the tree builder was not traced further, since the level's finer gates
changed the tree's sinks. With them the same builder gave 375 buffers in 9
levels and 750 hold buffers (run 022).

Sign-off
--------

The run failed in three checks, every other check passed:

::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tvalid
   FAIL  goals        2 of 3 items passed
           fail standard_cell_power_mw: 24.902 (at most 22.27)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for sge_low_power

Setup slack was +18.7 ps at SS and hold slack +5.7 ps at FF. The placement
stage's setup repair took out the port buffer of ``s_axis_tvalid``, which it
does not do at ``sge``. The level now keeps its port buffers from the repairs
(``KEEP_PORT_BUFFERS``, commit efc4709).

Register activity
-----------------

``make register-activity`` on ``sge_eco1``'s patched copy found 307 register
vectors with 9,676 flops on 49 clock nets, in the workload window of 72.7 to
16,908.0 ns (17,834 edges of ``clk``). The root gate passes 17,786 of them.
The vectors of at least 16 flops whose data enable is low in more than a
quarter of their clocked cycles:

::

   vector                                 flops  gate                        enable        clocked  enable_low  changed
   u_writeback.u_ram_psum.held_data         128  u_engine_gate               read_done       17786       17738       32
   u_grad_feed.u_ram_grad.held_data          64  u_engine_gate               read_done       17786        9574     8212
   u_operand_banks.u_bank_0.held_data        64  u_engine_gate               read_done       17786        6877     4096
   u_ingress.mask_write_data                 32  u_engine_gate               stage_busy      17786       13690     4096
   u_mask_compress.u_ram_mask_0.held_data    32  u_engine_gate               read_done       17786       15738     2048
   u_ingress.length_last                     18  u_engine_gate               (18 nets)       17786       17770       13
   u_axil_regs.s_axil_rdata                  32  free (lite_clk)             read_fire         8917        8911        6
   u_ctrl.job_tiles                          16  free (clk)                  start_taken      17834       17834        0
   u_egress.m_axis_tdata                    128  u_egress.u_egress_gate      output_free         33          17       16

These are 9 of the 22 rows; the others are the three other operand banks and
the second mask bank, like their first, the compressor's half word,
ingress's error and gradient tile, the lite domain's cycle, position,
configuration and error registers, egress's skid word and write-back's pass
tile. The choice of gates from them is given in the plan (Power recovery,
item 3).

Not run
-------

The own checks were not run on this layout, since it is no deliverable.
