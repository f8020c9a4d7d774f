Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Rows R1 to R9
are the faults found then. Rows R10 to R14 come from a second reading of the
plan after those fixes. Rows R15 to R20 come from the review of the change
from four MAC rows to five, rows R21 to R27 from the review of the
1.25 GHz grade, ``sge_1250`` (Plan, Faster speed grade), rows R28 to R32
from the review of the functional ECO, ``sge_eco1`` (Plan, Functional ECO: level sge_eco1),
rows R33 to R35 from the review of the same ECO on the grade,
``sge_1250_eco1`` (Plan, Functional ECO of the grade: level sge_1250_eco1),
rows R36 to R40 from the review of the cost-down derivative,
``sge_compact`` (Plan, Cost-down derivative: level sge_compact), and rows R41
to R44 from the review of the spare cells and the metal-only ECO (Plan, Spare
cells and a metal-only ECO: levels sge_spare and sge_spare_eco1), and rows R45
to R50 from the review of the power recovery (Plan, Power recovery: level
sge_low_power).
Each row gives the failing case, its severity, the
fix now in the plan, and the bench run or flow run that covers it. A run named
here belongs to the bench and is selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With segments in order, a 64-beat mask occupies the 32-bit mask bank
       for 256 cycles and the stream carries no gradients meanwhile. The
       gradient port loses at least 128 slots a pass, a pass takes about
       1,152 cycles, and a tile runs at 3.36 positions per cycle at most.
     - Serious
     - The next pass's mask beats are interleaved with the current pass's
       gradient beats, one after every four, and ring refill goes first. The
       budget is restated in the plan, Throughput budget.
     - ``workload`` run, ``FIGURE indices_per_cycle`` against the sign-off
       goal
   * - R2
     - A pass of 4,099 positions leaves 13 padding bytes, which an in-order
       feed hands to the next pass's first positions. A window across a pass
       end grants position 5 of one pass and 7 of the next in one cycle (or
       8,186 and 3 at the wrap) and adds the second into the wrong channel.
     - Serious
     - The compressor marks each pass end, the window never spans it, and
       the feed skips to the next 16-byte boundary at the marker.
     - ``review_passes`` run (popcounts of 4,097, 17 and 1 across a tile
       boundary, pass ends at adjacent positions and at the wrap)
   * - R3
     - With ``T`` = 1, ``M`` = 2 and mask 1 empty, no position is issued, so
       no marker, write-back, drain or done follows and the job hangs.
     - Serious
     - The compressor emits an end-of-pass entry after word 255 for every
       mask, and the scheduler issues the marker on it.
     - ``review_passes`` run (empty masks in the middle and at the end of a
       job, in clear mode, over channels filled by the job before)
   * - R4
     - The root gate was closed while no job ran, reset included, and its
       enable was unknown at power-up, so the synchronous resets never
       reached the engine. Egress could offer a stale beat, and port controls
       would stay unknown in a four-state simulation.
     - Serious
     - Every gate enable is forced on while the synchronized core reset is
       asserted, and the minimum reset length covers the synchronizer, the
       gate latency and two gated edges.
     - ``reset_min`` run (both resets at their minimum length from the start
       state, with the bench's checks for unknown port controls) and the
       project's four-state check ``make check-xprop`` on the RTL and the
       routed netlist
   * - R5
     - With commands sent as a lite toggle and a core copy, one start leaves
       both at 1. A core reset alone clears the copy, the two differ, and a
       job starts that was never requested. A lite reset alone does the same
       from the other side.
     - Serious
     - Commands cross as one-lite-cycle pulses, taken on the core edge after
       a lite edge, found from a phase flop that stops in lite reset. Status
       events are held until acknowledged. A start written during a core
       reset is refused and flagged.
     - ``review_errors`` run (each reset alone after a start, and with a
       start on its way) and ``reset_sweep`` run (minimum-length resets in
       each cycle around a start write)
   * - R6
     - A short operand segment ends the job, the root gate stops ingress, its
       registered ready stays high while nothing counts, and the next job's
       first segments are discarded.
     - Serious
     - Ingress stays clocked while a job or a discard is active, its ready is
       low whenever it is not accepting, and a start is refused until the
       discard ends.
     - ``review_errors`` run (short operand segment, a start refused during
       the discard, then a good job)
   * - R7
     - The conflict window was fixed at four positions while the grant went
       up to ROWS. At ROWS = 5 the fifth row never received a position, and
       the gradient port caps supply at 4 positions per cycle in any case.
     - Minor
     - The window holds ROWS positions. ROWS was first set to 4, since 3
       cannot reach 3.2 and 5 adds little sustained rate. After the first
       synthesis came out at 0.7 of the planned size, ROWS became 5 under
       the sizing rule (R15), and the window follows it.
     - ``peak_grants`` run at ROWS = 5 (five positions granted in one cycle,
       every row given positions); run 001 for the first four-row count and
       run 005 for the five-row count
   * - R8
     - A full mask followed by an empty one brings two markers closer
       together than write-back needs, and the single drain register of each
       row is overwritten before it is read.
     - Minor
     - The marker waits while write-back is busy with the previous pass.
     - ``review_passes`` run (a full mask followed by empty ones, with the
       source pausing before the full pass's last gradient beat)
   * - R9
     - An 8 by 8 multiply in one stage takes about the whole clock period on
       this kit after placement, which leaves no room for the accumulate at
       SS.
     - Minor
     - The multiply takes two registered stages and the accumulate a third.
     - Run 001 in ``runs/``: placed setup slack +24.1 ps at SS with OCV and
       ideal clocks, the worst path ending in a row's accumulator
   * - R10
     - After a segment-length error, ingress discards the rest of the job's
       input, but nothing in the stream marked where that input ended. The
       discard could stop inside the job or run into the next one.
     - Serious
     - Every job's input is closed by a one-beat end-of-job segment of type
       3, and the discard runs up to and including it.
     - ``review_errors`` run (a short operand segment with a stray ``tlast``
       inside the discard, then a good job, and an early end-of-job beat with
       no discard)
   * - R11
     - A second end-of-pass marker issued before write-back had become busy
       reached the drain registers while the previous pass's sums were still
       in them, and overwrote them.
     - Serious
     - The scheduler sets the busy flag when it issues a marker and clears it
       only on write-back's release.
     - ``review_passes`` run (a full mask followed by empty ones), with the
       scheduler's and write-back's assertions on the marker and the drain
   * - R12
     - The single gradient beat of an empty mask is all padding. The skip at
       the marker does not move a read point that is on a boundary. The beat
       stayed in the ring and shifted the next pass's gradients by 16 bytes.
     - Serious
     - Ingress drops the single gradient beat of an empty mask.
     - ``review_passes`` run (empty masks followed by further passes)
   * - R13
     - The reset ports were asserted asynchronously into flops that reset
       synchronously. The assertion reached their data inputs on untimed
       paths and could take effect in different flops on different edges.
     - Serious
     - The synchronizers are plain flip-flops, so assertion and release are
       both clocked and timed. The minimum reset length counts those cycles.
     - ``reset_min`` and ``reset_sweep`` runs, and the whole sign-off of run
       005, which times the bounded reset inputs with every other path
   * - R14
     - A registered ready output computed in the cycle before reset was still
       high at the first edge in reset. A transfer could be accepted on that
       edge and lost.
     - Serious
     - The port handshake flops are cleared one clock before the rest of
       their domain, from the synchronizer's second stage.
     - The bench's port checks in every run hold the ready and valid
       outputs to the synchronizers' stated latency (low after edge 3, the
       rest of the domain in reset after edge 4), and the ``reset_min`` run
       holds output beats and responses across edges 1 to 3 of each reset.
       That the rest of the domain enters reset exactly at edge 4 shows at
       no port and is not checked.
   * - R15
     - ROWS was fixed at 4 before trial synthesis. The first synthesis gave
       33,737 cells, 0.7 of the planned 48,000, while the requirements
       accept 3 to 5 rows after trial synthesis, and the block was signed off
       at 36,038 cells as placed.
     - Serious
     - ROWS is 5, the accepted value nearest the planned size. The planned
       size is corrected only to the five-row count, with no logic added.
     - Run 005 (cell counts at four and five rows side by side) and the size
       check ``make check-size`` on the five-row layout
   * - R16
     - The feed built the next gradient window from its two head words, 16
       bytes. A grant of 5 at byte offset 7 needs bytes 12 to 16, and byte 16
       lies in the third word. The index wrapped to byte 0, so the fifth row
       took a used gradient and its channel's sums were wrong.
     - Serious
     - The window is built from the three head words.
     - ``peak_grants`` run (full masks, grants of 5 at byte offset 7 checked
       against the model), and the feed's assertion that every window byte
       handed to a granted row comes from a loaded word
   * - R17
     - A queue of 2 x ROWS entries with 3-bit pointers lets 8 queued entries
       read as an empty queue while the room flags allow two more, which
       overwrite the oldest positions. Rows taken from the head pointer mod 8
       give rows 0 to 2 twice the positions of rows 3 and 4, and a 2-bit
       entry index stores entry 4 as entry 0.
     - Serious
     - The queue pointers wrap explicitly at the queue length, the row
       rotation keeps its own counter modulo ROWS, and every entry index
       holds 0 to ROWS.
     - ``workload``, ``review_passes`` and ``peak_grants`` runs with the
       scheduler's queue-order assertions and the bench's row-balance check
       (counts of any two rows differ by at most one per pass)
   * - R18
     - At a core of about 161 um, the strip between the east operand banks'
       halo and the psum bank's pin channel holds about 300 um2 of cells,
       against about 330 um2 of row 4's flops alone, and the spine has
       5.7 um free between its pin channels.
     - Serious
     - Row 4 is a third row in the south band, chosen from a trial placement
       in each band for its slack, its shorter longest wire and its lower
       congestion. The floorplan script derives the bands from the row count.
     - Run 005 (both trials, bin density, the floorplan check with each row
       in its band)
   * - R19
     - A mask with positions 0 to 4 set grants 5 positions, 40 MACs, in one
       cycle, against the requirements' four indices or 32 MACs per cycle. On
       the bench job no ROWS can exceed about 3.70 positions per cycle,
       against 3.682 measured at four rows.
     - Serious
     - The plan states that the accepted range of 3 to 5 rows governs the
       peak, and that the fifth row is set by the sizing rule and adds at
       most about 0.4% sustained rate on the bench job. The budget is
       restated at 3.61 for a two-tile job.
     - ``peak_grants`` run (five positions granted in one cycle, seen by the
       bench), and the ``workload`` run's figure printed beside the 3.70
       bound
   * - R20
     - The four-row sum's top bit had +41 ps of placed slack, and a fifth
       operand adds a full-adder level of about 47 ps at SS.
     - Minor
     - Write-back registers the carry-save pair of the five rows and adds it
       in the next cycle, keeping the release cycle and the ten-cycle marker
       spacing.
     - Run 005, placed and routed slack on the row-sum endpoints
   * - R21
     - The worst endpoint of release 1.0 has -110 ps at 800 ps. A register
       stage added for it in the shared RTL would give ``sge`` about 640
       flops that its clock does not need, and a shared script change (the
       ready register moved to its pin) would change ``sge``'s layout, so
       ``sge``'s netlist and views would no longer be those of release 1.0.
     - Serious
     - ``sge``'s scripts and settings stay frozen, and the grade's settings
       stand in a file of their own. A logic change for the grade alone
       stands behind an RTL parameter whose default gives release 1.0's
       logic. The grade closed with no RTL change, so the RTL is that of
       release 1.0.
     - Run 007 (``sge``'s layout rebuilt byte for byte after the split into
       levels) and the release run, with ``sge``'s record check
   * - R22
     - A grade with a denser M8 or M9 grid either changes its supply pins
       or adds M9 obstructions that ``sge``'s abstract lacks, and chip
       straps over ``sge``'s free area would short to them.
     - Serious
     - M8 and M9 stay as in ``sge``, straps that IR needs go on M5 to M7
       only, every signal pin is copied from ``sge``'s floorplan, and both
       abstracts obstruct the whole die.
     - ``make check-abstracts`` on the two hand-off LEFs, which fails on a
       copy with one moved pin (``make check-abstracts-fails``)
   * - R23
     - ``lite_clk`` goes from 1,886.8 to 1,600 ps, so a north output with
       200 ps of slack in release 1.0 falls to -87 ps although it is not
       among the core endpoints below 150 ps.
     - Minor
     - The plan screens ``lite_clk`` and north-port endpoints at 286.8 ps
       and core endpoints at 143.4 ps.
     - ``make slack-screen`` on release 1.0, and the grade's placed timing
       of the ``lite_clk`` group (run 007)
   * - R24
     - Scaling release 1.0's 1.42% by 1,250/1,060 gives 1.67%, which leaves
       19% more current to 2% for the leakage of an LVT base, the upsizing
       and the repair buffers.
     - Minor
     - The drop is estimated on the grade's first layout with its own Vt
       mix and the scaled SRAM power, and the grid chosen from that figure.
     - Run 007 (1.17% on VDD and 1.29% on VSS, so the grid stays as in
       ``sge``), then the sign-off's drop
   * - R25
     - "420 ps minus uncertainty instead of 563" set 392 ps against a figure
       taken before uncertainty.
     - Minor
     - The west input logic gets 392 ps after uncertainty at 800 ps, against
       535 ps at 943.4 ps.
     - Plan, Faster speed grade
   * - R26
     - At 40% of 800 ps the func-mode scan budget would be 320 ps, 57 ps
       kinder than ``sge``'s 377 ps, although the tester's delay does not
       shrink.
     - Minor
     - The scan ports keep 377 ps in the func mode and 40% of 10 ns in
       shift, in the grade's limits and in the constraints.
     - The sign-off's port budgets of ``sge_1250``
   * - R27
     - The grade's netlist goes into the same 27,019 um2 core, and each 1%
       growth of its standard-cell area adds about 0.25 points of
       utilization, with no target held.
     - Minor
     - The grade reports and holds the starting utilization of its own
       scan-inserted netlist.
     - ``make LEVEL=sge_1250 check-size``
   * - R28
     - The integration notes let a ``lite_clk`` edge reach the pin up to
       24.4 ps after ``clk`` at FF, the worst hold slack of the existing
       paths between the clocks. A ``STATUS.SATURATED`` flop on a late lite
       leaf (180.1 ps at FF) fed from a core flag on an early leaf
       (140.9 ps), with about 35 ps of clock-to-output and one gate, reads
       about -17 ps of hold. Padded only to the hold stage's margin, the
       allowance falls to about 2 ps, and the chip, timed against 24.4 ps,
       misses by 22 ps.
     - Serious
     - The new flops' leaves are chosen by their arrival, away from leaves
       whose flops capture a path between the clocks near a bound, and the
       new paths between the clocks are padded to ``sge``'s bounds (24.4 and
       21.2 ps at FF, 56.9 and 89.9 ps at SS), which are a target of the
       level.
     - ``make cross-clock-bounds`` on the ECO layout against the notes'
       figures, in ``make signoff`` (run 011)
   * - R29
     - The incremental router also moves neighbouring wires and clock
       trunks, whatever their wire type, and can stop on untouched nets until
       their wires are taken out too. Slack then moved by up to 7 ps, against
       ``sge``'s +5.5 ps of hold at FF, and the insertion delays that the top
       balanced against would change unseen if only M8 and M9 were kept.
     - Serious
     - Only the changed nets are routed while every other net is held, the
       sign-off keeps the wires of every layer with only the changed nets
       excepted, and the insertion delays stay within 1 ps of ``sge``'s. The
       changed signal nets keep double spacing on the clock layers, and no
       new sink goes on a leaf near its clock's earliest or latest register.
     - The sign-off's frozen check and ``make check-clock-insertion`` on the
       ECO layout (run 011)
   * - R30
     - With only ports, pins, outline, placement and M8 and M9 kept, no kept
       item sees an added flop, so exceptions for the new sinks match nothing
       and fail.
     - Minor
     - The clock tree is kept too, so the new sinks are its only listed
       changes and a moved or resized clock cell fails.
     - The sign-off's frozen check
   * - R31
     - The plan said that a clamp needs ``ACCUMULATE`` = 1. A job with
       ``ACCUMULATE`` = 0 clears a channel only at tile 0's write-back, so 16
       one-mask tiles at -128 x -128 reach 2^31 and clamp within one job,
       while a first case with ``ACCUMULATE`` = 1 adds to a word that is
       undefined after power-up.
     - Minor
     - A clamp needs 16 passes, from one job or from several, and every
       clamp case of the bench starts from a cleared channel.
     - The patched bench's clamp cases against the model
   * - R32
     - With every position set and one gradient value, every sum of a
       channel gets the same total, so a flag that reads only sum 0 or only
       the first word passes, and a no-clamp case 2^27 short of the bound
       misses a flag that fires on exactly 2^31 - 1.
     - Minor
     - Cases in which one sum alone clamps, in each word and each direction,
       with the channel's other sums exactly on the bound, and cases that end
       exactly on 2^31 - 1 and -2^31 without a clamp.
     - Those cases of the patched bench, and mutants of the flag's selects
       in the patched RTL
   * - R33
     - The bench patch typed ``sge_eco1``'s copy of the cases into the
       bench's case loader. Applied unchanged for ``sge_1250_eco1`` on a
       clean checkout without ``build/sge_eco1``, every bench run, coverage,
       the mutants, the gate simulation and the idle-power runs fail on
       missing case files, and where that folder exists they read
       ``sge_eco1``'s copy. CI runs the function checks at ``sge_eco1`` alone
       and would not see it.
     - Serious
     - The patched bench takes the folder of its cases from ``+cases=``,
       which each level's design description, extra bench and own checks
       give, so the patch names no level. A run without it fails.
     - A bench run of ``sge_1250_eco1`` with ``build/sge_eco1`` absent, and
       the function checks of both ECO levels in ``make signoff`` (run 013)
   * - R34
     - The padding stage's targets between ``clk`` and ``lite_clk`` were
       ``sge``'s bounds in a shared make file, and the bound check ran only
       at ``sge`` and its ECO against ``sge``'s one sentence of bounds. A
       new ``lite_clk`` to ``clk`` path of the grade with 22.0 ps of hold at
       FF meets ``sge``'s 21.2 ps, is not padded, misses the grade's 23.5 ps
       by 1.5 ps, and no check sees it.
     - Serious
     - The padding targets are each ECO level's settings, from its start
       level's quoted bounds, and the integration notes give every level's
       bounds in one table, which the bound check reads for the start level
       of any ECO level.
     - ``make check-cross-clock-bounds`` at ``sge_1250_eco1`` in ``make
       signoff``, seen failing against ``sge``'s bounds, of which the grade's
       layout is tighter at three of four (run 013)
   * - R35
     - The leaf guards (1.0 and 0.3 ps) were set in the shared hook-up
       script. Cut to 0.8 ps for the grade, ``sge_eco1``'s hook-up would run
       again with more candidates, ``SATURATED`` could move off its leaf, and
       ``sge_eco1``'s committed frozen table would fail.
     - Minor
     - The guards are each ECO level's settings, with ``sge_eco1``'s values
       unchanged.
     - ``make frozen-table`` and the record check at ``sge_eco1`` in the same
       ``make signoff``, and ``sge_eco1``'s final DEF and GDS equal to run
       012's (run 013)
   * - R36
     - The die-area goal of 22,150 um2 was set from ``sge``'s 6,849.5 um2 of
       scan-inserted cells, but the level synthesizes the patched RTL,
       42,012 cells against 41,702. At 60% the floorplan script keeps the
       core 334 steps wide only below 6,911 um2 of cells, 61.5 um2 or about
       65 cells above ``sge``'s figure. One step wider the die is 149.040 by
       149.040 um (22,212.9 um2) and fails the goal, and since the outline
       was derived again at every build, a later synthesis could cross the
       step.
     - Serious
     - The slot is 149.040 by 149.040 um and the goal at most 22,213 um2,
       which both roundings meet. The outline is derived once from the
       level's scan-inserted netlist at the first floorplan and fixed in the
       level's settings as ``FROZEN_CORE``.
     - The die-area goal of the level's sign-off, and the project's own size
       check of its starting utilization (60%, no less than 59.5%)
   * - R37
     - The area left free by the macros and their halos is 12,976 um2
       against release 1.0's 19,114 um2, 68% and not 73%. Scaled by the cell
       density, release 1.0's drop becomes 2.09% on VDD, over the 2% limit,
       and 1.83% on VSS, and placement alone moved release 1.0's drop from
       1.07% to 1.42% on one grid. With ``sge``'s straps the first routed
       layout would fail, and straps added after the arrangement was chosen
       would take tracks that the trial routes had counted as free.
     - Serious
     - The level's grid is made denser before the trial placements, sized
       by the same scaling for a drop of about 1.6%, and the trials run on
       it.
     - The IR check of the level's sign-off, and the routing figures of the
       trial placements, taken on the final grid
   * - R38
     - The southern operand banks stand one row step lower, so the cluster
       with its halos is 93.84 um high. The derivative's row bands are then
       62.8 by 50.9 um, which the rows' 2,900 um2 of cells fill to 91%, and
       not 62.5 by 52.1 um filled to 89%. The conclusion that release 1.0's
       arrangement does not fit stands.
     - Minor
     - The band figures are corrected in the plan.
     - The floorplan script's plan report of ``sge_compact``
   * - R39
     - The hold-buffer area quoted for release 1.0, 91 um2, was run 005's
       total for 1,117 hold buffers, 803 of them on SRAM inputs. Release 1.0
       (run 006) holds 708 hold buffers in 57.8 um2.
     - Minor
     - The pin channels are sized from the number of hold buffers on SRAM
       inputs in the level's first routed layout, with release 1.0's total
       as the first bound.
     - The level's run record of the pin channels against the count of
       SRAM-input hold buffers on its first routed layout
   * - R40
     - Run 014 lists seven files, without ``sge``'s final DEF, and gives
       each hash as eight hex digits. A shared script change that reaches
       only that DEF, such as a region or pin property, has nothing to fail
       against, and ``sge_eco1``'s frozen check sees only what it keeps.
     - Minor
     - The full SHA-256 of the eight final DEF and GDS files of the four
       released levels, from a clean build of release 1.3, is recorded in
       ``runs/release_1_3.sha256`` before any shared script changes.
     - The comparison of the release run's build with
       ``runs/release_1_3.sha256`` by ``make check-released``
   * - R41
     - The spine is 30 um wide with a 10 um pin channel and a 2.16 um halo on
       each side, so 5.68 um of it is free. A 20 um grid that avoids
       macros, halos and channels puts a cluster into that strip only 28% of
       the time. Otherwise the nearest cluster lies past a bank's outer halo,
       and the crossbar's capture registers and word selects are 20 to 34 um
       from any spare.
     - Serious
     - Clusters are placed by region, with one every 20 um along the spine's
       free strip, and the spare check holds every standard-cell site to
       within 20 um Manhattan distance of a cluster.
     - The spare check on ``sge_spare``'s placed and final layouts, and its
       failing case with the spine's clusters left out (run 017)
   * - R42
     - The lite-domain part of ``sge_eco1``'s change takes about 12 gates of
       five types beside a lite spare flop, and the core side about 6 more.
       A 15 um disc on a 20 um grid holds 1.8 clusters on average, so 2 to 4
       NOR2 against about 5, and a nearest-spare binding with no stated
       reach stops at the first type that runs out.
     - Serious
     - The grid's density is doubled over ``sge_ctrl`` and
       ``sge_axil_regs``, the binding's reach is stated (30 um Manhattan),
       and the spare plan is tried on the placed base with the binding of
       ``sge_eco1``'s cones. A shortfall changes a region's cluster rule,
       with its reason. The trial found the change mapped onto 47 gates, and
       3 AOI21 and 4 OAI21 short near the register file, so the control
       region covers the reach around the units and its clusters hold a
       second AOI21 and OAI21.
     - The trial binding's record (run 017) and the ECO's own binding at
       ``sge_spare_eco1`` (run 018)
   * - R43
     - The functional patch fails on any register of the start netlist that
       the patched synthesis lacks, and ``sge_spare`` carries spare flops
       that the synthesis has none of. It also creates the scan twins of
       added registers and inverters for matched complements as new cells,
       which the frozen check's target of no added cell forbids.
     - Minor
     - The patch stage reads the cluster table, leaves the spares out of the
       register comparison, and binds added registers to spare flops and
       complement inverters to spare inverters.
     - The frozen figures of ``sge_spare_eco1``, with no cell added,
       removed, resized or moved (run 018)
   * - R44
     - The cluster mix gives 12 cells a cluster, so 48 clusters are 576
       cells, not about 530. The flow bars the xp cells, so the smallest
       drives are x1, 1.33 um2 a cluster, and 48 clusters are 63.7 um2, not
       45 um2. The free area includes about 4,126 um2 of pin channels that
       the spares avoid.
     - Minor
     - The count is derived from the floorplan in the plan, with the spine's
       and the control region's clusters and those that the keep-outs need,
       and the cells, area and shares are restated from the cluster table.
     - The cluster table that the placement stage writes, and the size
       check of ``sge_spare`` (run 017)
   * - R45
     - The budget was counted on ``sge``'s layout, but the level is a new
       layout. The goal is fixed in mW, 92% of ``sge_eco1``'s 24.21 mW, so
       22.27 mW and a cut of 1.94 mW. ``sge_spare``, ``sge``'s RTL laid out
       again with ``sge``'s settings, gave 24.92 mW with 680 clock buffers
       against 561 and 1,041 hold buffers against 708, so from such a
       baseline the cut is about 2.3 mW.
     - Serious
     - The level is laid out once with ``sge_eco1``'s function and ``sge``'s
       settings before any recovery, its power by group is recorded, and the
       recovery is sized from it.
     - The baseline layout's record (run 021)
   * - R46
     - The delay line is gated by stage: stage ``k`` loads every row's lane
       when any row holds a position in stage ``k-1``, and the gradient of a
       row without a grant is still taken from the feed's window. With a
       grant of 3 to rows 0 to 2, idle row 3 has a held window in cycle 5
       but a new gradient into its multiplier, so its input logic keeps
       switching, and the crossbar gates gain about 0.5 mW, not 0.8 mW.
     - Serious
     - The delay line is gated by row, lane ``r`` of stage ``k`` opening
       when stage ``k-1`` holds row ``r``, with the marker on its own
       enable.
     - The level's power by unit against the baseline layout, and the bench
       on the level's RTL (runs 021 and 022)
   * - R47
     - The threshold-voltage gain compared different bits. The LVT
       accumulator flops are mostly bits 0 to 12, which toggle, and the RVT
       ones bits 13 to 31, which hold the sign, so 1.69 against 1.24 uW is not
       equal activity. At the same bit in different rows LVT draws 1.426 uW
       and RVT 1.360 uW, 4.6% less, and the kit's tables give RVT over LVT
       about 0.95 for SDFHx1, 0.94 for FAx1 and 0.93 for AO32x1.
     - Serious
     - The swap's gain is restated at 0.1 to 0.2 mW and taken from the kit's
       tables for each swapped cell at its workload activity.
     - The recovery stage's record by threshold voltage (run 022)
   * - R48
     - Grouped per gate, the 1,513 registers with a data enable fall into the
       root gate's group with the crossbar's 920 flops, which change every
       cycle, so no group qualifies. The free-clock registers of
       ``sge_ctrl`` and the lite domain were left out.
     - Serious
     - The report is made per register vector with its gate or data enable
       and includes the free-clock registers. A vector of at least 16 flops
       whose enable is low in more than a quarter of its clocked cycles gets
       a finer gate or a listed reason.
     - ``make register-activity`` on the baseline and final RTL, and its
       failing cases (runs 021 and 022)
   * - R49
     - CI took 19.8 minutes at release 1.5. The level's RTL differs from
       ``sge_eco1``'s, so its design, bench, coverage and mutant checks
       cannot be shared (81, 71, 52 and 463 s at ``sge``), and its placement
       with the floorplan check takes about 147 s, about 30 minutes in all.
     - Minor
     - CI runs its independent steps side by side and the record gives its
       time.
     - The CI time in the level's record (run 022)
   * - R50
     - The sign-off's mutant build reads the RTL without assertions and
       flattens it, so an enable stuck at 1 survives whatever the RTL
       asserts.
     - Minor
     - The claim of assertions is dropped. A mutant that only holds a gate
       open survives, counts against the mutant bars and is listed with its
       reason.
     - The level's mutant figures (run 022)
