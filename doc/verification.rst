Verification
============

The block ``sge`` is verified by the self-checking testbench
``tb/sge_tb.sv``, whose top is ``sge_tb``. The bench instantiates the block
once as ``dut``, drives and watches its ports, and judges what it sees
against Interface and against the reference model ``model/sge_model.py``. It
uses no DPI and writes no files.

The bench itself does not reach inside the block. The checkers of
``tb/sge_checks.sv`` do. They are bound into the block's units, its SRAM
macros and its clock-gate cells, and check the rules of the plan that no port
shows (see Bound checkers). They report into the bench's error count through
the package ``sge_bench_pkg`` at the head of ``tb/sge_tb.sv``. The project's
own runs compile them. The sign-off command's bench does not, because its
design check counts every bind as reaching inside the design, so the
sign-off's bench runs check the ports alone.

The cases are written by ``tests/gen_cases.py``, which builds each run's jobs,
runs them through the model and writes the input beats, the expected output
beats and a job table to ``tests/cases/``. Each run has its own seed, so
``make bench-cases`` writes the same files again, and ``make
bench-cases-check`` compares a fresh set with the committed one.

A run is selected with ``+test=NAME`` and ends with the line ``BENCH PASS`` or
``BENCH FAIL``. It stops at the tenth error, and a watchdog fails a run that
hangs.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule
   * - Output stream
     - Every accepted beat equals the model's, and ``m_axis_tlast`` is set on
       the job's last beat only. An offered beat stays unchanged until it is
       accepted.
   * - Results
     - ``POSITIONS`` equals the model's count, ``CYCLES`` equals the span
       measured at the ports, and ``STATUS`` and ``ERROR_INFO`` read as
       Interface, Registers gives them after each done or error event.
   * - AXI4-Lite
     - Write address and data are accepted in one cycle, one write and one
       read are outstanding at most, every response is OKAY and is held until
       accepted, and no response comes without a request.
   * - Interrupt
     - ``irq`` follows ``DONE``, ``ERROR`` and ``IRQ_ENABLE`` whenever two
       reads of ``STATUS`` agree.
   * - Unknown outputs
     - After the first reset no handshake output, ``irq`` or valid data is
       unknown.
   * - Reset windows
     - The ready and valid outputs of a domain are low from the edges given
       in Interface, Resets until the edge after which its ready outputs may
       rise again, and ``irq`` is low from the edge after which the lite
       domain is in reset. In scan mode they are low from the first edge
       that samples the reset.
   * - Output drain
     - If ``m_axis_tready`` is high in both cycles after a beat that is not
       the job's last is accepted, one of them accepts the next beat
       (Interface, Output stream).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``workload``
     - One job of two tiles with eight 50%-dense random masks each. It prints
       ``FIGURE indices_per_cycle`` and the marks of its power window, and on
       a line of its own the bound of 3.70 from the plan's throughput budget
       (``NOTE indices_per_cycle bound 3.70``).
   * - ``idle``
     - A job, then about 4,000 lite cycles of ``STATUS`` polling with no job,
       which must read 0 with the stream handshakes low, then another job. It
       prints the marks of the idle power window. The polling is the bench's
       idle window, in which no clock gate may pass an edge.
   * - ``review_passes``
     - The passes of the design review: popcounts of 4,097, 17 and 1 across a
       tile boundary, pass ends at adjacent positions and at the wrap, empty
       masks in the middle and at the end of a job in clear mode, and a full
       mask followed by empty ones.
   * - ``review_errors``
     - Order and length errors with their discard, a stray ``tlast`` in the
       discard, a start refused during the discard, and good jobs after each.
       Each reset alone after a start, a start written during a core reset,
       and a start on its way when each reset comes.
   * - ``arith``
     - Aligned, straddling and wrapping windows, accumulation over tiles,
       ``T`` = ``M`` = 1, 128 masks that wrap the channel number, and masks
       whose positions lie 8 to 24 bytes apart, one to three to a mask word,
       or at densities from 5% to 95%.
   * - ``saturation``
     - Sums driven past both 32-bit limits over 17 tiles, one more pass off
       each limit, and a small accumulation after it.
   * - ``backpressure``
     - Gaps in the input, a slow output with its last beat held back, the
       output held off from its first beat until the input ends, and a slow
       AXI4-Lite master.
   * - ``registers``
     - Reset values, fields, byte strobes, read-only and unmapped offsets,
       refused starts, a start while busy, a read and a write of one register
       in the same cycle, and ``irq`` against its enables.
   * - ``reset_traffic``
     - A core reset in the input and in the output drain, with a beat offered
       in the first cycle after it, a lite reset with a read in flight and an
       access in its first cycle after, and both resets in mid-traffic.
   * - ``reset_min``
     - Both resets at their minimum length from the start state, alone and
       together, with an access in the first cycle after each. The exact
       latency of each reset (see below), and both resets in scan mode.
   * - ``reset_sweep``
     - Minimum-length resets, core, lite and both, started in each cycle
       around a start write, after which the job runs whole or not at all.
   * - ``peak_grants``
     - A job of two tiles of full masks and full masks after three lone
       positions, whose grants of all rows meet every byte offset of the
       gradient window, byte offset 7 included. A job of masks that hold
       only three, four or five adjacent positions, at positions 0, 4,100 and
       8,187. Both are judged against the model. With the bound checkers the
       run fails unless a grant of all rows came at gradient byte offset 7,
       and a pass of as many positions as rows was granted in one cycle.
       ``+skip_job=N`` leaves job ``N`` out.

