Run 022: power recovery layouts of sge_low_power
=================================================

This run built the level ``sge_low_power`` with its RTL gates, its clock tree
for power and its recovery stage (Plan, Power recovery: level sge_low_power)
in the working tree on 8 threads, and signed the final layout off whole with
``signoff run signoff/sge_low_power.toml -j 10 --record``. The layouts that
decided something were signed off with ``--only slack,power,goals``. The
scripts and settings of the final layout are those of commit 7ee6953.
The seven released levels, rebuilt to GDS in folders of their own with every
shared script of commit 7ee6953 (the ECO levels from their start levels'
builds, which make brought up to date with the changed placement script),
kept all fourteen final files' release 1.5 checksums
(``runs/release_1_5.sha256``). This is no release run: it was not a clean
checkout and ran no sign-off of those levels.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Changes
     - Standard-cell power (mW)
     - Setup SS (ps)
     - Hold FF (ps)
   * - Baseline (run 021)
     - ``sge_eco1``'s function, pins placed for its own netlist
     - 24.902
     - +18.7
     - +5.7
   * - Gates, own pins
     - RTL gates, pins placed for its own netlist
     - 21.963
     - +24.4
     - +6.0
   * - Gates
     - RTL gates, ``sge``'s pins
     - 22.508
     - +17.4
     - +4.7
   * - Tree
     - and the leaf pass of the clock tree
     - 22.018
     - +39.8
     - +6.4
   * - Final
     - and the recovery stage
     - 21.711
     - +7.3
     - +4.8

The first layout with the gates kept the pins that the pin placer chose for
its netlist, and its hand-off LEF differed from ``sge``'s in 348 pins, so
``make check-abstracts`` failed. The pin placer follows the netlist. The
level now takes every signal pin from ``sge``'s floorplan, as the grade
does, and that layout drew 0.55 mW more, almost all in the clock tree (4.31
against 3.64 mW), whose ``clk`` tree came out with 605 buffers in 11 levels
instead of 375 in 9. The gain of each later change is counted from the layout
with ``sge``'s pins.

.. list-table::
   :header-rows: 1

   * - mW at TT, sign-off
     - ``sge_eco1``
     - Baseline
     - Gates
     - Tree
     - Final
   * - Clock tree
     - 4.133
     - 4.571
     - 4.312
     - 3.689
     - 3.686
   * - Registers
     - 10.811
     - 10.932
     - 9.698
     - 9.716
     - 9.666
   * - Logic
     - 9.262
     - 9.400
     - 8.498
     - 8.613
     - 8.358
   * - Crossbar
     - 3.120
     - 3.204
     - 2.826
     - 2.821
     - 2.809
   * - Scheduler
     - 2.504
     - 2.550
     - 2.381
     - 2.414
     - 2.386
   * - MAC rows, sum
     - 10.164
     - 10.224
     - 9.105
     - 9.205
     - 9.013
   * - Write-back
     - 0.173
     - 0.174
     - 0.019
     - 0.020
     - 0.017
   * - Operand banks, ingress, compressor, feed
     - 3.651
     - 3.677
     - 3.350
     - 3.360
     - 3.305
   * - LVT cells
     - 7.257
     - 7.999
     - 7.123
     - 6.285
     - 4.494
   * - RVT cells
     - 15.305
     - 15.005
     - 14.156
     - 14.124
     - 16.442
   * - SLVT cells
     - 1.644
     - 1.898
     - 1.230
     - 1.609
     - 0.774

The units come from ``scripts/power_breakdown.py`` on each run's
per-instance table, with each unnamed cell counted to the unit of the
nearest named cell that it drives. The gates cut the registers by 1.23 mW
and the logic by 0.90 mW against the baseline, the delay line's gates by row
and the crossbar's gates most in the MAC rows (1.12 mW) and the crossbar
(0.38 mW), and the SRAM hold gates most in write-back (0.16 mW). The clock
tree fell by only 0.26 mW with 44 more gates and 59 fewer buffers, and the
hold buffers fell from 1,229 to 1,189.

Clock tree
----------

The leaf pass resized 417 of the 462 leaf buffers of ``clk``, 112 of them
from BUFx12f to BUFx5 and 86 from BUFx8 to BUFx4, and no leaf of
``lite_clk``, whose registers are all clocked within 2 ps of each other.

.. list-table::
   :header-rows: 1

   * - Figure
     - Gates
     - Tree
   * - ``clk`` buffers, levels
     - 605, 11
     - 605, 11
   * - ``clk`` insertion at SS, first, mean and last register
     - 264.1, 272.2, 287.9 ps
     - 257.1, 278.6, 296.0 ps
   * - ``clk`` skew at SS and FF, routed
     - 23.8, 15.6 ps
     - 38.9, 23.8 ps
   * - Hold buffers
     - 1,189
     - 1,050
   * - Clock tree power
     - 4.312 mW
     - 3.689 mW

The smaller leaves slow the edges at their registers, which moves the mean
arrival later and spreads the arrivals, but no register is clocked later
than the latest before the pass at the tree stage. The skew bounds between
the clocks are the level's own. On the ungated baseline the same pass cut
the clock tree by 0.50 mW, and two other trials were left: leaves limited to
BUFx4 to BUFx6f made the builder form smaller clusters (775 buffers, 380 more
hold buffers, no gain), and x12f and x16f leaves with the pass after them
saved 0.17 mW of trunk power but clocked the SRAMs 20 ps earlier, after which
setup repair put back SLVT cells worth 0.24 mW.

Recovery stage
--------------

