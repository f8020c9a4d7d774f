Run 019: row-wire report at sge and sge_compact
===============================================

``make row-wires`` gave row 0's longest connection to write-back as 1,083 um
at ``sge_compact`` (run 015), the 35 nets of the ``drain_loaded`` flop's
buffer tree, and 147.6 um at ``sge``, where the same flop exists. This run
traced the difference on the placed DEF of ``sge`` (release 1.4 build) and of
``sge_compact`` (run 015, trial A), and corrected the report in commit
2051185.

Cause
-----

At both levels row 0's ``drain_loaded`` flop drives one buffer tree into
write-back, 734 write-back gates in ``sge`` and 761 in ``sge_compact``.
Synthesis kept this one flop for the five rows' equal ones. In ``sge`` one
branch of the tree passes an INVx1, ``g_row[0].u_mac_row._3999_``, which
synthesis named inside row 0. The report joined nets only through buffers and
inverters with names of their own, so it took that inverter as a load in row
0, found loads in two units, and left the whole tree out, as it does for the
reset and enable trees that units share. Row 0's longest wire then fell to
another net. In ``sge_compact`` the tree holds only the repair's inverters,
so it was counted. The two layouts were measured by different rules, not
placed differently.

The report now takes every BUF, INV or HB cell as a relay of the connection
that drives it, whatever its name, and a relay starts no connection of its
own, so that no net is counted twice.

Figures
-------

Longest connection of each row in um, before and after the correction.

.. list-table::
   :header-rows: 1

   * - Row
     - ``sge`` to the spine
     - ``sge_compact`` to the spine
     - ``sge`` to write-back
     - ``sge_compact`` to write-back
   * - 0
     - 72.2, 82.6
     - 69.7, 72.0
     - 147.6, 1,163.4
     - 1,083.4, 1,083.4
   * - 1
     - 86.5, 86.5
     - 59.4, 60.7
     - 158.6, 158.8
     - 151.8, 151.8
   * - 2
     - 95.1, 95.1
     - 124.0, 124.5
     - 88.3, 121.8
     - 69.9, 85.4
   * - 3
     - 115.4, 115.4
     - 96.3, 102.2
     - 76.6, 102.9
     - 42.9, 54.0
   * - 4
     - 92.6, 92.6
     - 116.5, 116.5
     - 110.5, 110.5
     - 73.8, 85.2

Measured alike, every row of ``sge_compact`` now meets the plan's row-wire
rule to write-back, and rows 2 and 4 still miss it from the spine, by 29.4
and 23.9 um. Row 0 to write-back passes only because the shared
``drain_loaded`` tree counts at both levels. Without that tree row 0's
longest connection is 148.8 um at ``sge`` and 160.4 um at ``sge_compact``,
which would miss by 11.6 um.

Not done
--------

Run 008's choice of the south band for row 4 rested on the old report and was
not measured again, and trial D of run 015 was not measured again. The
figures quoted in runs 006, 008 and 015 are those of the old report.