The ``reset_min`` run checks the latency rule of Interface, Resets edge by
edge. With the sink holding an output beat, ``m_axis_tvalid`` and the beat
stay unchanged after edges 1 and 2 of a core reset and are gone after edge 3.
Around the release of the core reset a start write is accepted at core edges
between 0 and 6, counting the first edge that samples ``rst_n`` high as
edge 1. A start accepted at edge 3 or earlier meets the core in reset and must
be refused, and one accepted at edge 4 or later must run its job. With a write
response and read data held and ``irq`` high, the responses stay after edges 1
and 2 of a lite reset and are gone after edge 3, and ``irq`` stays up to edge
3 and is low after edge 4. A read waiting at the lite release must not be
accepted before edge 5. In scan mode, with ``scan_en`` low and both clocks
running, each reset clears the outputs of its domain at the first edge that
samples it. A job in scan mode follows, and another after scan mode ends.

The rule that the rest of the core domain is in reset after edge 4 has no
port that shows that edge. It is checked only through the outputs at edge 3
and through ``STATUS`` after the reset.

Bound checkers
--------------

The five-row change rests on rules that hold inside the block, and several
mutants change nothing but power or the pace of the drain. The checkers below
check those rules where they apply. Unit checkers are bound into the RTL's
units and see their ports, the pins of their SRAM wrappers and the pins of
their clock gates. Pin checkers are bound into the SRAM macros and the ICG
cell and see only their own pins. The flat RTL of the sign-off command's
mutant build has no units, so only the pin checkers can be bound there. No
netlist simulation compiles the checkers.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Checker
     - Bound into
     - Rule
   * - ``sge_row_check``
     - ``sge_scheduler``
     - Counts each row's positions at the operand registers between markers.
       At every marker the counts of any two rows differ by one at most. It
       also counts grants of all rows, those at gradient byte offset 7 (the
       offset follows the grants from the start of each pass, which begins on
       a beat boundary), and passes of as many positions as rows that reach
       the rows in one cycle.
   * - ``sge_root_gate_check``
     - ``sge_ctrl``
     - The root gate's enable, against the rule of the plan's Clock gating and
       idle power section, rebuilt from the start command, the job and
       discard status, the flush and the core reset.
   * - ``sge_operand_check``
     - ``sge_operand_banks``
     - Each bank's enable and write pins against the tile writes and the
       granted reads, and each capture gate against the reads of the cycle
       before.
   * - ``sge_ring_check``
     - ``sge_grad_feed``
     - Gradient bank writes and reads each at the next ring address, no write
       without a received beat half, no read of an unwritten word and no
       write over an unread one.
   * - ``sge_psum_check``
     - ``sge_writeback``
     - Every psum bank access belongs to a write-back (reads one and two
       cycles after the drain pulse, writes four and five cycles after it) or
       to the job drain (its first read once the end-of-job beat is in, then
       one read in address order after each beat handed to egress).
   * - ``sge_input_gate_check``
     - ``sge_ingress``
     - The input gate is open exactly in the cycles that accept a beat.
   * - ``sge_mac_gate_check``
     - ``sge_mac_row``, every row
     - The multiply, accumulate and drain gates against the row's two
       multiply stages, rebuilt from its valid and marker inputs.
   * - ``sge_mask_bank_check``
     - ``fakeram7_256x32``
     - A mask bank is written at addresses 0 to 255 in order and then read
       at 0 to 255 in order, each word once.
   * - ``sge_operand_pin_check``
     - ``fakeram_256x64``
     - Every word read from an operand bank comes with the word before or
       after it, read in the same cycle from a neighbouring bank. The banks
       are told apart by their instance names (``u_bank_0`` to ``u_bank_3``),
       and the gradient ring, which uses the same macro, is left to
       ``sge_ring_check``.
   * - ``sge_clock_gate_check``
     - ``ICGx2_ASAP7_75t_L``
     - Every gate's test enable equals ``scan_en``, and no gate passes an
       edge in the ``idle`` run's idle window.

