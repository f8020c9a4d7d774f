Runs
====

One row per run that reached a stage worth recording. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty, from the
flow's own timer unless the stage says sign-off. Cell counts leave out taps
and fill. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 001
     - e9ffc4e
     - synthesis
     - +24.1 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 33,737
     - 5,031
   * - 001
     - e9ffc4e
     - global placement, repair, detailed placement (ideal clocks)
     - +24.1
     - 0
     - not timed (no tree)
     - 0 (trial global route, 12.5% of resources)
     - not run
     - 35,863
     - 5,849
   * - 002
     - 7f144dd
     - routed, whole sign-off
     - +26.9
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 39,758
     - 6,222
   * - 003
     - 0e00e7e
     - routed, whole sign-off passed
     - +28.4
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 39,773
     - 6,227
   * - 004
     - 117964c
     - routed, hold ECO, flow timing (the sign-off's slack check read +34.5
       and +2.3)
     - +23.7
     - 0
     - +2.4 (FF)
     - 0
     - not run (0 router violations)
     - 37,498
     - 6,016
   * - 005
     - 128bb1e
     - placement, five rows, fifth row south
     - +14.1
     - 0
     - not timed (no tree)
     - 0 (trial global route, 13.4% of resources)
     - not run
     - 44,554
     - 7,127
   * - 005
     - 128bb1e
     - routed, hold ECO, whole sign-off passed from a clean checkout
     - +13.6
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - 46,330
     - 7,348
   * - 006
     - cc5cb6f
     - release 1.0, routed, hold ECO at 6 ps, whole sign-off passed from a
       clean checkout
     - +33.1
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 45,824
     - 7,312
   * - 007
     - a24fe95 (rows in shared bands)
     - ``sge_1250`` placement, ``scan_mode`` free in the flow
     - -127.5
     - -4,772.7
     - not timed (no tree)
     - 0 (trial global route, 13.9% of resources)
     - not run
     - 46,794
     - 7,266
   * - 007
     - a24fe95 (rows in shared bands)
     - ``sge_1250`` placement, ``scan_mode`` at 0 in the flow
     - -29.2
     - -136.7
     - not timed (no tree)
     - 0 (trial global route)
     - not run
     - 45,735
     - 7,212
   * - 007
     - a24fe95 (rows in shared bands)
     - ``sge_1250`` routed, hold ECO, sign-off timing and layout groups
     - +11.0
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 47,883
     - 7,456
   * - 008
     - 2ceef8d
     - ``sge_1250`` placement, a stripe for each MAC row
     - -33.7
     - -184.7
     - not timed (no tree)
     - 0 (trial global route)
     - not run
     - 45,682
     - 7,228
   * - 008
     - 2ceef8d
     - ``sge_1250`` routed, hold ECO, sign-off timing and layout groups
     - +16.6
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 47,152
     - 7,445
   * - 009
     - 0632a8f
     - release 1.1, ``sge``, routed, hold ECO, whole sign-off passed from a
       clean checkout
     - +33.1
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 45,824
     - 7,312
   * - 009
     - 0632a8f
     - release 1.1, ``sge_1250``, routed, hold ECO, whole sign-off passed
       from a clean checkout
     - +16.6
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 47,152
     - 7,445
   * - 010
     - 90815d6
     - ``sge`` rebuilt, whole sign-off passed, record equal to run 009
     - +33.1
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 45,824
     - 7,312
   * - 010
     - 0ee645a
     - ``sge_1250`` rebuilt, whole sign-off passed, record equal to run 009
     - +16.6
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 47,152
     - 7,445
   * - 010
     - 6f8bafb
     - ``sge_eco1``, functional ECO on ``sge``'s routed database, whole
       sign-off passed but the record; own insertion-delay check missed
     - +35.0
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 45,833
     - 7,314

   * - 011
     - 4d34e89
     - ``sge_eco1`` rebuilt with leaves chosen away from the clocks'
       extremes and bound paths, double spacing of changed nets on the
       clock layers and the shortest chains; whole sign-off passed with
       ``--record``, every own check passed
     - +32.1
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 45,833
     - 7,314
   * - 012
     - 4b997c8
     - Release 1.2, ``sge`` from a clean checkout, whole sign-off and own
       checks passed
     - +33.1
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 45,824
     - 7,312
   * - 012
     - 4b997c8
     - Release 1.2, ``sge_1250`` from a clean checkout, whole sign-off and
       own checks passed
     - +16.6
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 47,152
     - 7,445
   * - 012
     - 4b997c8
     - Release 1.2, ``sge_eco1`` from a clean checkout, whole sign-off and
       own checks passed
     - +32.1
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 45,833
     - 7,314
   * - 013
     - working tree, before e38d95a
     - ``sge_1250_eco1`` layout 1, the rules of ``sge_eco1`` on
       ``sge_1250``'s final database; late skew bounds 0.3 ps (SS) and
       0.1 ps (FF) tighter than ``sge_1250``'s
     - +12.3
     - 0
     - +6.3 (FF)
     - 0
     - 0 (router's checker)
     - 47,162
     - 7,447
   * - 013
     - working tree, before e38d95a
     - ``sge_1250_eco1`` layout 2, changed nets at double spacing on M2 to
       M7; late bound at SS 0.5 ps tight, dropped
     - +12.3
     - 0
     - +6.3 (FF)
     - 0
     - 0 (router's checker)
     - 47,162
     - 7,447
   * - 013
     - b8ea50f
     - ``sge_1250_eco1`` layout 3, ends between the clocks padded to the
       bounds; whole sign-off passed with ``--record``, every own check
       passed (sign-off timing)
     - +16.6
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 47,164
     - 7,447
   * - 014
     - 946f3ab
     - Release 1.3, ``sge`` from a clean checkout, whole sign-off and
       own checks passed
     - +33.1
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 45,824
     - 7,312
   * - 014
     - 946f3ab
     - Release 1.3, ``sge_1250`` from a clean checkout, whole sign-off and
       own checks passed
     - +16.6
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 47,152
     - 7,445
   * - 014
     - 946f3ab
     - Release 1.3, ``sge_eco1`` from a clean checkout, whole sign-off and
       own checks passed
     - +32.1
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 45,833
     - 7,314
   * - 014
     - 946f3ab
     - Release 1.3, ``sge_1250_eco1`` from a clean checkout, whole sign-off and
       own checks passed
     - +16.6
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 47,164
     - 7,447
   * - 015
     - 8e446fd
     - ``sge_compact`` trial A, placement (guides by band, density 0.62), kept
     - +22.0
     - 0
     - not timed (no tree)
     - 0 (trial global route, 17.91%)
     - not run
     - 44,617
     - 7,118
   * - 015
     - 8e446fd
     - ``sge_compact`` trial B, placement (guides by row)
     - +11.4
     - 0
     - not timed (no tree)
     - 0 (17.23%)
     - not run
     - 44,347
     - n/a
   * - 015
     - 8e446fd
     - ``sge_compact`` trial C, placement (guides by row, row 4 north)
     - +16.1
     - 0
     - not timed (no tree)
     - 0 (17.67%)
     - not run
     - 44,611
     - n/a
   * - 015
     - 8e446fd
     - ``sge_compact`` trial D, placement (guides by band, density 0.70)
     - +21.0
     - 0
     - not timed (no tree)
     - 0 (16.53%)
     - not run
     - 44,208
     - n/a
   * - 015
     - 8e446fd
     - ``sge_compact`` first layout, routed, whole sign-off passed
     - +22.6
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 46,100
     - 7,339
   * - 016
     - 1e629f6
     - Release 1.4, ``sge`` from a clean checkout, whole sign-off and
       own checks passed
     - +33.1
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 45,824
     - 7,312
   * - 016
     - 1e629f6
     - Release 1.4, ``sge_1250`` from a clean checkout, whole sign-off and
       own checks passed
     - +16.6
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 47,152
     - 7,445
   * - 016
     - 1e629f6
     - Release 1.4, ``sge_eco1`` from a clean checkout, whole sign-off and
       own checks passed
     - +32.1
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 45,833
     - 7,314
   * - 016
     - 1e629f6
     - Release 1.4, ``sge_1250_eco1`` from a clean checkout, whole sign-off and
       own checks passed
     - +16.6
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 47,164
     - 7,447
   * - 016
     - 1e629f6
     - Release 1.4, ``sge_compact`` from a clean checkout, whole sign-off and
       own checks passed
     - +22.6
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 46,100
     - 7,339
   * - 017
     - d692de2
     - ``sge_spare`` layout 2 with 75 spare clusters, whole sign-off with
       ``--record``, own checks passed
     - +16.1 (sign-off)
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 47,048
     - 7,437
   * - 018
     - 0353542
     - ``sge_spare_eco1``, metal-only ECO on run 017's final database, whole
       sign-off with ``--record``, own checks passed
     - +16.1 (sign-off)
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 47,048
     - 7,437
   * - 019
     - 2051185
     - Row-wire report corrected, ``sge`` and ``sge_compact`` measured again
       on their placed layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 020
     - 67a35cf
     - Release 1.5, the seven levels from a clean checkout, whole sign-off
       and own checks passed, the five released levels equal to release 1.4
     - +16.1 (``sge_spare``)
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 47,048
     - 7,437
   * - 021
     - efc4709
     - ``sge_low_power`` baseline with ``sge_eco1``'s function, routed, whole
       sign-off failed on the power goal and one unbuffered port
     - +18.7 (sign-off)
     - 0
     - +5.7 (FF, sign-off)
     - 0
     - 0
     - 46,670
     - 7,388
   * - 022
     - 7ee6953
     - ``sge_low_power`` with gates and ``sge``'s pins, routed, 22.51 mW
     - +17.4 (sign-off)
     - 0
     - +4.7 (FF, sign-off)
     - 0
     - 0
     - 46,411
     - 7,377
   * - 022
     - 7ee6953
     - ``sge_low_power`` with the leaf pass of the clock tree, routed,
       22.02 mW
     - +39.8 (sign-off)
     - 0
     - +6.4 (FF, sign-off)
     - 0
     - 0
     - 46,495
     - 7,353
   * - 022
     - 7ee6953
     - ``sge_low_power`` final, with the recovery stage, whole sign-off and
       own checks passed, 21.71 mW
     - +7.3 (sign-off)
     - 0
     - +4.8 (FF, sign-off)
     - 0
     - 0
     - 46,495
     - 7,337
   * - 023
     - 00e1e84
     - Release 1.6, the eight levels from a clean checkout, whole sign-off
       and own checks passed, the seven released levels equal to release 1.5
     - +7.3 (``sge_low_power``)
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 46,495
     - 7,337
   * - 024
     - 29ae21c
     - Idle check with propagated clocks on the release 1.6 build, all
       eight levels passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
