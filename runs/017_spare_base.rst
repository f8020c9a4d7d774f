Run 017: spare clusters and first layouts of sge_spare
======================================================

This run built the level ``sge_spare`` (Plan, Spare cells and a metal-only
ECO: levels sge_spare and sge_spare_eco1) in the working tree on 8 threads:
five versions of the spare stage at placement, two of them taken to GDS, the
trial binding of ``sge_eco1``'s change on two placed bases, and a whole
sign-off with ``--record`` on the second layout. The layout scripts of the
final layout are those of commit d692de2. ``sge``'s layout, rebuilt with the
changed placement script in a folder of its own, kept its release 1.4
checksums (99b422e6... and 6836f37d...).

Cluster rules
-------------

The spare stage runs in the placement stage between the first global
placement and the chain stitching. Its versions differed in the grid and in
how sites beyond the reach were handled. The reach was measured on the placed
DEF, over every site of every row.

.. list-table::
   :header-rows: 1

   * - Version
     - Clusters
     - Worst site (um)
     - Placed WNS (ps)
   * - Square grid at 20 um, no cluster beside the keep-outs
     - 56
     - 29.4
     - +8.4
   * - Square grid at 20 um, gaps filled to 19.5 um
     - 114, 60 of them beside keep-outs
     - 19.5
     - -4.3
   * - Square grid at 19 um, gaps filled
     - 84, 14 beside keep-outs
     - 19.2
     - +11.0
   * - Every other point of a 19 um grid, gaps filled (layout 1)
     - 75, 38 beside keep-outs, 2 in the control region
     - 19.5
     - +11.2
   * - Control region widened to the 30 um reach, a second AOI21 and OAI21
       in its clusters (layout 2)
     - 75, 34 beside keep-outs, 6 in the control region
     - 19.5
     - +8.1

A square grid of pitch p leaves the centres of its squares p away in
Manhattan distance, so at 20 um every square's centre sat on the limit and
each cluster's snap to the rows opened a gap. Taking every other point of
the grid tiles the core with the clusters' reach at half the count. Most of
the remaining clusters stand in the thin strips that the eight macros'
keep-outs, the port strips and the pin channels leave, where the grid's
points have no free place. Beside the psum bank's pin channel no row outside
the channel lies within reach, so one cluster stands in the channel. Taking
the grid's phase in steps of a quarter pitch on each axis gave 73 to 83
clusters, so the phase was left at half a pitch.

Trial binding
-------------

The binding of ``sge_eco1``'s change was tried on each placed base with
``make LEVEL=sge_spare_eco1 spare-trial``. The synthesis onto the spare types
maps the change onto 40 gates and 7 complement inverters, against about 18
gates in the review's estimate (R42), because the register file's read
selects for ``STATUS`` bits 0, 1 and 7 map onto AOI21 and OAI21 cells.

.. code-block:: text

   layout 1: one AOI21 and OAI21 a cluster, control region over the units' own area
   type        needed   bound    free in reach  free in all
   AOI21x1         11       9                9           75
   OAI21x1         10       6               10           75
   misses: 6 (4 OAI21, 2 AOI21)

   layout 2: control region to the reach around the units, two AOI21 and OAI21 in its clusters
   type        needed   bound    free in reach  free in all
   AOI21x1         11      11               13           81
   INVx1            9       9               18          150
   NAND2x1         10      10               26          150
   NOR2x1           7       7               20          150
   OAI21x1         10      10               17           81
   SDFHx1           2       2                7           75
   misses: 0

With the control region widened alone, 3 AOI21 and 2 OAI21 were still short
in reach of the register file, so its clusters took a second cell of each
type. The rule changed for the control region as a whole, and no spare was
placed for a named gate.

Layout 2
--------

.. code-block:: text

   spare clusters: 75 (grid 64 with 34 beside keep-outs, spine 5, control 6), 912 cells, 100.9 um2
   spare reach: worst site 19.494 um from the nearest cluster spare_21, at (13.473, 107.865) um, of 1309024 sites in 2140 rows
   scan chains 8, lengths [1212, 1213, 1213, 1213, 1212, 1213, 1213, 1213], 9702 of 9702 scan flops

   SIGNOFF PASS sge_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS pass 0.016084 ns (at least 0), u_scheduler.filled[9]$_DFF_P_/QN to u_mask_compress.current_remaining[3]$_DFFE_PP_/D
   ir drop/VDD pass 1.0834 % (at most 2), 7.58 mV at clkbuf_3_1__f__07246_ (72.198, 113.13)
   ir drop/VSS pass 1.0929 % (at most 2), 7.65 mV at clkbuf_3_1__f__07246_ (72.198, 113.4)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sge`` (run 006)
     - ``sge_spare`` layout 1
     - ``sge_spare`` layout 2
   * - Cells placed, routed
     - 44,581, 45,824
     - 45,194, not kept
     - 45,572, 47,048
   * - Clock buffers of ``clk``, tree levels
     - 561, 9
     - not kept
     - 680, 10
   * - Mean ``clk`` latency at SS after the tree
     - 291.1 ps
     - 287 ps
     - 328.7 ps
   * - Hold buffers
     - 708
     - 900
     - 1,041
   * - Setup WNS at SS, flow timing, sign-off
     - +20.7 ps, +33.1 ps
     - +2.9 ps, not signed off
     - +9.9 ps, +16.1 ps
   * - Hold WNS at FF, sign-off
     - +5.5 ps
     - not signed off
     - +6.4 ps
   * - Idle standard-cell power over full load
     - 2.21% (0.548 of 24.83 mW)
     - not measured
     - 3.51% (0.897 of 25.56 mW)

The 75 spare flops spread over the core, 69 of them on the ungated ``clk``
net that also feeds the root gate. On layout 2 the tree builder gave ``clk``
119 more buffers and one more level than in ``sge``, which put the root gate
and every engine register about 40 ps later. To find whether the spare flops
as sinks caused it, the tree stage ran again on layout 2's placement with
every spare flop's clock pin taken off its net. It gave 666 buffers, 11
levels and a mean ``clk`` latency of 322.2 ps at SS, against 680, 10 and
328.7 ps with the spares:

.. code-block:: text

   clk        slow        9466    318.3    322.2    331.2     12.8
   [INFO CTS-0017]     Max level of the clock tree: 11.

The spare flops therefore cost about 14 buffers and 6 ps, and the deeper tree
follows from the placement of the other cells around the clusters, which the
tree builder clusters differently from ``sge``'s. Layout 1 had the same
spares and kept ``sge``'s latency. The later tree took 333 more hold buffers,
mostly on SRAM inputs, and with the spares' flops raised the idle power by
0.35 mW to 3.51% of full load, within the 15% limit. The level's insertion
delays and skew bounds are its own and are quoted in the integration notes.

Own checks
----------

Every own check of the level passed on layout 2: four-state outputs, scan
shift through the eight chains, size (45,572 cells placed, 2.4% from the
plan, SLVT 4.7%), the floorplan, scan and spare check on the placed and the
final DEF, idle power, insertion delays and skew bounds against the level's
rows, and the abstract against ``sge``'s, equal but for the cell's name. The
spare check's three failing cases (the spine's clusters left out, one input
untied, one flop out of its chain) each failed for its own rule.

Not done
--------

Why the tree builder takes one more level on layout 2's placement was not
traced inside the tree builder, and no placement was tried to avoid it. The
cluster count, 75, is half again the plan's first estimate of about 50
(R44). The stage does not search the grid's phase.