Every rule of the plan's Chip enables section is checked, except that a mask
bank is read only while the compressor's word FIFO has room, which rests on
state that no port or pin shows. Of the finer gates in the Clock gating and
idle power section, the MAC row gates, the capture gates and ingress's input
gate are checked exactly. The compressor's gates, the
scheduler's delay line, the gradient feed's gates, ingress's mask stage and
write gates, write-back's gates and the egress gate are checked only through
their test enable and the idle window. Their units are those that the
five-row change rewrites, or their enables rest on state that no port or
wrapper pin shows.

The checkers judge nothing before the bench arms its checks after the first
reset, and each reports a broken rule once until it holds again. With
``+bound_checks=all`` the bench fails unless the six unit checkers, one MAC
row gate checker per row and the pin checkers are all bound, and with
``+bound_checks=pins`` unless the pin checkers are. Without the plusarg it
prints which were absent.

Forced faults
-------------

Each new check has been seen to fail. ``make bench-faults`` builds the bench
with ``tb/sge_faults.sv``, which forces one fault inside the block for each
``+fault=NAME``, and runs every line of ``tests/cases/bench_faults.txt``. A
line passes only when its run ends in ``BENCH FAIL`` and prints the given
line. Two lines leave a job of ``peak_grants`` out instead of forcing a
fault. No fault touches the RTL files.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Fault
     - Run
     - Check that fails
   * - Row 0 alone valid for 40 cycles of a pass
     - ``workload``
     - Row balance, and the model
   * - Root gate enable held high (as mutant 107)
     - ``idle``
     - Root gate rule, and the idle window at the root gate's cell
   * - Capture gate 2 test enable high (as mutant 12)
     - ``workload``
     - Capture gate rule, and the test enable at the cell
   * - Ingress input gate enable held high
     - ``workload``
     - Input gate rule
   * - Row 1 accumulate gate enable held high
     - ``workload``
     - MAC row gate rule
   * - Operand bank 0 chip enable held high (as mutant 4)
     - ``workload``
     - Operand bank enable rule, and the neighbouring-word rule at the pins
   * - Mask bank 0 chip enable held high (as mutant 24)
     - ``workload``
     - Mask bank order rule at the pins
   * - Gradient bank chip enable held high
     - ``workload``
     - Ring order rule
   * - Psum bank chip enable held high
     - ``workload``
     - Psum access rule
   * - Write-back's ``out_ready`` low in every third cycle (as mutant 109)
     - ``workload``
     - Output drain rule at the port
   * - ``+skip_job=0``
     - ``peak_grants``
     - No grant of all rows at gradient byte offset 7
   * - ``+skip_job=1``
     - ``peak_grants``
     - No pass of as many positions as rows granted in one cycle

In ``make bench-faults`` on the five-row RTL of commit 8447099, all 15 lines
of ``tests/cases/bench_faults.txt`` fail as required, as they did at four
rows.

Running the bench
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Runs
   * - ``make bench``
     - Every run in Verilator, two-state, built as the sign-off command
       builds it, with the bound checkers and ``+bound_checks=all``
   * - ``make bench-sim``
     - Every run in the four-state simulator, with the bound checkers and
       ``+bound_checks=all``
   * - ``make bench-random-start``
     - The three reset runs in the four-state simulator from a random start
       state of the block, seeds 1 to 3, with the bound checkers
   * - ``make bench-faults``
     - The forced faults above

The bench has twelve runs, the most that the sign-off command allows. In
the whole sign-off of run 005, on the RTL of commit 128bb1e, they took 2.58 s
of simulation together, against the 40 s allowed.

The bound checkers and the ``peak_grants`` run take the number of rows from
the width of the scheduler's ``mac_valid``, so they follow ``sge_pkg::ROWS``.
At five rows every run passes with them, and no pass spreads its rows' counts
by more than one. The ``peak_grants`` run at five rows saw 4,554 grants of all
five rows, 501 of them at gradient byte offset 7, and three passes with five
positions granted in one cycle. The ``workload`` run gives 3.688 positions
per cycle and prints the bound of 3.70 beside it.

Own checks
----------

