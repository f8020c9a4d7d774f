Run 006: release 1.0
====================

Release 1.0 hands the signed-off five-row block to chip integration. It
rests on the RTL frozen in run 005 and adds the hand-off views with their
check against routed timing, the integration notes, and three changes to the
flow that moved the layout.

Changes since run 005
---------------------

The timing stage extracts the parasitics once for each corner and writes each
corner's SPEF, and the hand-off carries ``sge_ss.spef`` and ``sge_ff.spef``.
The kit has one set of RC rules, so the two files are identical (49,750 nets,
65.58 pF). Each Liberty view is written in a session of its own from its own
corner's file, and ``make handoff`` now checks 216 arcs of 27 ports from every
port group against the routed timing at both corners. Every arc passed. Ten
at each corner were 2 to 22 ps pessimistic in the views, because the views'
writer adds delay where several inputs of a gate switch together.

The routed netlist of run 005 held eight buffers that drove nothing. The
synthesized netlist drives the scan outputs low through buffers from a tie
cell, and the scan stitching took the buffers off the ports but left them in.
The stitching now removes every cell that no longer drives anything.

The final hold repair kept 2 ps over the 8 ps hold uncertainty in run 005,
which left the sign-off's hold at FF at +3.3 ps. The closing notes of the kit
report hold inside a block 4 to 6 ps worse in flat timing at a top than
alone, so the margin of the final repair is now 6 ps. It added 8 buffers and
rerouted 16 nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - Setup WNS at SS, sign-off
     - +13.6 ps
     - +33.1 ps
   * - Hold WNS at FF, sign-off
     - +3.3 ps
     - +5.5 ps
   * - Static IR drop, VDD and VSS
     - 1.07%, 1.04%
     - 1.42%, 1.24%
   * - Cells placed and routed
     - 44,554 and 46,330
     - 44,581 and 45,824
   * - Hold buffers
     - 1,117 (91.2 um2)
     - 708 (57.8 um2)
   * - SLVT share, as placed
     - 5.3%
     - 5.2%
   * - Idle standard-cell power over full load
     - 2.27%
     - 2.21%

The setup gain and the fewer hold buffers come from a different placement
after the netlist lost its eight buffers, not from a change aimed at them.
The IR drop rose with it, at a clock buffer near the center.

Sign-off
--------

The release commit is cc5cb6f. A first whole run on a clean checkout of
a204fda (``make layout handoff``, the sign-off command with ``--record``, then
``make own-checks``) gave SIGNOFF PASS and recorded the new figures in
``runs/signoff.csv``, since the layout had moved from run 005. The release run
is ``make signoff`` on a clean checkout of cc5cb6f, which rebuilt every stage
from the RTL to the hand-off views, ran the sign-off command and the own
checks.

.. code-block:: text

   slack   setup/func/SS 0.033092 ns, u_writeback.row_sum[246] to u_writeback.total[141]
   slack   hold/func/FF  0.00549 ns, u_grad_feed.gradient_available[0] to u_mask_compress.fifo_read_pointer[1]/SI
   slack   hold/func/SS  0.021118 ns, s_axis_tuser[1] to u_ingress.in_type[1]
   ir      drop/VDD 1.4207 %, drop/VSS 1.2421 %, at clkbuf_0__07253_ (72.198, 76.95)
   PASS  lvs          7 of 7 items passed, 281 s
   PASS  drc          3 of 3 items passed, 471 s
   PASS  mutants      2 of 2 items passed, 500 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole run took 17.4 minutes on 8 threads. The bench's twelve runs took
3.56 s of simulation. Mutants were caught 29 of
30 and 19 of 20 with the extra bench (26 and 18 by the bench alone), coverage
was 100% of lines and branches, and ``FIGURE indices_per_cycle`` was 3.688.
The DRC deck found no violation, and its stock markers, which the command does
not judge, numbered 39,378. Power on the workload at TT was 72.0 mW. Every own
check passed, the idle power at 2.21% of full load (0.548 of 24.83 mW).

Duplicates
----------

``duplicates`` on the repository before the release found 60 pairs of places
that share six or more lines. Most are port lists and instance connections of
the RTL and the benches. The largest that is code is the bench's AXI4-Lite
agents, whose wait loops for a handshake repeat with other signal names in
the write and read tasks. They were left as they are, since the bench had
passed every run and mutant check of the release and a rewrite would have
needed those runs again. The flow's stages shared their closing writes and a
supply check, which now stand once in ``flow/setup.tcl``.

Not run
-------

The release bars of the sign-off command (``--release``) were not run. They
count the bench alone for mutants, which catches 26 of 30, exactly the bar.
