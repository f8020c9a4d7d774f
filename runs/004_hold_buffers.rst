Run 004: hold buffers traced to their causes, and the hold ECO stage
====================================================================

Run 003 signed off with 3,434 hold buffers, 280.0 um2 and 8.6% of its 39,773
cells. This run, at ROWS = 4 on the frozen RTL and at commit 117964c, traced
each of them to its cause on run 003's routed layout and removed the causes
that the flow controls. The hold report of the timing stage
(``hold_buffers.txt`` and ``hold_chains.txt`` in each mode's folder) gave the
figures below. Hold binds at FF, with the 8 ps hold uncertainty of both mode
constraints.

Causes
------

Each chain of hold buffers was timed on the worst hold path through it, and
its slack without the chain is that slack less the chain's cell delays. The
table splits run 003's buffers by the end of that path and by the first of
these reasons that holds: a miss at FF without the chain, a slack under the
15 ps margin, or a slack that met the margin even without the chain.

.. list-table::
   :header-rows: 1

   * - Path end
     - Miss at FF
     - Under the margin
     - Met without
     - Buffers
   * - Scan input (shift paths)
     - 211
     - 1,699
     - 134
     - 2,044
   * - SRAM input
     - 415
     - 248
     - 93
     - 756
   * - Flop data input, from an input port
     - 386
     - 0
     - 0
     - 386
   * - Flop data input, other
     - 0
     - 48
     - 197
     - 245

Three more sat on paths that neither mode times. The func and shift modes
gave the same split, within six buffers.

Chain order across clock-gate branches. The chains were stitched in vertical
strips by location alone, so 2,994 of the 8,176 scan hops ran from a flop on
one clock gate to a flop on another, and only 4,248 shared a leaf buffer. On
such a hop the capture clock came about 25 ps after the launch at FF, and the
two clock paths part near the root of the tree, which leaves the timer little
reconvergence credit. 1,889 of the 2,044 buffers on scan inputs were on these
hops, and 130 on hops within one branch. A typical one, from the hold report
of run 003:

.. code-block:: text

   chain hold4800,hold6751 (2 buffers), loads g_row\[2\].u_mac_row.drain_sum\[40\]$_DFF_P_/SI
     fast  slack    26.1 unbuffered    -4.7 buffers   30.7 launch   147.2 capture   172.6 data    60.5
           from g_row[3].u_mac_row.drain_sum[37]$_DFF_P_/QN (leaf clkbuf_leaf_5_g_row_3__u_mac_row__0838_, branch g_row\[3\].u_mac_row.u_drain_gate.u_icg)
           to g_row[2].u_mac_row.drain_sum[40]$_DFF_P_/SI (leaf clkbuf_leaf_6_g_row_2__u_mac_row__0838_, branch g_row\[2\].u_mac_row.u_drain_gate.u_icg)

The margin. 1,995 buffers sat on ends that met hold without them by less than
15 ps on extracted wires, and 424 more on ends that met even the margin
without them. The repairs ran on estimated wires after the tree and at global
route. In a first trial of the new stitching with a 5 ps margin, 235 of the
555 buffers of the repair at global route met hold without them once the
layout was extracted. Placement estimates against extraction of the same
routed layout put 95% of the ends within 30 ps of a miss at a loss of 3.4 ps
or less, and the flow's extraction read the worst hold slack 0.7 ps below
sign-off's (9.0 against 9.6 ps).

Repair at the slow corner. No buffer was needed at SS alone: every chain that
SS needs, FF needs as well. Without the buffers SS still misses on the input
port paths, by up to 31.7 ps, and on six shift hops across branches, so both
corners stay in the repair.

SRAM inputs. The SRAM views give every input 50 ps of hold time at every
corner, so an address or write-data path needs about that much data delay
beyond the skew to its launching flop. These buffers are the design's own,
in the pin channels that the floorplan keeps for them.

Input ports. The west stream inputs have a minimum input delay of 0 at the
registers' mean clock arrival, as the specification's port budgets give. A
register clocked after that mean, with the late derate on its clock path,
misses hold on a path with no delay of its own.

Fix
---

* The scan chains are stitched clock gate by clock gate. Each gate's flops are
  taken in columns of 5 um, up one and down the next, each gate after the one
  nearest the last, and the order is cut into eight chains of equal length.
  The chains now change clock gate 44 times in all and clock domain twice,
  with two lockup latches, and 6,804 hops share a leaf buffer.
* The margin on estimated wires is 5 ps, and hold is repaired only after the
  tree. The last repair runs on the routed layout with extracted wires, to a
  margin of 2 ps, in the new ``eco`` stage, which routes the changed nets again
  incrementally. That repair is kept to its margin: left alone, the router
  padded 235 ends that already met it, with 174 buffers.

The shift path of the example above now starts on the next flop of the same
leaf and meets hold with no buffer (shift mode, FF):

.. code-block:: text

   133.2 ^ clkbuf_leaf_5_g_row_2__u_mac_row__0838_/Y (BUFx8_ASAP7_75t_L)
   134.6 ^ g_row[2].u_mac_row.drain_sum[41]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   184.9 v g_row[2].u_mac_row.drain_sum[41]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   185.0 v g_row[2].u_mac_row.drain_sum[40]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   ...
   155.1 ^ clkbuf_leaf_5_g_row_2__u_mac_row__0838_/Y (BUFx8_ASAP7_75t_L)
   157.0 ^ g_row[2].u_mac_row.drain_sum[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   165.0   clock uncertainty
   143.2   clock reconvergence pessimism
   147.0   library hold time
    38.0   slack (MET)

Results
-------

Two trial builds, not kept, took each change alone: the new stitching with
the old margins and repairs (commit a5bf632), and the old stitching with the
new margins and the ECO stage. Timing is the flow's own timing stage on
extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Stitching alone
     - Margins alone
     - Run 004
   * - Hold buffers
     - 3,434
     - 1,696
     - 1,645
     - 935
   * - Hold buffer area (um2)
     - 280.0
     - 146.1
     - 130.0
     - 77.7
   * - on scan inputs
     - 2,044
     - 265
     - 730
     - 16
   * - on SRAM inputs
     - 756
     - 864
     - 510
     - 527
   * - on paths from input ports
     - 386
     - 443
     - 385
     - 387
   * - Cells, standard-cell area (um2)
     - 39,773, 6,226.5
     - 38,245, 6,095.1
     - 37,984, 6,077.9
     - 37,498, 6,016.0
   * - Hold WNS FF, func and shift (ps)
     - +9.0
     - +10.9
     - +6.1
     - +2.4
   * - Hold WNS SS, func and shift (ps)
     - +30.2
     - +31.8
     - +22.5
     - +10.4
   * - Setup WNS SS, func (ps)
     - +19.2
     - +23.4
     - +20.2
     - +23.7

Hold closes at FF and SS in both modes. The sign-off command's slack check
alone (``--only slack``) on the layout of run 004 passed its 36 items, with
hold slack +2.3 ps and setup slack +34.5 ps, against the flow's +2.4 and
+23.7 ps. The ECO stage found nothing under its 2 ps margin on run 004, so it
routed nothing again. Trials of the stage on the same layout at margins of 8
and 15 ps inserted 9 and 268 buffers, routed 20 and 542 nets again with no
router violation left, and raised the extracted hold slack at FF to +8.1 and
+14.2 ps.

The placed layout of run 004 passed the floorplan check and equivalence with
the RTL. The netlist after the ECO stage passed the shift simulation through
all eight chains and the four-state check, and the hand-off views were
written from it and agree with the layout.

Not checked
-----------

The whole sign-off was not run on this layout, only its slack check. The
retry of the ECO stage's detailed route after DRT-1231 has not been exercised,
since no route stopped on it. The figures are at ROWS = 4. Paths through the
SRAMs rest on their typical-only views and are estimates.

The 527 buffers on SRAM inputs and the 387 on input-port paths remain. They
follow from the SRAMs' hold time and from the specification's minimum port
delays, and the flow does not change either. Of the SRAM buffers, 92 met hold
without them once extracted, the price of the 5 ps margin on placement
estimates.