The project's own checks stand beside the bench. ``make own-checks`` runs
every check below on one level, ``sge`` or, with ``LEVEL=sge_1250``, the
grade, and ``make signoff`` runs them on both. The abstract comparison runs
for the grade only. Each check but the floorplan check also has a target
that runs it on a bad input kept in ``tests/cases/`` or made from the
level's own files, and passes only when the check fails there. ``make
own-check-fails`` runs those. The floorplan check's own bad input runs in CI
as ``make check-floorplan-fails``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Check
   * - ``make check-xprop``
     - Four-state simulation of the RTL and of the netlist in which no
       control output is unknown after both resets
   * - ``make check-scan``
     - Shift simulation of the netlist through every scan chain
   * - ``make check-size``
     - Cell count, starting floorplan and SLVT share of the placed design
   * - ``make check-idle-power``
     - Idle standard-cell power over the workload's, from the ``idle`` and
       ``workload`` runs on the netlist
   * - ``make check-floorplan``
     - The placed design and the flow's settings against the floorplan and
       scan targets
   * - ``make check-clock-insertion``
     - The clock insertion delays that the integration notes quote for the
       level, measured again on the routed netlist, one corner a session
   * - ``make check-abstracts``
     - The grade's hand-off LEF against ``sge``'s in size, signal and supply
       pins and obstructions, all but the cell's name
   * - ``make check-floorplan`` and ``make check-spares-final`` at a level
       with spare cells
     - The placed and the final DEF against the spare clusters' table: every
       cluster at its place with its cells, every site within 20 um
       Manhattan distance of a cluster, every spare input tied, no spare
       output loaded but the chain's, every spare flop in a chain on its
       planned clock. At ``sge_spare_eco1`` the spares that the fix took are
       held to their place, master, chain and clock alone. ``make
       check-spares-fails`` runs it on copies with the spine's clusters left
       out, one input untied and one flop out of its chain
   * - ``make check-gate-enables`` at ``sge_low_power``
     - The patched bench with a checker that holds each of the level's finer
       gates to its row of the clock gating table at every edge (Patched
       bench of sge_low_power, Gate enable check). ``make
       check-gate-enables-fails`` runs it on 15 copies of the RTL with one
       gate held open or without its ``engine_clear`` term

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and passes when the benches catch 26 and 14 of them. The benches are
the bench itself and, declared as an extra bench in ``signoff/sge.toml``, the
same bench with the pin checkers bound in (``+bound_checks=pins``, runs
``workload``, ``idle``, ``review_passes`` and ``peak_grants``). The figures
below come from ``signoff run signoff/sge.toml --only coverage,mutants`` on
the five-row RTL of commit 83861b6. The edits for five rows moved the draw,
so its numbers differ from those of the four-row draw further down.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Mutants, all modules
     - 29 of 30 caught, one more proved equivalent, 26 of 30 by the bench
       alone
   * - Mutants, control logic
     - 19 of 20 caught, 18 of 20 by the bench alone
   * - Line coverage
     - 100%, by the bench alone
   * - Branch coverage
     - 100%, by the bench alone

The two survivors of this draw:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Answer
   * - 15
     - Scheduler, ``~upper`` stuck at 0 after ``column >= ROWS`` in
       ``pointer_after``, in the logic of ``slot_append``
     - No input reaches it. ``pointer_after`` tries two wraps, but a row
       number below ROWS moved by at most ROWS places wraps once, so the
       second try never finds ``column >= ROWS``. The same change in the
       first try, applied by hand in a scratch copy and built without
       assertions, fails ``workload`` and ``review_passes`` on the output
       sums, and only the change in the second try passes every run. The
       sign-off's prover did not settle the mutant in its time, so it stays
       a survivor.
   * - 102
     - Scheduler, ``take_mask[1]`` stuck at 1 as the condition that updates
       a queued entry's distance flag from the entries being queued
     - No port can show it. The flag that the mutant writes belongs to an
       entry that is not yet in the queue, and it is written again, from the
       real entry, in the cycle that entry is queued. The grant reads such a
       flag only once the entry is queued, or through its own bypass in that
       same cycle. This rests on reading the RTL and on the ``arith`` masks
       with positions 8 to 24 bytes apart, which pass with the mutant. It is
       not proved.

