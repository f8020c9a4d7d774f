Run 005: five MAC rows, new floorplan, RTL freeze and sign-off
==============================================================

The block was signed off at ROWS = 4 in run 003, at 36,038 cells as placed
against the requirements' about 48,000. The requirements accept 3 to 5 rows
after trial synthesis, and the sizing rule sets ROWS to the accepted value that
comes nearest the planned size, so ROWS is now 5 (design review R15). This
reopened the RTL freeze of run 003 for a reason from a review. The four-row
figures of runs 001 to 004 stay as history.

The RTL changes are those of design review R16, R17 and R20: the gradient
window from three head words, the scheduler queue with pointers that wrap at
its length of ``2 x ROWS`` and a row rotation counter of its own, and the
registered carry-save pair of the row sum. The flow gained the row bands of
R18, the scan stitching and hold ECO of run 004, and two fixes to the scan
outputs found in this run.

Size
----

Cell counts leave out taps and fill. The first synthesis at four rows is run
001's. The other four-row figures are run 003's, and the routed count after
the hold work of run 004 is given beside it.

.. list-table::
   :header-rows: 1

   * - Stage
     - ROWS = 4
     - ROWS = 5
   * - First synthesis
     - 33,737
     - 41,702
   * - As placed
     - 36,038
     - 44,554
   * - Routed
     - 39,773 (37,498 in run 004)
     - 46,330
   * - Standard-cell area, routed (um2)
     - 6,227
     - 7,348
   * - Core (um)
     - 156.384 x 155.520
     - 164.592 x 164.160

The five-row count as placed is 0.93 of the planned 48,000. The planned size
in the plan is corrected to about 44,500 cells as placed, with no logic added
and none cut.

Row 4's band
------------

Row 4 does not fit in the spine or east of the operand cluster (R18), so it
is a third row in the north or the south band. Two placements of an early
five-row netlist, alike except for the band, were compared. Wire lengths sum
the nets between register groups along capture, word select, funnel, lanes
and write-back. The figures come from a measuring script that is not part of
the project.

.. list-table::
   :header-rows: 1

   * - Row 4 in
     - North
     - South
   * - Placed setup WNS at SS
     - +9.0 ps (row 4 accumulator)
     - +23.6 ps
   * - Row 4 wire, total and longest (um)
     - 33,223 and 153.3
     - 35,954 and 106.1
   * - Trial global route usage, hottest cell
     - 13.64%, 117%
     - 13.40%, 101%
   * - Bin density, 10.8 um bins, max
     - 0.63
     - 0.63

The south band was kept for its slack, its shorter longest wire and its lower
congestion, although the north band gave 8% less total wire. Each band was
placed once, so the comparison rests on one placement each.

Failures on the way
-------------------

The scan swap made new flops outside the floorplan's row groups, and the
placement script built guides for rows 0 to 3 only, so rows 0, 2 and 3 kept
43%, 71% and 38% of their cells in their bands and the trial route used 16.6%
of its resources. The swap now keeps each flop in its group, and the
placement takes its guides from the floorplan's regions (88% or more of each
row in its band, 13.4%).

At five rows, setup repair remapped the scan-out AND gate of chain 3 into a
NAND and inverters, and the floorplan check failed on that chain (``chain 3:
0 next stages``). The gate was then kept from repair at its last flop, and
the scan outputs missed their budget by up to 30.6 ps at placement. With the
gate at its port, the worst scan output met by 15.8 ps. The sign-off then
failed ``port_buffers`` on the eight scan outputs, since repair could not
buffer a port whose driver it must leave alone. A buffer of its own between
each gate and its port passed.

Timing
------

The flow's own timer gave these slacks at SS in the func mode, with 5% OCV
and 28 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS at FF
   * - Placement
     - +14.1 ps
     - not timed
   * - Route, after the hold ECO
     - +4.2 ps
     - +4.5 ps

The sign-off command, on extracted wires, read +13.6 ps of setup at SS and
+3.3 ps of hold at FF. Its worst setup endpoints at SS in func:

.. code-block:: text

   u_writeback.step[4]          -> u_writeback.total[69]               0.0136 ns
   u_mask_compress.current_last -> u_mask_compress.current_remaining[4] 0.0146 ns
   u_writeback.step[4]          -> u_writeback.total[71]               0.0153 ns
   u_writeback.row_carry[36]    -> u_writeback.row_sum[69]             0.0175 ns
   u_writeback.step[4]          -> u_writeback.total[70]               0.0176 ns

