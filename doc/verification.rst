Verification
============

The block ``sge`` is verified at its ports by the self-checking testbench
``tb/sge_tb.sv``, whose top is ``sge_tb``. The bench instantiates the block
once as ``dut``, drives and watches only its ports, and judges what it sees
against Interface and against the reference model ``model/sge_model.py``. It
uses no DPI, writes no files and does not reach inside the block.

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

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``workload``
     - One job of two tiles with eight 50%-dense random masks each. It prints
       ``FIGURE indices_per_cycle`` and the marks of its power window.
   * - ``idle``
     - A job, then about 4,000 lite cycles of ``STATUS`` polling with no job,
       which must read 0 with the stream handshakes low, then another job. It
       prints the marks of the idle power window.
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

Running the bench
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Runs
   * - ``make bench``
     - Every run in Verilator, two-state, as the sign-off command runs them
   * - ``make bench-sim``
     - Every run in the four-state simulator
   * - ``make bench-random-start``
     - The three reset runs in the four-state simulator from a random start
       state of the block, seeds 1 to 3

The bench has eleven runs of the twelve that the sign-off command allows.
Together they take 1.5 s of simulation in Verilator (``make bench``, after the
build), against the 40 s allowed.

Own checks
----------

The project's own checks stand beside the bench. ``make own-checks`` runs the
first four below. Each check also has a target that runs it on a bad input
kept in ``tests/cases/`` and passes only when the check fails there, and
``make own-check-fails`` runs those of the first four.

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

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and passes when the bench catches 26 and 14 of them. The figures below
come from ``signoff run signoff/sge.toml --only mutants,coverage`` on the RTL
of commit 16bde6f with the bench and cases of this document. It drew the same
mutants as the first run, which caught 26 of 30 and 16 of 20.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Mutants, all modules
     - 27 of 30 caught, one more proved equivalent
   * - Mutants, control logic
     - 17 of 20 caught
   * - Line coverage
     - 100%, 1,022 lines
   * - Branch coverage
     - 100%, 426 branches

Every survivor of the first run is listed with its answer. The numbers are
those of the sign-off command's mutant list.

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
     - It changes power only. The bank reads in every idle cycle, but its
       capture register loads only in the cycle after a granted read, so no
       output changes.
   * - 24
     - A mask bank, chip enable stuck at 1
     - It changes power only. The bank reads in every idle cycle, but the
       word FIFO loads only after a read of the compressor's own sequence.
   * - 12
     - Capture gate of operand bank 2, test enable inverted
     - It changes power only. The gate stays open in functional mode and
       the capture register reloads in every cycle, but the crossbar takes
       the word only in the cycle after a granted read, when it holds that
       read.
   * - 107
     - Root clock gate, ``engine_needed`` stuck at 1 in its enable
     - It changes power only. The engine is clocked while idle, with every
       unit at rest, so no output changes. The idle power check would show
       it, but that check is not part of the bench.
   * - 109
     - Write-back, the partial-sum enable inverted in the cycles outside a
       write-back
     - Not shown by any port rule. The bank reads in idle cycles, and each
       drain read comes one cycle later, so the drain sends a beat every
       third cycle instead of every second. The ``workload`` run with the
       mutant switched on, in the sign-off command's mutant build, reads
       ``CYCLES`` of 17,818 instead of 17,802. Interface,
       Output stream fixes no rate for the drain, so no check can fail it.