The four-row draw, from the same command on the RTL of commit 16bde6f, caught
27 of 30 and 17 of 20. Its survivors are listed below with their answers.
Survivors 4, 12, 24, 107 and 109 are answered by the rules of the plan's Chip
enables and Clock gating and idle power sections and of Interface, Output
stream, which were stated after that draw. The output drain rule is part of
the bench. The other rules are checked by the bound checkers, and ``make
bench-faults`` shows each checker failing on a forced break of its rule.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Answer
   * - 13
     - Core reset synchronizer, ``rst_n_async`` stuck at 1 in the scan-mode
       bypass of ``reset``
     - Caught by ``reset_min``. In scan mode the core reset leaves the job
       running, and ``ABORTED`` is not set.
   * - 98
     - Lite reset synchronizer, the ``scan_mode`` condition of ``reset``
       inverted
     - Caught by ``reset_min``. In functional mode ``irq`` falls after edge 1
       of the lite reset instead of edge 4, and in scan mode it stays high
       after edge 1.
   * - 102
     - Scheduler, ``take_mask[1]`` stuck at 1 as the condition that updates
       a queued entry's distance flag from the entries being queued
     - No port can show it. The flag that the mutant writes belongs to an
       entry that is not yet in the queue, and it is written again, from the
       real entry, in the cycle that entry is queued. The grant reads such a
       flag only once the entry is queued, or through its own bypass in that
       same cycle. The ``arith`` masks with positions 8 to 24 bytes apart, one
       to three to a word and densities from 5% to 95% pass with the mutant.
   * - 4
     - Operand bank 0, chip enable stuck at 1
     - No port shows it, since the bank's extra reads reach no capture
       register. It breaks the operand bank rule of the plan's Chip enables
       section, which ``sge_operand_check`` checks in the units, and the
       extra read has no neighbouring word, which ``sge_operand_pin_check``
       checks at the macro pins in every run with a pass.
   * - 24
     - A mask bank, chip enable stuck at 1
     - No port shows it, since the word FIFO loads only after a read of the
       compressor's own sequence. It breaks the mask bank rule of Chip
       enables, which ``sge_mask_bank_check`` checks at the macro pins in
       every run with a job.
   * - 12
     - Capture gate of operand bank 2, test enable inverted
     - No port shows it, since the crossbar takes the word only in the cycle
       after a granted read. It breaks the capture gate rule and the test
       enable rule of the plan's Clock gating and idle power section, which
       ``sge_operand_check`` checks in the unit and ``sge_clock_gate_check``
       at the cell, in every run.
   * - 107
     - Root clock gate, ``engine_needed`` stuck at 1 in its enable
     - No port shows it, since every unit rests while the engine is clocked
       idle. It breaks the root gate rule of Clock gating and idle power,
       which ``sge_root_gate_check`` checks in every run, and
       ``sge_clock_gate_check`` sees the root gate's cell pass edges in the
       ``idle`` run's idle window.
   * - 109
     - Write-back, the partial-sum enable inverted in the cycles outside a
       write-back
     - The bank reads in idle cycles, and each drain read comes one cycle
       later, so the drain sends a beat every third cycle instead of every
       second. The ``workload`` run with the mutant switched on, in the
       sign-off command's mutant build, reads ``CYCLES`` of 17,818 instead
       of 17,802. Interface, Output stream gives the drain's rate, and
       the bench's output drain rule fails it in every run that drains at
       full rate. ``sge_psum_check`` also fails it on the idle reads.

Patched bench of sge_eco1
-------------------------

The level ``sge_eco1`` is verified by the same bench with the changes of
``eco/bench.patch``. ``make LEVEL=sge_eco1 patched`` applies that patch and
the RTL change to a copy in ``build/sge_eco1/patched``, and the level's
design description and sign-off configuration name the copy. The patched
bench reads its cases from the folder given by ``+cases=``, which the
level's design description, extra bench and own checks set to the copy's
``tests/cases``, expects ``ID`` 0x53474502 and checks ``STATUS.SATURATED``
(Interface, Saturation flag) in every run. A run without ``+cases=`` ends
with ``BENCH FAIL``.

The level ``sge_1250_eco1`` applies the same patches to a copy of its own in
``build/sge_1250_eco1/patched``, which CI compares with ``sge_eco1``'s copy
and finds equal. Its bench runs at the grade's period of 800 ps and reads
its own copy's cases. Its ``bench`` check passed with ``build/sge_eco1``
absent (run 013).

The level ``sge_compact`` also applies the same patches, to a copy in
``build/sge_compact/patched``, which CI compares with ``sge_eco1``'s copy.
Its bench runs at 943.4 ps like ``sge_eco1``'s, so the function checks of
``sge_eco1`` in CI stand for it. Its own sign-off runs the bench, coverage
and mutants on its copy. In run 015 the bench alone caught 26 of 30 mutants
over all modules and 18 of 20 in control logic, and with the extra bench 29
of 30 and 19 of 20, as at ``sge_eco1``.

The level ``sge_spare`` has ``sge``'s RTL and bench, so the function checks
of ``sge`` in CI stand for it, and its own sign-off runs them again on its
netlist, in which the spare cells are extra logic with every input tied. In
run 017 the benches caught 29 of 30 mutants over all modules and 19 of 20 in
control logic, as at ``sge``. The level ``sge_spare_eco1`` applies the same
patches as ``sge_eco1`` to a copy of its own in
``build/sge_spare_eco1/patched``, which CI compares with ``sge_eco1``'s copy,
and its bench reads its own copy's cases. In run 018 the benches caught 29 of
30 and 19 of 20 on its copy.

The case files of the patch are written by ``eco/bench_cases.py`` from the
reference model at the level ``sge_eco1``. Word 13 of each job in the job
table holds the model's clamp flag of the job. Every run whose files come out
as released keeps them, so only the ``saturation`` run and ``index.txt``
change. The script keeps the bench hunks of the patch and writes its case
hunks again:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Action
   * - ``python3 eco/bench_cases.py``
     - Writes ``eco/bench.patch`` with new case hunks
   * - ``python3 eco/bench_cases.py --bench FILE``
     - Takes the bench hunks from an edited copy of the patched bench
   * - ``python3 eco/bench_cases.py --check``
     - Fails unless the committed patch is what the script writes

