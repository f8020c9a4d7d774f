Run 018: metal-only ECO sge_spare_eco1
======================================

This run made ``sge_eco1``'s change (Interface, Saturation flag) on the final
database of ``sge_spare``'s layout 2 (run 017) with its spare cells alone,
as the level ``sge_spare_eco1`` (Plan, Metal-only ECO: level
sge_spare_eco1), and signed it off with ``--record``. The scripts are those
of commit 0353542. The ECO stages ran on 4 threads first and again on 8 in a
folder of their own, which gave the same final DEF (SHA-256 34dc74ed...) and
the same frozen table. ``sge_eco1``, rebuilt from its start with the changed
shared scripts, kept its release 1.4 checksums.

Patch and binding
-----------------

The patch found the same changed and added registers as for ``sge_eco1``,
and their cones from the synthesis onto the spare types came to 40 gates and
7 complement inverters, against the 16 gates of ``sge_eco1``'s cones from the
normal synthesis:

.. code-block:: text

   registers compared: 9633
   spare cells left out of the comparison: 912
   registers changed: 3 (u_axil_regs.s_axil_rdata[0], [1] and [7])
   registers added: 2 (u_axil_regs.saturated, u_ctrl.job_saturated)
   gates copied: 40
   inverters on matched complements: 7
   cells added: 0, cells removed: 0, cells moved: 0
   spares bound: 49, reach 30 um
     type        used   max distance    left free    left near
     AOI21x1       11        23.8 um           70            8
     INVx1          9        24.2 um          141           19
     NAND2x1       10        14.5 um          140           18
     NOR2x1         7        18.5 um          143           21
     OAI21x1       10        26.8 um           71            9
     SDFHx1         2        22.6 um           73           12
   spares beyond the reach from the centre of the pins that they connect: 0
   dead gates left in place: 12

"Left near" counts the free spares of a type within 30 um of a used spare of
that type. ``u_axil_regs.saturated`` took ``spare_33_flop`` on ``lite_clk``
and ``u_ctrl.job_saturated`` took ``spare_32_flop`` on ``clk``, both in the
control region. The nearest-first binding on the final database missed one
AOI21 by 1.1 um, where the trial on the placed base had bound every cell, so
the stage lets a gate with no spare in reach take the spare of a bound gate
that has another spare in reach, which bound every cell. The dead gates are
``_28390_``, ``_28392_``, ``_28393_``, ``_28395_`` to ``_28400_`` and
``_28422_`` to ``_28424_``, left in place with their inputs on their old
nets.

The padding stage measured every end that the change reaches and every end
between the clocks. One existing end, ``u_axil_regs.cycles[0]`` D, was 0.1 ps
short of its hold target at SS, and took ``spare_33_buf``, 16.6 um from the
pin. No end needed a spare that was not in reach.

Masks
-----

``scripts/mask_changes.py`` compared the two final DEFs. Every one of the
453,853 components, fillers and taps included, keeps its master, origin,
orientation and status, and only M2 to M7 and V1 to V6 changed:

.. code-block:: text

   layer       nets added    nets removed
   M1                   0               0
   M2                1155             560
   M3                 884             357
   M4                 314              99
   M5                 259              26
   M6                  66               6
   M7                  13               2
   M8, M9               0               0
   V1                 260             217
   V2                 641             308
   V3                 333             115
   V4                 208              32
   V5                 102               6
   V6                  26               4
   V7, V8               0               0
   special nets and fill: 0 on every layer

The changed nets are 109: 99 nets of the copied cones, the tie nets of the 9
clusters whose spares were taken, and the padded net. The other 50,305 nets
hold their wires exactly.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sge_spare_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   frozen placement pass 0 changes
   slack setup/func/SS pass 0.016084 ns (at least 0), u_scheduler.filled[9]$_DFF_P_/QN to u_mask_compress.current_remaining[3]$_DFFE_PP_/D
   slack hold/func/FF pass 0.006357 ns (at least 0), g_row[0].u_mac_row.accumulator[32]$_SDFF_PP0_/QN to g_row[0].u_mac_row.accumulator[113]$_SDFF_PP0_/SI
   ir drop/VDD pass 1.0834 % (at most 2), 7.58 mV at clkbuf_3_1__f__07246_ (72.198, 113.13)

Against the functional ECO
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sge_eco1`` on ``sge`` (run 011)
     - ``sge_spare_eco1`` on ``sge_spare``
   * - Cells added, removed
     - 18 (16 gates, 2 flops), 9 dead gates
     - 0, 0 (49 spares and one spare buffer used, 12 dead gates left)
   * - Fillers removed and put back
     - 91, 71
     - 0, 0
   * - Nets routed again
     - 63
     - 109
   * - Masks
     - All, since cells were added
     - M2 to M7 and V1 to V6
   * - Setup at SS, sign-off
     - +32.1 ps (``sge`` +33.1 ps)
     - +16.1 ps (``sge_spare`` +16.1 ps)
   * - Hold at FF, sign-off
     - +5.4 ps
     - +6.4 ps
   * - Idle standard-cell power over full load
     - 2.22%
     - 3.52% (``sge_spare`` 3.51%)

The metal-only fix routes 46 more nets than the functional ECO, because its
gates stand in clusters up to 26.8 um from their pins instead of beside them,
and each taken spare leaves its cluster's tie net to be routed again. Its
worst setup and hold paths are ``sge_spare``'s own, since the new paths have
slack to spare at 943.4 ps.

Not done
--------

The stage's failure where a cell has no spare of its type in reach was seen
on layout 1's database of run 017, which ended with "no free AOI21x1 within
30 um of the pins of eco_cell_28 (nearest 33.7 um)", and has no test case of
its own.

The stage lists, and does not fail on, a spare whose distance on the final
connections exceeds the reach (none did). The spare flops were chosen by
their leaves' arrival and the padding stage held the ends between the clocks
to ``sge_spare``'s bounds, but the leaf guards of ``sge_eco1`` only mark a
chosen flop in the report, because no sink joins a leaf. The new V1 vias
land on the cells' M1 pins, which the DRC deck passed, and M1 itself has no
new shape.
