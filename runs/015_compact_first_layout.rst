Run 015: trial placements and first layout of sge_compact
=========================================================

This run built the level ``sge_compact`` (Plan, Cost-down derivative: level
sge_compact) in the working tree: four trial placements on 4 threads each,
then the chosen arrangement from the RTL to GDS on 8 threads, its hand-off
views and a whole sign-off with ``--record``. The layout scripts are those
of commit 8e446fd. The sign-off's longest check ended after 560 s.

Outline
-------

The patched synthesis gave 42,012 cells. The floorplan script derived the
outline from the scan-inserted netlist at 60%, and the result was then fixed
as ``FROZEN_CORE``:

.. code-block:: text

   cell area 6865.4 um2 with scan flops, macros 5617.9 um2
   derived core 144.288 x 144.720 um at 60%
   core 144.288 x 144.720 um, start utilization 59.78%, die 148.608 x 149.040 um (22148.5 um2)

The cell area is 45.6 um2 below the 6,911 um2 at which the core would take
one more step across, so the narrower outline of the plan's two applies.

Trial placements
----------------

Every trial ran on the final grid (M5 straps at 5.4 um) and with the same
macro positions, since the floorplan script derives the widths from the
netlist alone. They differed in how the MAC rows were guided in the first
global placement, in the band of row 4 and in the placement density. The
routing figures come from the placement stage's trial global route, the
routing estimate from the placer's last report, and the bin density from
``scripts/bin_density.py`` with 10.8 um bins.

.. list-table::
   :header-rows: 1

   * - Trial
     - A
     - B
     - C
     - D
   * - Row guides, band of row 4, density
     - one per band, south, 0.62
     - one per row, south, 0.62
     - one per row, north, 0.62
     - one per band, south, 0.70
   * - Placed setup WNS at SS
     - +22.0 ps
     - +11.4 ps
     - +16.1 ps
     - +21.0 ps
   * - Cells placed
     - 44,617
     - 44,347
     - 44,611
     - 44,208
   * - Trial global route usage, overflow at the end
     - 17.91%, 0
     - 17.23%, 0
     - 17.67%, 0
     - 16.53%, 0
   * - Overflow of the first routes (tracks)
     - 7,420
     - 8,009
     - 5,919
     - 6,119
   * - Routing estimate, top 1% of bins
     - 0.997
     - 1.065
     - 1.025
     - 1.037
   * - Bin density, max and 99th percentile
     - 0.66, 0.64
     - 0.66, 0.63
     - 0.68, 0.67
     - 0.73, 0.72

Guides per row cost 6 to 11 ps against guides per band here, unlike the grade
(run 008), because the bands are only 20.6 and 30.2 um high and a stripe per
row is 6 to 10 um, which pushes each row's lanes away from the spine's
mouth. Trial A was kept. It had the best slack, the lowest routing estimate
and the lowest bin density, and its cells fill the free area with a minimum
feasible density of 0.604 against the target of 0.62. Trial D placed 409
fewer cells and less wire, but packed the east strip to 0.73. Its full
layout was started and stopped after the first layout of trial A passed
sign-off, so its routed figures are not known.

The rows' wires, from ``make row-wires`` on the placed layouts, against
``sge``'s as released (run 006), in um:

.. list-table::
   :header-rows: 1

   * - Row
     - Longest from the spine, ``sge``
     - Trial A
     - Trial D
     - Longest to write-back, ``sge``
     - Trial A
     - Trial D
   * - 0
     - 72.2
     - 69.7
     - 49.6
     - 147.6
     - 1,083.4
     - 1,065.1
   * - 1
     - 86.5
     - 59.4
     - 81.6
     - 158.6
     - 151.8
     - 131.1
   * - 2
     - 95.1
     - 124.0
     - 99.7
     - 88.3
     - 69.9
     - 62.8
   * - 3
     - 115.4
     - 96.3
     - 62.0
     - 76.6
     - 42.9
     - 61.5
   * - 4
     - 92.6
     - 116.5
     - 86.1
     - 110.5
     - 73.8
     - 71.4

The plan asks that no row's longest wire be longer than in release 1.0.
Trial A misses that for rows 2 and 4 from the spine and for row 0 to
write-back, and trial D for row 2 from the spine and row 0 to write-back.
Row 0's longest connection to write-back is the buffer tree of the row's
``drain_loaded`` flop, 35 nets with 1,083 um of half-perimeters in all. The
same flop exists in ``sge``, where its connection was not the row's longest,
and why the report counts it differently there was not traced. The worst setup paths into rows 2 and 4 keep 47.4 and 47.0 ps
on the placed layout, so the longer wires cost no closure, but the rule is
not met.

First layout
------------

.. code-block:: text

   clock tree     clk 292.1 to 302.4 ps at SS (skew 10.3), lite_clk 308.4 to 309.4 ps
   global route   no overflow on M2 to M7, setup -1.8 ps at SS on estimated wires
   detailed route 0 violations left
   hold repair    826 hold buffers before, 829 after
   timing         setup +9.8 ps at SS, hold +6.1 ps at FF, flow timer on extracted wires

   SIGNOFF PASS sge_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack   setup/func/SS 0.022567 ns, u_scheduler.g_stage[5].gradient[27] to g_row[3].u_mac_row.high_half[34]
   slack   hold/func/FF  0.005544 ns, s_axil_wdata[3] to u_axil_regs.cfg_channel_base[3]
   ir      drop/VDD 0.69786 %, 4.88 mV at clkbuf_0__07257_ (45.198, 89.91)
           drop/VSS 0.661 %, 4.63 mV at clkbuf_4_0__f__07248_ (45.036, 36.18)
   goals   bench_indices_per_cycle 3.688 (at least 3.2), die_area_um2 22149 (at most 22213)

The record check wrote the level's 18 figures into ``runs/signoff.csv``. The
sign-off saw 46,100 cells placed in 7,339.5 um2, 62.7% of the core.

Against ``sge`` (run 006), setup is 10.5 ps tighter at +22.6 ps and hold
0.1 ps tighter at +5.5 ps. The worst drop fell from 1.42% to 0.70%. It sits at
the root buffer of a tree at the west edge of operand bank 0, the same kind
of spot as in ``sge``, now with an M5 strap no more than 5.4 um away.

Pin channels and hold buffers
-----------------------------

``scripts/sram_hold_buffers.py`` on the routed netlist found 829 hold
buffers, of which one (0.07 um2, before mask bank 0) feeds an SRAM input.
Release 1.0's routed netlist has none there. The SRAMs' clock pins hang on
the register tree, so their inputs need little hold repair, and the hold
buffers of both layouts stand on scan and port paths. The channels of
3.024 um therefore hold the SRAM pins' wires rather than buffers, and were
left as they are, since the layout routed without a violation (R39).

Not checked
-----------

Trial D was not routed. The row-wire rule of the plan is missed as listed
above. Row 4 has 80% of its cells in its band on the placed layout, exactly
the floorplan check's bound.