The script applies the patch it writes to a scratch copy of ``tb/`` and
``tests/cases/`` and fails unless the result is the intended files. The
model runs at ``sge`` by default, so ``make bench-cases-check`` still passes
on the released cases.

Flag checks
^^^^^^^^^^^

The bench keeps the value that ``STATUS.SATURATED`` must read. A done event
sets it when the job's clamp flag is 1, a write of 1 to bit 7 with lane 0
strobed clears it, and so does a lite reset. The read that first sees
``DONE`` after a job and every other checked read of ``STATUS`` compare bit
7 with it, so the field is checked after every job of every run, including
jobs that end in an error or a reset.

Saturation run
^^^^^^^^^^^^^^

The released jobs 0 to 2 stay as they are. Channel 5 is cleared by job 0,
which clamps every sum, and channel 9 by job 4. The operand tile of jobs 3
and 4 holds -128 at even positions and 127 at odd ones, so a pass adds the
same amount to every even sum and another to every odd sum. The
single-sum jobs use a tile whose only nonzero byte is 1, at position 4,100,
and set one position for each sum that they change, with a gradient of 1 or
-1.

.. list-table::
   :header-rows: 1
   :widths: 10 12 58 20

   * - Job
     - Channel
     - Case
     - Clamp flag
   * - 3
     - 5
     - One pass that ends even sums exactly on 2^31 - 1 and odd sums on -2^31
     - 0
   * - 4
     - 9
     - 17 passes from a clear to the same bounds, the last one partial
     - 0
   * - 5 to 12
     - 9
     - Sum 0 to sum 7 alone one past its bound, upward for even sums and
       downward for odd ones, the seven other sums staying on theirs
     - 1
   * - 13, 14
     - 9
     - Sums 6 and 1 one step inside the bounds, then back onto them exactly
     - 0
   * - 15
     - 9
     - A position with gradient 0, which changes no sum
     - 0
   * - 16, 17
     - 10, 9
     - A two-mask job whose first write-back clamps and whose second does not
     - 1
   * - 18
     - 9
     - A clamp, with the end-of-job beat held back until a core reset
     - none
   * - 19
     - 5
     - A clamp, then an end-of-job beat without ``tlast`` (length error)
     - none
   * - 20
     - 5
     - Channel 5 cleared again
     - 0

A clamp leaves a channel on its bounds, so the jobs 5 to 12 and 15 can run
again. The bench runs them in this order, and in between:

- After job 0, ``SATURATED`` holds over jobs 1 and 2. A write of 1 to bit 7
  without lane 0, and a write of 1 to every other bit, leave it set, and a
  write of 1 to bit 7 clears it.
- After job 12, job 13 leaves the field set. After job 12 again and a
  clear, job 15 must read 0, which fails a flag that a partial-sum read sets.
- A write of 1 to bit 7 alone leaves ``DONE`` set.
- Held event: the lite domain is reset from before a job's last output beat
  until after it, so that the core holds the done event. With the field set
  by job 6, a held job 15 reads ``DONE`` 1 and ``SATURATED`` 0, and a held
  job 9 reads 1.
- Clear meeting the event: with its output held, job 7 is run four times.
  ``irq`` rises one lite cycle after ``DONE``, so the event's lite edge is
  the edge two lite cycles before the first that samples ``irq`` high. The
  first run measures the cycles from the output's release to the event. In
  the others a write of 1 to ``DONE`` and ``SATURATED`` is accepted one lite
  cycle before the event, in its cycle and one after. Both bits must read 1
  after the first two and 0 after the third, and the run fails unless all
  three offsets were met.
- Job 18 is ended by a minimum-length core reset 200 cycles after the
  source paused, long after the clamped write-back. ``ABORTED`` is set and
  ``SATURATED`` is not. Job 19 sets ``ERROR`` and not ``SATURATED``, and job
  20's done event must read 0, so the flag of the two ended jobs does not
  reach the next job.

The ``registers`` run also writes 1 to bit 7 while it is clear.

Figures
^^^^^^^

All figures below are on the patched RTL and bench of commit 9aed3e9. The
sign-off figures come from ``signoff run signoff/sge_eco1.toml --only
lock,design,bench,coverage,mutants``, in which every check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Bench, twelve runs
     - All pass, 3.08 s of simulation together (40 s allowed); the
       ``saturation`` run takes 0.96 s of it
   * - Mutants, all modules
     - 29 of 30 caught, one more proved equivalent, 26 of 30 by the bench
       alone
   * - Mutants, control logic
     - 19 of 20 caught, 18 of 20 by the bench alone
   * - Line coverage
     - 100%, by the bench alone
   * - Branch coverage
     - 100%, by the bench alone
   * - ``workload``
     - 3.688 positions per cycle, as in ``sge``