The write-back step flop selects the half of the row sum that meets the
stored sums, and drives the 36-bit add and the saturation of four lanes. The
compressor path updates the count of the positions left in its current half
word. The carry-propagate add of the carry-save pair (R20) comes third. The
flow's own timer put row 4's accumulators first, at +4.2 ps, and the sign-off
read them with more slack. None of these paths grew with the fifth row except
the row sum, whose one-cycle sum of five rows had +34.7 ps at placement before
the carry-save pair was registered.

Hold buffers
------------

With the stitching by clock branch and the margins of run 004, the route and
the hold ECO inserted 1,117 hold buffers (91.2 um2, 2.4% of the cells),
against 3,434 (280.0 um2, 8.6%) in run 003. Of these, 803 sit on SRAM inputs,
whose views ask 50 ps of hold time at every corner, and 266 on paths from
input ports, whose minimum input delay is 0. Only 29 sit on shift paths. The
chains cross between clock-gate branches at 46 of their 9,627 hops.

RTL freeze
----------

The RTL is frozen again at commit 128bb1e, the commit of this run's
sign-off, with a die of 168.912 by 168.480 um and a core of 164.592 by
164.160 um. The outline is the one that the floorplan script derives from the
five-row scan-inserted netlist at 46% starting utilization, and
``FROZEN_CORE`` in the flow settings now holds it.

Sign-off
--------

The first whole sign-off on this layout failed only ``record``, whose
figures were run 003's, and the own size check, which still read the
four-row planned size. The second, from a clean checkout of commit 128bb1e
(``make layout handoff``, then the sign-off command with ``--record``, then
``make own-checks``), gave SIGNOFF PASS with 28 checks passed and recorded
its figures in ``runs/signoff.csv``. Every own check passed.

.. code-block:: text

   slack  setup/func/SS  0.013601 ns, u_writeback.step[4] to u_writeback.total[69]
   slack  hold/func/FF   0.003252 ns, u_ingress.write_data[101] to u_bank_1 .../wd_in[37]
   slack  hold/func/SS   0.012014 ns, s_axis_tuser[1] to u_ingress.in_type[1]
   ir     drop/VDD       1.0711 %, drop/VSS 1.0387 %
   drc    0 violations, 39,832 stock markers not judged
   SIGNOFF PASS sge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003, four rows
     - Run 005, five rows
   * - Setup WNS at SS, sign-off
     - +28.4 ps
     - +13.6 ps
   * - Hold WNS at FF, sign-off
     - +9.6 ps
     - +3.3 ps
   * - Static IR drop, VDD and VSS
     - 0.95%, 1.13%
     - 1.07%, 1.04%
   * - Cells routed
     - 39,773
     - 46,330
   * - Hold buffers
     - 3,434
     - 1,117
   * - SLVT share, as placed
     - 5.6%
     - 5.3%
   * - Power on the workload, TT
     - 69.0 mW
     - 72.2 mW
   * - Idle standard-cell power over full load
     - 2.98%
     - 2.27%
   * - ``FIGURE indices_per_cycle``
     - 3.682
     - 3.688 (bound 3.70)
   * - Mutants caught, all and control
     - 27 of 30, 17 of 20
     - 29 of 30, 19 of 20

The four-row power and idle figures are those recorded when run 003 landed,
in ``runs/signoff.csv`` and the README of commit ce830f2. The idle figure of
this run is 0.570 mW of standard-cell power in the ``idle`` window against
25.05 mW in the ``workload`` window, both on the routed netlist at TT with
zero-delay activity. The floorplan report of this run gives the north band
29.28 um of height for rows 0 and 1 (49% filled by their cells) and the
south band 41.04 um for rows 2 to 4 (52%). The bench's twelve runs took
2.58 s of simulation in the sign-off.

The routed layout of this run is ``doc/sge_layout.png`` (``make final``),
and its placement by unit ``doc/sge_units.png`` (``make picture``).

The margins are thinner than at four rows. Hold at FF rests on the 2 ps
margin of the hold ECO over the 8 ps uncertainty, and the flow's extraction
read it 1.2 ps above the sign-off's. The power and idle figures rest on the
typical-only SRAM views and on zero-delay activity, so they are estimates.
