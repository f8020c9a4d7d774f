Run 008: a stripe for each MAC row
==================================

Release 1.0's placement mixed rows 2, 3 and 4 in the south band, and row 4
spread east toward write-back. ``make row-wires`` (``scripts/row_wires.tcl``)
now measures, on a placed layout, each row's wires from the spine (operand
banks and crossbar) to its lanes and from its lanes to write-back, as
half-perimeter lengths of the wires whose every load lies in the one unit,
with the worst setup slack of the paths that end in the row, come from the
spine and go to write-back. Run 008 measured the grade's first placement
(run 007) with it, then tried a stripe for each row.

Diagnosis
---------

On the grade's placement with shared bands, rows 2 and 3 covered the same
stripe of the south band, and row 3's lanes stood about 35 um south of its
funnel-shift registers. Its spine wires were the longest of all rows and its
spine paths had the least slack:

.. code-block:: text

   row cells      y  y_10   y_90 sp_total sp_long slack_in slack_sp slack_wb
   0    3507  154.4 145.7  163.5   2463.1   102.5     -3.1     33.1     45.7
   1    3509  142.3 133.2  151.1   2384.0    87.1      2.3     22.1     50.7
   2    3520   28.3  18.5   37.9   3376.5   111.9     -4.1     27.9     68.1
   3    3492   25.1   8.2   40.1   5356.8   138.4     -8.0     13.8    131.1
   4    3288   13.1   4.2   26.1   4341.0   105.4      0.4     25.7    268.9

Lengths are in um and slacks in ps, at placement with ideal clocks. The
worst path ending in every row is a carry chain of its accumulators, not a
wire from the spine.

Fix
---

With ``ROW_GUIDES = row`` the floorplan gives each row a stripe of its own
across its band for the first global placement: the band's first row nearest
the operand cluster, and each stripe as tall as the row's share of the
band's cell area. ``sge`` keeps its shared bands.

.. code-block:: text

   row cells      y  y_10   y_90 sp_total sp_long slack_in slack_sp slack_wb
   0    3523  142.2 133.2  150.8   2146.0    73.7     -1.5     31.0     38.3
   1    3518  154.5 147.0  163.5   2380.5    80.1     26.3     35.6      1.9
   2    3514   35.5  29.0   41.4   3669.4   129.6     13.4     28.0     66.2
   3    3517   21.6  15.3   27.4   4489.7   124.3     -1.5     27.0    117.4
   4    3290    8.4   3.9   13.1   5385.9   135.7    -19.2     27.2    235.9

.. image:: ../doc/sge_1250_units.png
   :alt: Placement of sge_1250 by unit, with a stripe for each MAC row

The placement picture of the grade (``make LEVEL=sge_1250 picture``) shows
the stripes: rows 0 and 1 in red and orange north of the operand cluster,
row 0 nearest it, and rows 2, 3 and 4 in magenta, pink and yellow south of
it, row 2 nearest it.

Row 3's spine wires are 16% shorter and its worst spine path gained 13 ps.
Row 4, now the farthest from the cluster, has 24% more spine wire but no
spine path below +27 ps. At placement the worst slack was 4.5 ps lower than
with shared bands, on a carry chain in row 4. After the clock tree, routing
and the hold repair the layout is better than run 007's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007, shared bands
     - Run 008, a stripe a row
   * - Placement WNS, TNS
     - -29.2 ps, -136.7 ps
     - -33.7 ps, -184.7 ps
   * - Flow timing on extracted wires, setup at SS
     - +4.2 ps
     - +12.3 ps
   * - Sign-off setup at SS (timing and layout groups)
     - +11.0 ps
     - +16.6 ps
   * - Sign-off hold at FF
     - +4.6 ps
     - +4.9 ps
   * - Static IR drop, VDD and VSS
     - 1.17%, 1.29%
     - 1.17%, 1.11%
   * - Hold buffers
     - 1,150 (99.5 um2)
     - 1,024 (83.8 um2)
   * - Power at TT, workload
     - 85.5 mW
     - 85.5 mW

The grade keeps the stripes. The gain rests on one placement of each kind,
and the difference at placement is within what one placement varies by, so
it is the routed result that decided.

A trial that was set aside
--------------------------

The first trial of the stripes, in a build folder of its own, read +10.0 ps
and no failing endpoint at placement. Its figures were wrong: the make call
for ``sge``'s floorplan, which the grade needs for its pins, inherited the
trial's folder from the command line and wrote ``sge``'s synthesized netlist
into it, so the trial placed ``sge``'s netlist at 800 ps. The Makefile now
passes no command-line variable to that call (commit 2ceef8d). What the
trial suggests, that ``sge``'s netlist synthesized at 943.4 ps may place as
well at 800 ps as the grade's own, was not followed up.

Hold buffers by cause
---------------------

.. list-table::
   :header-rows: 1

   * - Path end
     - Cause
     - Buffers
   * - SRAM input
     - miss at FF, other branch
     - 299
   * - SRAM input
     - met without the chain
     - 129
   * - SRAM input
     - margin at FF
     - 83
   * - SRAM input
     - miss at FF, same branch, other leaf
     - 74
   * - Functional
     - miss at FF, from a port
     - 359
   * - Functional
     - margin at FF, met without the chain
     - 28
   * - Shift
     - all causes
     - 51
   * - Not timed
     - no timed path through the buffer
     - 1

The final repair on the routed layout added 18 buffers and rerouted 36 nets.
The hand-off views of both levels were written and checked against the
routed timing, and the two abstracts compared equal (``make
check-abstracts``).

Row 4's band in ``sge``, measured again
---------------------------------------

Release 1.0 put ``sge``'s fifth row in the south band from a trial whose
measurement was not committed. The trial was repeated with ``make
row-wires``: ``sge`` placed with ``EXTRA_ROW_BAND = north`` (at 4 threads,
in a folder of its own) against the release placement, whose band is south.
Placement repeated exactly at 4, 6 and 8 threads in every comparison of this
run.

.. list-table::
   :header-rows: 1

   * - Row 4 in
     - Placement WNS, TNS
     - Row 4's spine wires, total and longest
     - Row 4's write-back wires, total and longest
     - Worst path ending in row 4
   * - South band (release 1.0)
     - +20.3 ps, 0
     - 2,600.2 um, 92.6 um
     - 3,691.3 um, 110.5 um
     - +26.1 ps
   * - North band
     - -3.4 ps, -3.4 ps
     - 6,051.3 um, 164.9 um
     - 3,177.0 um, 44.7 um
     - +44.8 ps

In the south band row 4's longest wire to the spine or to write-back is
110.5 um against 164.9 um, a third shorter, and the placed slack is 23.7 ps
better, as ``sge``'s settings state. Its write-back wires alone are shorter
in the north band, where it stands nearer the middle of the psum bank, but
no write-back path of any row was near a miss.