The survivors are mutants 15 and 102 of the scheduler, the same as in
``sge``'s draw, with the answers given under Mutants. One mutant of the draw
lies in the new logic, control's ``job_saturated`` inverted, and the
``registers`` run catches it. The draw holds no mutant of the flag's sum or
word selects, so those were made by hand in a scratch copy of the patched
RTL, built as the sign-off builds the bench and run through all twelve runs.
Each is caught by the ``saturation`` run alone:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Change
     - First failing check
   * - The flag reads sum 0 of a word only
     - Job 6 (sum 1) reads ``SATURATED`` 0
   * - The flag reads the first word only
     - Job 9 (sum 4) reads 0
   * - The flag reads the second word only
     - Job 5 (sum 0) reads 0
   * - The flag also fires on a total of exactly 2^31 - 1
     - Job 3 reads 1
   * - The flag also fires on a total of exactly -2^31
     - Job 3 reads 1
   * - The flag is set by any bank access, reads included
     - Job 15 after job 12 reads 1
   * - The flag is not cleared by a start
     - Job 3 reads 1
   * - A clear of the field wins over the event
     - The write in the event's cycle leaves ``DONE`` 1 and ``SATURATED``
       0
   * - The done event writes the flag into the field instead of setting it
     - Job 1 reads 0
   * - The field is cleared by a write to bit 6
     - The write of 1 to every other bit clears it
   * - A lite reset keeps the field
     - The held job 15 reads 1
   * - An error event also sets the field
     - Job 19 reads 1 after its error
   * - The field is set one lite cycle after ``DONE``
     - Job 0 reads 0 at its done event

Every run of the patched bench, with the bound checkers and
``+bound_checks=all``, also passes in the four-state simulator (``make
bench-sim`` with ``BENCH_FILES`` set to the patched copy's RTL, models and
bench, and ``BENCH_BUILD`` set to a folder of the level) and in Verilator
with the unit checkers bound.

The checks of the flag rest on the following, which is not covered:

- The event's edge in the clear sweep is found through ``irq``, so the
  sweep relies on ``irq`` being registered one lite cycle after ``DONE``.
  ``DONE``, whose rule is the same, must agree in every trial.
- A core reset is applied to a clamped job at one point only, with the
  end-of-job beat held back. A reset that cuts a write-back between its two
  words, and a held event met by a lite reset at other cycles, are not run.
- The flag is checked at the ports only. No bound checker compares
  ``job_saturated`` with the partial-sum writes.
- The hand-made mutants are not part of the sign-off and are not kept.

Patched bench of sge_low_power
------------------------------

The level ``sge_low_power`` applies ``sge_eco1``'s two patches and its own
``eco/low_power.patch`` to a copy in ``build/sge_low_power/patched``. Its RTL
differs from ``sge_eco1``'s only in its clock gates, and its bench is
``sge_eco1``'s patched bench, unchanged, reading its own copy's cases. CI
runs the level's design, bench, coverage and mutant checks on the copy, since
the RTL differs, and the gate enable check below with its failing cases. The
bench's pin checkers bind to every ``ICGx2_ASAP7_75t_L`` cell, so every new
gate is held to the rules of all gates: its test enable follows ``scan_en``
and it passes no edge while the engine waits.

The figures below come from ``signoff run --only
design,bench,coverage,mutants`` on the level's copy of commit f871cca.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Bench, twelve runs
     - All pass, with ``FIGURE indices_per_cycle`` 3.688 as at ``sge_eco1``
   * - Mutants, all modules
     - 29 of 30 caught, one more proved equivalent, 26 of 30 by the bench
       alone
   * - Mutants, control logic
     - 19 of 20 caught, 18 of 20 by the bench alone
   * - Line coverage
     - 100%, 1,093 of 1,093 lines, by the bench alone
   * - Branch coverage
     - 100%, 434 of 434 branches, by the bench alone

The survivors are mutants 15 and 103 of the scheduler, the two of ``sge``'s
draw with the answers given under Mutants (103 is numbered 102 at
``sge_eco1``). The draw holds no mutant of a new gate's enable, so these were
made by hand in a scratch copy of the patched RTL and run through all twelve
runs, the bench built as the sign-off builds it, without assertions, and
again with the pin checkers. The last column gives the gate enable check
below on the mutants of its failing cases.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Bench and pin checkers
     - Gate enable check
   * - Each of the 14 kinds of new gate held open (enable tied high)
     - Survives. An open gate clocks registers whose new value nothing
       uses, so no port, register of the model or checker sees it. Such a
       mutant costs power only (Design review, R50).
     - Caught. One gate of each kind held open is named alone, at the
       first checked edge at which its condition and ``engine_clear`` are
       low
   * - Each gate held shut, opened a cycle late or early, or given another
       row's enable
     - Caught, by a wrong sum or a pin checker
     - Not run with the check
   * - The crossbar word gate without its ``engine_clear`` term
     - Survives. The words are data of the current position only and are
       loaded before use, so a clear that does not reach them changes no
       result. The bench alone still misses it, and the design is not
       changed for it.
     - Caught at the word gates of all five rows, at the first edge of
       ``engine_clear`` at which stage 3 holds no position