::

   candidates 12778, trials 13643, refused for setup 2862, hold 92, limits 614, power 2527
   left alone: 631 clock cells, 48 registers on shared or reference clock nets
   resized 580, taken back 6, nets routed again 1255
   RVT twins 6968, taken back 69
   cells changed 7472, detailed route violations 0, antenna violations 0

   kind                         cells     before      after      saved   (uW at TT, the cells' own power)
   LVT to RVT                    4668    1801.47    1709.18      92.29
   LVT to RVT, downsized           49      17.36      16.38       0.98
   SLVT to RVT                   2230     760.97     635.90     125.06
   SLVT to RVT, downsized         105      86.96      64.38      22.58
   downsized                      420     160.18     131.40      28.78

The stage's own count gave 0.309 mW on the flow's extraction, and the
sign-off 0.307 mW between the tree and the final layout. An LVT cell moved to
RVT saved 5% of its power and an SLVT cell 16%, as the kit's tables give at
equal activity (Design review, R47). The stage's first versions took the
workload's activity from the sign-off's run on the layout before it, which a
clean build does not have. It now takes it from the idle-power check's
netlist simulation of the workload on the hold-repaired netlist, read as a
VCD. That first stopped on 714 pins without activity: the port buses are
dumped as vectors, which the VCD's pin names do not carry, and the timer
gives the clock network its clocks' activity. Those pins are now passed over
and counted. The stage took 3.5 to 4 minutes on 8 threads, and
``repair_timing -recover_power`` gave no change on the baseline's database at 50 and
100% (run in a scratch folder).

Register activity
-----------------

``make LEVEL=sge_low_power register-activity`` on the level's copy found 359
vectors with 9,676 flops on 93 clock nets, in the same window as the
baseline's. The gated vectors now open only in their cycles, and the
report's candidates are the nine that the plan leaves ungated (Power
recovery, item 3):

::

   vector                                 flops  gate                                     clocked  enable_low  changed
   u_crossbar.g_row[0].low_word              64  u_crossbar.g_row[0].u_word_gate            13110           0    12492
   u_crossbar.g_row[0].window                64  u_crossbar.g_row[0].u_window_gate          13110           0    13110
   u_operand_banks.u_bank_0.held_data        64  u_operand_banks.u_bank_0.u_hold_gate       10909           0     4098
   u_grad_feed.u_ram_grad.held_data          64  u_grad_feed.u_ram_grad.u_hold_gate          8212           0     8212
   u_mask_compress.u_ram_mask_0.held_data    32  u_mask_compress.u_ram_mask_0.u_hold_gate    2048           0     2048
   u_scheduler.g_stage[2].g_lane[0].gradient  8  u_scheduler.g_stage[2].g_lane[0].u_lane_gate 13110        0    13062
   u_scheduler.slot_position                130  u_engine_gate                              17786        2242    15544

   candidates: 9 vectors, 416 flops
   u_axil_regs.cycles, .positions, .s_axil_rdata, .cfg_tiles, .error_tile   free (lite_clk)
   u_ctrl.job_tiles                                                         free (clk)
   u_egress.m_axis_tdata, .skid_data                                        u_egress.u_egress_gate, 33 clocked cycles
   u_writeback.pass_tile                                                    u_writeback.u_control_gate, 130 clocked cycles

``u_scheduler.slot_position``, the largest vector on the root gate, holds in
12.6% of its clocked cycles and is no candidate.

Sign-off
--------

::

   SIGNOFF PASS sge_low_power: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=7337.4 ... power_mw=69.575 ... setup_slack_ns=0.007277 hold_slack_ns=0.004837 ...
            standard_cell_power_mw=21.711
   PASS  goals        3 of 3 items passed
   PASS  ir           drop/VDD 1.1473 %, drop/VSS 1.1366 % (at most 2)
   PASS  mutants      29 of 30 caught (1 others proved equivalent); 19 of 20 caught

Every own check of the level passed (``make LEVEL=sge_low_power
own-checks``), with the insertion delays and skew bounds of this layout
quoted in the integration notes:

::

   PASS xprop_rtl
   PASS xprop_netlist
   PASS scan_shift
   PASS size              placed cells 44,939, start utilization 46.2%, SLVT 4.8%
   PASS floorplan         floorplan and scan targets met, pins from sge's floorplan
   PASS idle_power        2.54% (0.568 of 22.34 mW)
   PASS clock_insertion   all 16 figures within 0.05 ps
   PASS abstracts         equal to sge's but for the cell's name
   PASS cross_clock_bounds

The idle check's own figure of the workload's standard-cell power, 22.34 mW,
is above the sign-off's 21.71 mW. It takes its activity from the
four-state simulator's VCD, which annotated 99.8% of the pins, not from the
sign-off's run, and the difference between the two was not traced.

The own checks' failing cases ran at the level after the own checks, and
every bad input was caught (``make LEVEL=sge_low_power own-check-fails``
exited 0).

CI
--

``bash .ci/run`` on a clean clone of 7ee6953 with an empty ``HOME`` passed
all 22 steps in 7.9 minutes, while the level's own-check failing cases ran
beside it. The patched copies take 10 s before the lanes. The lanes then ran
side by side: the function checks of ``sge``, ``sge_eco1`` and
``sge_low_power`` took 274, 289 and 288 s, the layout lane of ``sge``, the
grade, ``sge_compact`` and ``sge_low_power`` 133, 116, 98 and 118 s,
and ``sge_spare``'s placement 140 s. The time on an idle machine was not
measured.

Not run
-------

The release run of the eight levels. Run 021's baseline was not rebuilt with
``sge``'s pins, so the baseline and the final layout also differ in their
pins.