A mutant that only holds a gate open would count against the sign-off's bars
if the draw held one. The draw of the level's RTL holds none, so its figures
equal ``sge_eco1``'s. The hand-made mutants are not part of the sign-off. Those
of the check's failing cases are kept as ``tests/cases/gate_mutant_*.sed``,
the others are not kept.

Gate enable check
^^^^^^^^^^^^^^^^^

``make LEVEL=sge_low_power check-gate-enables`` builds the patched bench in
two states as ``tb/bench.mk`` builds it, with the checker of
``tb/gate_enable_checks.sv`` bound into the block, and runs all twelve runs.
The checker holds each of the 49 gates that the level adds to the rule of
the level's clock gating table (Plan, Clock gating and idle power). The 14
kinds are the crossbar word and window gates of each row, the bank address
gate, the lane gates of each of the five delay-line stages, the hold gates of
the eight SRAM wrappers, the ingress mask word, length, error and tile gates,
and the compressor's half gate. At every rising edge of a gate's clock after
the bench arms its checks, the ICG cell's enable or test enable must be high
exactly when the table's condition holds, ``engine_clear`` is high or
``scan_en`` is high. A gate that differs is an error of the bench, printed
with the gate's instance path, the edge's time and both values, so the run
ends in ``BENCH FAIL``. The check passes only when every run ends in ``BENCH
PASS``.

The conditions are rebuilt in the checker and are not read from the enable
nets. A row's grant is seen after its edge in the row's stage 1 valid bit,
and the later stages are shifted from it by the checker. An SRAM read is
taken at the macro's inputs. The mask stage's four busy cycles and each tile's
last gradient segment are counted from the beats taken from the input
register, and a mask's count of positions is final in the cycle after its
word 255 is written into the mask bank. An input error is seen after its edge
in ingress's error event, and the half stage's take is the compressor's
handshake. Each run also counts, for every gate, the edges opened by its
condition, those opened by ``engine_clear`` alone and those closed, and the
check fails unless the runs together give every gate all three.

``make LEVEL=sge_low_power check-gate-enables-fails`` builds 15 scratch copies
of the patched RTL, each changed by one of ``tests/cases/gate_mutant_*.sed``,
and passes only when the check fails on each at the gates that
``tests/cases/gate_mutants.expected`` names. Fourteen mutants hold one gate of
each kind open, and one takes the ``engine_clear`` term off the crossbar word
gates. Each runs ``review_errors`` alone, which on the unchanged RTL opens,
forces and closes every gate, and its bench is built without C++
optimization, since the run ends at the bench's tenth error. Without the
checker, each of the 15 mutants passes all twelve runs of the bench with its
pin and unit checkers bound (``+bound_checks=all``).

The figures below come from the two targets on commit 708242e.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - ``check-gate-enables``, unchanged RTL
     - Passes. Twelve runs, 49 gates, no edge differs. 43 s, of which the
       build takes about 40 s
   * - Edges opened by ``engine_clear`` alone
     - 765 to 771 for each gate
   * - Edges opened by the input error gate's condition
     - 5, four in ``review_errors`` and one in ``saturation``
   * - ``check-gate-enables-fails``
     - Passes. 15 of 15 mutants caught at the mutated gates, in 3.9 minutes

The check holds the enable at each gate's pins in the RTL. It does not hold
the following:

- The gated clock itself, its glitches or the power that a gate saves.
- A netlist or the sign-off's flat mutant build, since it binds by the RTL's
  hierarchy. The sign-off's mutant figures therefore stay as they are (Design
  review, R50).
- The ``scan_en`` term at a high level. ``scan_en`` is low in every run, so
  only the pin checkers' rule that the test enable follows ``scan_en`` covers
  it.
- Edges before the bench arms its checks after the first reset, and
  mismatches after the bench's tenth error, at which the run ends.
- Faults that move a condition's source and the enable together. The check
  takes the stage 1 valid bits, the beats taken from the input register,
  ingress's error event and the compressor's handshake from the RTL, and the
  half gate's condition is that handshake itself, so such a fault is left to
  the bench.
- Gates held shut, opened late or early, or given another row's enable. The
  failing cases hold no such mutant.
