Plan
====

Mandaue-SGE is the sparse-gradient training engine of the edge-AI processor.
During the backward pass of on-device fine-tuning it computes weight gradients
from INT8 activations and INT8 activation gradients, and it spends no cycle on
the positions that the ReLU mask has zeroed. The block is ``sge``, implemented
flat in ASAP7 at 1.06 GHz with about 44,500 standard cells and eight SRAM
macros. This plan is the specification of its function, architecture,
floorplan and clocking. What is seen at the ports and in the registers is
specified in Interface.

Function
--------

An operand tile holds 8,192 signed INT8 activations ``x``. It is loaded once
and then combined with a sequence of ReLU masks of 8,192 bits each. Each mask
is one pass. For every set bit at position ``i`` the pass multiplies the
8-byte window ``x[i]`` to ``x[i+7]`` by the gradient ``g(i)`` of that position
and adds the products into the eight sums of one output channel ``c``::

   dW[c][k] += g(i) * x[(i + k) mod 8192]      for k = 0 to 7

Window bytes past position 8,191 wrap to position 0. A job holds ``T`` operand
tiles with ``M`` masks each and runs ``T * M`` passes. Mask ``m`` of every
tile adds into channel ``(CH_BASE + m) mod 128``. The partial-sum bank holds
128 channels of eight 32-bit sums, 1,024 sums in all. The exact arithmetic and
the saturation rule are given in Interface, Arithmetic.

The accumulator widths follow from the largest pass. A product ``g * x`` has a
magnitude of at most 2^14 (both operands at -128), and a pass has at most
8,192 positions. One pass thus adds at most 2^27 in magnitude to any row
accumulator, which a 32-bit accumulator holds without overflow. Write-back
adds the five rows at 35 bits and the stored sum at 36 bits and saturates once
per pass and sum, as the reference model does. In general the row sum takes
``32 + ceil(log2(ROWS))`` bits and the total one more.

Job and input stream
--------------------

A job is configured and started over AXI4-Lite (see Interface, Registers). Its
input arrives as segments of typed beats, each segment ended by
``s_axis_tlast``. A mask takes 64 beats and an operand tile 512 beats. A
gradient segment carries one byte for each set position of its mask, in
position order, padded with zero bytes to a whole beat, and has at least one
beat. The segment order and the acceptance rules are given in Interface, Input
stream.

The job starts with the mask of its first pass and then the first operand
tile. From then on the gradients of each pass are interleaved with the mask of
the following pass, one mask beat after every four gradient beats while both
remain. Ingress writes each beat to its own bank, so the mask load overlaps
the gradient refill. A mask beat occupies the 32-bit mask bank for four
cycles, and without the interleave the gradient ring would receive no refill
for 256 cycles of every pass (see Throughput budget). Every beat of a mask
still precedes the first gradient beat of its own pass. A tile's operand
segment follows the gradients of the previous tile's last pass, because the
engine could otherwise deadlock on a full gradient ring.

Every job's input ends with a single end-of-job beat, of type 3, which must
carry ``s_axis_tlast``. It marks the end of the job's input in the stream
whatever came before it. The output drain waits for it, and after an input
error ingress discards beats up to and including the next beat of type 3,
whether or not it carries ``s_axis_tlast``. When the last pass has been
written back and the end-of-job beat has been accepted, the job's ``M``
channels leave on the output stream (see Interface, Output stream).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``sge_axil_regs``
     - lite_clk
     - AXI4-Lite slave, configuration, status, results, interrupt, start
       acceptance
   * - ``sge_ctrl``
     - clk
     - Job sequencing, command and status transfer, counters, root-gate
       enable, flush after an error
   * - ``sge_ingress``
     - engine
     - Stream input, segment checks, popcount, steering of beats into the
       operand, mask and gradient banks, discard
   * - ``sge_mask_compress``
     - engine
     - Mask banks, one mask word per cycle into a list of set positions
   * - ``sge_grad_feed``
     - engine
     - Gradient ring, refill from ingress, in-order read-out, padding skip
   * - ``sge_scheduler``
     - engine
     - Position queue, conflict window, bank grant, row assignment, end-of-pass
       marker, gradient delay line
   * - ``sge_operand_banks``
     - engine
     - Four operand banks and their read-capture registers
   * - ``sge_crossbar``
     - engine
     - Word select and funnel shift for each row
   * - ``sge_mac_row``
     - engine
     - Eight lanes of signed 8 by 8 multiply and 32-bit accumulate, drain
       registers, one instance per row
   * - ``sge_writeback``
     - engine
     - Row sum, read, add, saturate and write of the partial sums, job drain
   * - ``sge_egress``
     - engine
     - Stream output with a skid buffer
   * - ``sge_sram_1rw``
     - any
     - Wrapper around one single-port SRAM macro
   * - ``sge_clock_gate``
     - any
     - Wrapper around the integrated clock-gate cell
   * - ``sge_reset_sync``
     - any
     - Reset synchronizer, bypassed in scan mode

The engine clock is ``clk`` behind the root gate ``u_engine_gate``. Engine
flops are cleared synchronously by ``engine_clear``, which is high while the
core reset is asserted and for one cycle after an input error, and every
engine unit then returns to idle. Ingress keeps its discard state through that
flush. Only control state is cleared. Wide datapath registers have no reset.

Index path
^^^^^^^^^^

The path from a grant to the MAC operand register has a fixed length.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - Unit
   * - 0
     - Grant decided from registered state and registered
     - scheduler
   * - 1
     - Bank read enables and word addresses at the SRAM pins
     - operand banks
   * - 2
     - Read data out of the macros, captured next to the banks
     - operand banks
   * - 3
     - Low and high word selected for each row
     - crossbar
   * - 4
     - Funnel shift by the window's byte offset into the operand register
     - crossbar
   * - 5
     - Operand register valid, with the row's gradient, valid and marker
     - MAC row
   * - 5 and 6
     - Two multiply stages (radix-4 Booth halves, then the product)
     - MAC row
   * - 7
     - Accumulate
     - MAC row

Issue to operand register takes 5 cycles, one less than the 6-cycle bound to
which the conflict window and the gradient delay line are sized. Each
position's gradient travels beside it in a 5-stage delay line in the
scheduler, clock-gated stage by stage behind a valid entry.

Operand word ``w`` holds bytes ``8w`` to ``8w+7`` and is stored in bank ``w
mod 4`` at address ``w div 4``. The window of position ``i`` needs the low
word ``i div 8`` and the high word ``(i div 8 + 1) mod 1024``, shifted by ``i
mod 8`` bytes. Any four consecutive words lie in four different banks.

Mask compression
^^^^^^^^^^^^^^^^

The compressor reads one mask word per cycle while its four-word FIFO has
room. It splits each word into 16-bit halves and skips halves without a set
bit. A mask takes 256 to 512 cycles to scan while the scheduler keeps up. The
set positions leave in ascending order in a window of the ROWS oldest
positions of the current pass, which is refilled across word boundaries but
never across the end of the pass. After word 255 the compressor always signals
the end of the pass, even for an empty mask. The two mask banks alternate from
bank 0 at each job start. One mask loads while the other is read.

Conflict window and grant
^^^^^^^^^^^^^^^^^^^^^^^^^

The scheduler moves positions from the compressor's window into a queue of
``2 x ROWS`` entries, ten at five rows. Room in the queue is decided from the
fill before the grant, so the queue holds a whole window of ROWS arriving in
the cycle in which a whole front of ROWS is granted. The queue is two halves
of ROWS slots, and slot ``r`` of either half always feeds row ``r``. Each
pointer is a half bit and a slot number from 0 to ROWS - 1, so it wraps
explicitly at the queue length, and the head's slot number is the row
rotation counter. Entry and row indices hold 0 to ROWS.

The conflict window is the ROWS oldest entries of the queue. Because
positions are sorted, a prefix of the window fits the four banks when every
word it needs, low and high word of each position, lies within four
consecutive word addresses (mod 1024). Each bank is then read at one address,
which every row reading that word shares. The word distance between each entry
and the ROWS - 1 entries behind it is worked out when the entries are queued
and is stored with them. The grant in cycle 0 therefore needs only registered
flags, the gradient count and a short prefix chain, and it stays within one
cycle.

The grant takes the longest fitting prefix, up to ROWS positions, for which
the gradient feed has as many bytes available. Granted positions go to the
rows in rotating order, continuing from the row after the last one used, so
the counts of any two rows differ by at most one over a pass. ``issue_count``
reports the number of positions issued in each cycle and feeds
``POSITIONS``.

End of pass and write-back busy
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

When the queue and the window are empty and the compressor signals the end of
the pass, the scheduler issues one marker cycle to all rows. The marker takes
the end entry and skips the gradient padding. It travels down the index path
like a position. At the accumulate stage every row moves its accumulators into
its drain register and restarts from zero, and one cycle later the rows signal
write-back, in cycle 8 counted from the marker's grant. Positions of the next
pass can issue in the cycle after the marker, so no pass waits for the
pipeline to empty.

One drain register per row is enough because of the write-back busy flag. The
scheduler sets the flag when it issues a marker and clears it only on
write-back's release pulse, which follows once write-back has taken the drain
registers into its row sum, in cycle 9. A marker waits while the flag is set,
so markers are at least ten cycles apart. Without the flag, a full mask
followed by an empty one would bring two markers a few cycles apart, and the
second drain would overwrite the first before write-back had read it.

Gradient feed and padding skip
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The gradient ring is the gradient bank, 256 words of 64 bits, which is 2,048
bytes or 128 beats. A beat takes two writes. The feed keeps up to four read
words ahead of the scheduler and presents the next ROWS gradient bytes with
their count. It builds them from as many head words as a window can span,
three at five rows, since a window of 5 bytes at byte offset 7 ends in byte
16. The count covers only bytes of words that have arrived. Refill and
read-out share the single port. The refill goes first whenever a beat is
waiting and the read-out holds at least three words, counting reads in
flight, and the read-out goes first otherwise.

At the marker the feed moves its read point to the next 16-byte boundary of
the ring, which skips the padding of the pass. It drops the words one per
cycle only as they arrive in the read-out and never passes bytes that are not
yet written. A read point already on a boundary does not move. The gradient
segment of an empty mask is a single beat of padding, and ingress drops that
beat so that it never reaches the ring and the next pass still starts on a
boundary.

MAC rows
^^^^^^^^

Each of the ROWS rows has eight lanes. A lane multiplies its signed operand
byte by the row's signed gradient exactly, in two registered stages, and adds
the 16-bit product to its 32-bit accumulator in a third. The rows drain at the
same cycle, and write-back uses row 0's drain pulse. The multiply, the
accumulate and the drain register each have their own clock gate.

Write-back and drain
^^^^^^^^^^^^^^^^^^^^

Pass ``p`` of a job belongs to tile ``p div M`` and mask ``p mod M`` and
writes channel ``(CH_BASE + p mod M) mod 128``. Channel ``c`` lies in the psum
bank at addresses ``2c`` (sums 0 to 3) and ``2c+1`` (sums 4 to 7). On the
drain pulse write-back registers a carry-save pair of the ROWS rows' sums per
lane, which releases the drain registers one cycle later, and adds the pair
into the row sum in the next cycle. It then reads both words of the
channel, adds the stored sums (0 in the first tile of a job with
``ACCUMULATE`` = 0), saturates to 32 bits and writes both words back. The
writes reach the bank four and five cycles after the drain pulse.

After the last pass has been written back and the end-of-job beat has been
accepted, write-back reads the job's channels in order, two words each, and
hands each word to egress. The SRAM wrapper holds the read word while egress
is full. Egress is a registered output stage with a one-entry skid buffer, and
``last_beat_accepted`` ends the job in ``sge_ctrl``.

Operand reload
^^^^^^^^^^^^^^

An operand beat of tile ``t > 0`` is written only after every pass of tile
``t-1`` has been issued, and at least three cycles after the last of those
markers, so that no bank read of the old tile is in flight.

Number of rows
^^^^^^^^^^^^^^

ROWS is 5. The requirements, Function, plan four rows and accept 3 to 5 after
trial synthesis, and the planned size of about 48,000 cells is what the
parameter is set to come nearest. The first synthesis at ROWS = 4 gave 33,737
cells and 35,863 as placed (run 001), about 0.7 of the planned size, so ROWS
is set to 5, the largest accepted value. The size at both values is recorded
in run 005. The five-row netlist gave 41,702 cells at synthesis and 44,554 as
placed, so the planned size is corrected to about 44,500 cells as placed. No
logic was added to reach 48,000, and none was cut. The limits' ceiling of
96,000 cells still holds. With 3 rows the peak is 3 positions per cycle,
below the 3.2 required.

The requirements give the peak rate as four indices, or 32 MACs, per cycle,
which describes the planned four rows. Their acceptance of 3 to 5 rows at
eight MACs per row governs, so the peak becomes 5 positions, or 40 MACs, in a
cycle. A mask with positions 0 to 4 set grants all five in one cycle. The
sustained rate stays bounded by the single gradient port at 4 positions per
cycle. On the bench job no value of ROWS can exceed about 3.70 positions per
cycle (see Throughput budget), against 3.682 measured at four rows and 3.688
at five (run 005). The fifth row is therefore set by the sizing rule and not
by throughput. It adds at most about 0.4% of sustained rate on the bench job,
by recovering some of the cycles lost after markers and bank conflicts from
the gradient words that the feed holds ahead.

Every unit sized by ROWS follows it, and no unit relies on ROWS being a power
of two. The scheduler queue's pointers wrap at the queue length, and entry
indices hold 0 to ROWS. The row rotation keeps its own counter modulo ROWS.
The gradient window is built from the three head words of the ring, because a
grant of 5 at byte offset 7 needs byte 16. The write-back row sum registers a
carry-save pair of the rows before the carry-propagate add.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Wrapper instance
     - Macro
     - Size (um)
     - Use
   * - ``u_operand_banks/u_bank_0`` to ``u_bank_3``
     - fakeram_256x64
     - 16.72 x 42.00
     - Active tile, word ``w`` in bank ``w mod 4`` at address ``w div 4``
   * - ``u_grad_feed/u_ram_grad``
     - fakeram_256x64
     - 16.72 x 42.00
     - Gradient ring of 2,048 bytes
   * - ``u_mask_compress/u_ram_mask_0`` and ``u_ram_mask_1``
     - fakeram7_256x32
     - 8.36 x 42.00
     - Masks, one loading while the other is read, word ``4b+j`` from bits
       ``32j+31`` to ``32j`` of mask beat ``b``
   * - ``u_writeback/u_ram_psum``
     - fakeram_256x128
     - 16.72 x 84.00
     - Partial sums, four sums a word, channel ``c`` at ``2c`` and ``2c+1``

The eight macros take 5 x 702.24 + 2 x 351.12 + 1,404.48 = 5,617.9 um2.

Every macro sits behind ``sge_sram_1rw``, with the macro as ``u_ram`` inside.
The macros are single-port and return read data one cycle after the address.
Their models drive unknown read data after any cycle without a read. The
wrapper therefore registers the last read word and returns it until the next
read. The kit's simulation models OR a write into the old word. The project's
simulation models write the new word plainly, which is the behaviour the
design relies on.

The macro views are typical-only. Every timing or power figure that rests on
them is an estimate, and the constraints apply twice the on-chip-variation
derate to the macro cells.

Chip enables
^^^^^^^^^^^^

A macro's chip enable is high only in cycles in which its own unit reads or
writes it for that unit's own sequence. It stays low in every other cycle,
idle ones included, so no macro reads a word that nothing uses. Cycles are
counted in ``clk`` from the event named in each rule.

.. list-table::
   :header-rows: 1

   * - Macro
     - Enabled in exactly these cycles
   * - Operand bank ``b``
     - A cycle in which ingress writes a tile word into the bank, and the
       cycle after a grant that needs one of its words (cycle 1 of the index
       path). A position needs its low word and the word after it, so every
       word read from an operand bank is read in the same cycle as the word
       before or after it in the tile, from a neighbouring bank.
   * - Mask bank
     - A cycle in which ingress writes a mask word into the bank, and a cycle
       in which the compressor reads the next word of the mask that it scans.
       A mask is written at addresses 0 to 255 in order. Once it is complete
       it is read at addresses 0 to 255 in order, each word once, in cycles in
       which the compressor's word FIFO has room. A write at address 0 begins
       the next mask, and a flush can end a scan early.
   * - Gradient bank
     - A cycle in which the feed writes the next half of a buffered gradient
       beat at the next ring address, and a cycle in which it reads the next
       unread ring word into its read-out. Writes and reads each step through
       the ring addresses in order, across jobs, and start again from address
       0 after ``engine_clear``. A read never reaches a word that is not yet
       written, and a write never reaches a word that is not yet read.
   * - Psum bank
     - For each pass, the first and second cycle after the rows' drain pulse
       (reads of words ``2c`` and ``2c+1`` of the pass's channel ``c``) and the
       fourth and fifth cycle after it (writes of the same words). For the job
       drain, the cycle after the drain starts (read of its first word) and the
       cycle after write-back hands each beat but the job's last to egress
       (read of the next word in address order).

Throughput budget
-----------------

The bench workload uses 50%-dense random masks, eight masks per tile and two
tiles per job. A pass then has about 4,096 positions, 256 gradient beats and
64 mask beats.

The gradient bank binds. It has one 64-bit port, and each position costs one
eighth of a read and one eighth of a write, so the bank supplies at most 4
positions per cycle whatever ROWS is. A 4,096-position pass needs 1,024 port
cycles. The mask bank takes four cycles per mask beat, 256 cycles per pass,
and these overlap the refill only because mask and gradient beats are
interleaved. Without the interleave the port has nothing to write during the
256 cycles of each mask load, and the rows can use only half of those cycles
for reads. About 128 port cycles are lost, and a pass takes about 1,152
cycles.

With the interleave a pass is assumed to run at about 3.9 positions per cycle,
allowing for the marker, the padding skip and idle port cycles. The job then
adds up as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - First mask load, 64 beats at 4 cycles
     - 256
   * - Operand load of each tile, 512 beats and the pipeline
     - 2 x 530
   * - Passes, 16 x 4,096 positions at 3.9 per cycle
     - 16,800
   * - Last write-back and the 16-beat drain
     - 30
   * - Job, 65,536 positions
     - 18,146

The job gives about 3.61 positions per cycle (65,536 positions in about
18,150 cycles) against the 3.2 required, and a tile alone about 3.67. The same
sum without the interleave gives at most 3.36 per tile.

The bound for any number of rows follows from the port alone. The 16 passes
need 16,384 port cycles for their gradients, and the job adds two operand
loads, the first mask load and the drain, so the bench job cannot exceed about
3.70 positions per cycle whatever ROWS is. A fifth row can raise the measured
figure by at most about 0.014 over the four-row 3.682, and run 005 measured
3.688.

These are derived figures. The measured figure is ``FIGURE
indices_per_cycle`` of the bench's ``workload`` run, which is ``POSITIONS``
divided by ``CYCLES``. The run prints the 3.70 bound beside it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 943.4 ps
     - Port ``clk``, the core clock at 1.06 GHz
   * - ``lite_clk``
     - 1,886.8 ps
     - Port ``lite_clk``, ``clk`` divided by two at chip level with rising
       edges on rising edges of ``clk``, a generated clock of ``clk`` in the
       constraints
   * - engine clock
     - 943.4 ps
     - ``clk`` behind the root gate ``u_engine_gate``

Both clocks form one synchronous family. Every path between them is an
ordinary path, timed at one core period, which is the shortest interval
between a launching edge of one clock and a capturing edge of the other. No
multicycle or false path is declared between the clocks.

A lite-domain value is seen by the core on two consecutive core edges. The
commands ``start_pulse`` and ``event_ack`` therefore last one lite cycle, and
``sge_ctrl`` takes them only on the core edge that follows a lite edge. It
finds that edge by comparing the lite-domain phase flop ``lite_phase``, which
toggles on every lite edge outside lite reset, with a copy registered in the
core. At a sampled start the core copies ``TILES``, ``MASKS`` and ``CHANNEL``.
The core's done and error events are levels, held until the lite domain
acknowledges them with ``event_ack``. The status levels (core reset, job
active, discard) and the counters are read by the lite domain directly. Each
flag is reset in its own domain, so neither reset alone creates or repeats a
command.

Resets
------

Each reset port feeds an ``sge_reset_sync`` of three plain flip-flops without
a reset of their own (``u_core_reset_sync`` on ``clk``, ``u_lite_reset_sync``
on ``lite_clk``). Assertion and release both pass through the stages and take
effect on clock edges, and every path from the synchronizer is timed like any
other. Only the port into the first stage is asynchronous, bounded by
``set_max_delay`` to one core period with the hold check removed. The domain's
reset follows the third stage. The early reset asserts one clock before it,
from the second stage, and releases with it. In scan mode both outputs follow
the port directly.

Every flop is reset synchronously, because the ASAP7 scan flops have no reset
pin. ``sge_ctrl`` resets from ``core_reset``, the engine units from
``engine_clear``, and ``sge_axil_regs`` from ``lite_reset``. The port
handshake flops (``s_axis_tready``, ``m_axis_tvalid``, the AXI4-Lite ready and
valid outputs) are cleared from the early reset. They are therefore low before
the first edge at which the rest of their domain is in reset, and no port
completes a handshake while the logic behind it is in reset. The engine's port
flops need the engine clock for this, which runs whenever they can be high. At
power-up the root gate is certain to open only at the fifth edge that samples
the reset, so ``s_axis_tready`` and ``m_axis_tvalid`` may be unknown until
then.

A core reset alone ends a running job and any discard. The engine units return
to idle through ``engine_clear``, the root gate is held open, and the psum
bank keeps what write-back had stored. The lite domain sees the core reset as
a status level. ``CORE_RESET`` reads 1, ``BUSY`` clears, ``ABORTED`` is set if
a job was busy or a start was on its way, and a start written meanwhile is
refused. A lite reset alone returns the registers, status and ``irq`` to their
reset values and holds ``lite_phase`` with both command flags cleared. The
core then takes no command. A running job goes on. Its done or error event
stays held in the core until the lite domain, out of reset, acknowledges it.
The effects at the ports are listed in Interface, Resets.

The minimum lengths in Interface, Resets are counted from the assertion at the
port to the last edge that the reset must reach, as if the release took effect
at once. For the core reset the count is as follows:

#. one ``clk`` edge that an assertion close to it may miss,
#. three edges through the synchronizer stages, after which the port
   handshake flops are already clear and ``core_reset`` is asserted,
#. one edge at which ``sge_ctrl`` sets the root-gate enable, whose latch
   passes the next edge,
#. two gated edges, the first clearing every engine control flop through
   ``engine_clear`` and the second settling the flops without a reset that
   follow them, such as each SRAM wrapper's read flag.

That makes 7 edges, and the 8 ``clk`` cycles of the specification leave one in
hand. The lite domain has no clock gate and needs one missed edge, three
stages and one edge in reset, 5 ``lite_clk`` cycles. Its minimum is set to 8
``lite_clk`` cycles, the same count as the core's. The synchronizer delays the
release by three edges as well, which adds further margin to both.

Modes and port budgets
----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - ``clk`` 943.4 ps, ``lite_clk`` 1,886.8 ps
     - ``scan_en`` 0, ``scan_mode`` 0
   * - shift
     - ``clk`` and ``lite_clk`` at 10 ns (100 MHz), both driven by the tester
     - ``scan_en`` 1, ``scan_mode`` 1

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget each way, func mode
     - Output load
   * - West
     - ``s_axis_*``
     - clk
     - 380 ps
     - 4 fF
   * - East
     - ``m_axis_*``
     - clk
     - 420 ps
     - 8 fF
   * - North
     - ``s_axil_*``, ``irq``
     - lite_clk
     - 940 ps
     - 8 fF
   * - South
     - ``scan_*``
     - clk
     - 40% of the period
     - 8 fF

In the shift mode every port is held to 40% of the period each way. Every
input is driven by a BUFx2_ASAP7_75t_L. The stream and AXI4-Lite handshakes
are registered at the ports. The reset inputs are bounded as described in
Resets.

Scan
----

Every flop except those of the two reset synchronizers is a mux-D scan flop,
swapped in for the plain flop after the floorplan. The scan flops form eight
chains of balanced length, from ``scan_in[n]`` to ``scan_out[n]``, stitched
after the first global placement. The stitching takes the flops clock gate by
clock gate, each gate after the one nearest the last, and a gate's flops in
columns of 5 um, up one column and down the next. It then cuts that order into
eight chains of equal length. Consecutive flops of a chain therefore share a
clock gate, except at 46 changes of gate over all chains (run 005), and most
share a leaf buffer of the clock tree. A shift path between two such flops has
little skew and meets hold without a buffer (see Hold repair). A chain that
passes between the ``clk`` and ``lite_clk`` domains has a lockup latch at the
crossing. The synchronizer flops stay out of the chains, which keeps any chain
from ending on a synchronizer's first stage. In scan mode both synchronizers
are bypassed. ``scan_en`` drives the test enable of every clock gate and
clocks every gated flop during shift. ``scan_out`` is tied low in the RTL
until the chains are stitched. A simulation of a shift through every chain is
one of the project's own checks.

Clock gating and idle power
---------------------------

The root gate ``u_engine_gate`` sits near the clock root and gates every
engine register and SRAM clock. Its enable is registered in ``sge_ctrl`` and
held for seven more cycles by a tail counter, so that the last pulses of a job
settle. Counting rising edges of ``clk``, the root gate passes edge ``n``
exactly when one of the edges ``n-8`` to ``n-1`` sampled at least one of the
following:

* a start taken from the lite domain,
* a job active, from the edge after its start is taken to its done or error
  event,
* a discard active,
* the flush cycle after an input error,
* the core reset asserted.

It also passes every edge while ``scan_en`` is high. Only ``sge_ctrl``, the
reset synchronizers and the lite domain run on free clocks, so while the
engine waits, no engine register and no SRAM sees a clock edge.

Finer gates cover each MAC row, each operand bank's capture register, the
compressor's FIFO and list stages, the scheduler's delay line, the gradient
feed's beat buffer, port data and read words, ingress, write-back and egress.
Each gate wraps the kit's ICG cell with its test enable on ``scan_en``. Every
finer gate is open while ``engine_clear`` is high, which lets gated flops see
reset edges, and while ``scan_en`` is high. Apart from that, a finer gate is
open only in the cycles that the table gives, in which a flop behind it loads.

.. list-table::
   :header-rows: 1

   * - Gate
     - Open in a cycle in which
   * - MAC row multiply gate
     - The row's operand register or its first multiply stage holds a
       position
   * - MAC row accumulate gate
     - The row's product stage holds a position or the end-of-pass marker
   * - MAC row drain gate
     - The row's product stage holds the marker
   * - Operand bank capture gate
     - Its bank was read for a grant in the cycle before
   * - Compressor FIFO entry gates
     - The mask word read in the cycle before goes into that entry
   * - Compressor pair, list, next and current gates
     - The stage takes a half word from the stage before it
   * - Scheduler delay line, stage 1
     - A grant is made
   * - Scheduler delay line, stage ``k`` from 2 to 5
     - Stage ``k-1`` holds a position
   * - Gradient feed beat gate
     - A gradient beat passes from ingress to the feed
   * - Gradient feed port gate
     - The feed decides to write a half beat into the ring
   * - Gradient feed read-word gates
     - The ring word read in the cycle before returns into that read word
   * - Ingress input gate
     - A beat is accepted on the input stream
   * - Ingress mask stage gate
     - A mask beat is taken
   * - Ingress write gate
     - An operand beat, or a gradient beat for the ring, is taken
   * - Write-back control gate
     - A job starts, the end-of-job beat is accepted, the rows' drain pulse or
       a later write-back step comes, or the job drain starts or runs
   * - Write-back row-sum gate
     - The rows' drain pulse comes
   * - Write-back merge gate
     - The second to fourth cycle after the drain pulse
   * - Egress gate
     - Write-back offers a beat, the output register or the skid entry holds
       one, the done pulse is high, or the early core reset is asserted

At ``sge_low_power`` (Power recovery: level sge_low_power) the delay line's
two stage rows above give way to gates by lane, and the level adds the gates
below, 91 in all against 47. Each is also open while ``engine_clear`` or
``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - Gate at ``sge_low_power``
     - Open in a cycle in which
     - Registers
   * - Crossbar word gate, one a row
     - Delay-line stage 3 holds a position of the row
     - The row's low and high words, 128 flops
   * - Crossbar window gate, one a row
     - Stage 4 holds a position of the row
     - The row's operand window, 64 flops
   * - Scheduler bank address gate
     - A grant is made
     - The bank read address, 32 flops
   * - Delay line stage 1, lane ``r``
     - Row ``r`` gets a grant
     - The lane's gradient, word and shift, 13 flops
   * - Delay line stage ``k`` from 2 to 5, lane ``r``
     - Stage ``k-1`` holds a position of row ``r``
     - The lane's gradient, and word and shift where the stage carries them,
       13, 13, 11 and 8 flops
   * - SRAM hold gate, one a wrapper
     - The macro was read in the cycle before
     - The held read word, 512 flops over the eight wrappers
   * - Ingress mask word gate
     - The mask stage holds a beat
     - The mask word stage, 49 flops
   * - Ingress length gate
     - A mask's count of positions becomes final, one cycle a mask
     - The last length and the empty flag, 20 flops
   * - Ingress error gate
     - An input error is found
     - The error record, 19 flops
   * - Ingress tile gate
     - A job starts, or a tile's last gradient segment is taken
     - The gradient tile count and its flags, 18 flops
   * - Compressor half gate
     - The half stage takes a half word
     - The half word, its index and last flag, 26 flops

The root gate adds insertion delay on the way to the SRAM clock pins. The SRAM
clock pins are therefore connected to the register tree after clock tree
synthesis, at the point that balances each macro's read path against its
capture registers.

Idle standard-cell power is measured on the bench's ``idle`` run, between its
``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns`` marks, while no job is
active and AXI4-Lite polls ``STATUS``. It is divided by the standard-cell
power of the ``workload`` run between its own marks. Both are taken with
propagated clocks once the netlist has its clock tree.

Hold repair
-----------

Hold binds at FF, checked against the 8 ps hold uncertainty of both modes.
Hold buffers are added in two places. After the clock tree they are added on
estimated wires to a margin of 5 ps. On the routed layout the ``eco`` stage
extracts the wires, adds what is still short of a margin of 2 ps, and routes
the changed nets again. No hold repair runs at global route.

The first margin covers what extraction takes from the placement estimates. On
the routed layout of run 003 the extracted hold slack fell below the estimated
one by 3.4 ps or less at 95% of the ends within 30 ps of a miss. The last
margin covers the difference between the flow's extraction and sign-off's,
which read the worst hold slack 0.7 ps apart on run 003, 0.1 ps apart on run
004 and 1.2 ps apart on run 005. The last repair keeps to its margin and pads
no end that already meets it.

Both corners are repaired. No hold buffer is needed at SS alone, but without
any the SS corner misses on paths from input ports as well.

After the scan stitching above, the hold buffers of run 005 (1,117 of them,
91.2 um2) are almost all on two kinds of path, and each follows from a figure
that the flow does not set:

* SRAM address and write-data inputs, 803 buffers, since every SRAM input
  has a hold time of 50 ps at every corner. They stand in the pin channels of
  the macros.
* Paths from the input ports, 266 buffers, whose minimum input delay is 0 at
  the registers' mean clock arrival.

Only 29 of them sit on shift paths.

First floorplan
---------------

The outline is nearly square and sized for a starting utilization of 46%,
counting the scan-inserted standard-cell area and the macro area over the core
area. The floorplan script derives it from the netlist. At five rows the
scan-inserted netlist has 6,849.5 um2 of standard cells and the macros
5,617.9 um2, so the core is 164.592 by 164.160 um and the die 168.912 by
168.480 um (run 005). At four rows the same rule gave a core of 156.4 by
155.5 um. The outline is fixed at RTL freeze.

Data flows from west to east.

* The west strip holds ingress. The gradient bank and the two mask banks
  stand in a column inside it, with their pins facing east towards the
  compressor and scheduler.
* The four operand banks form a 2 by 2 cluster, 84 um high, at the center.
  The western pair faces east and the eastern pair faces west, across a
  vertical spine of about 30 um that holds the capture registers and the word
  selects.
* The MAC rows stand in two bands, north and south of the cluster, between
  the pin channels of the SRAM column and of the psum bank, each row with its
  funnel shift next to its lanes. Rows 0 and 1 take the north band and rows
  2 and 3 the south band. A fifth row goes to the south band, where trial
  placements gave it a shorter longest wire and better slack than in the
  north band (run 005). The script finds the rows in the netlist
  and shares the free height between the bands by their rows' cell area, so
  the north band is 29.3 um high and the south band 41.0 um, each about half
  filled by its rows. The first global placement holds each row to its band,
  and the later placement is free.
* The psum bank stands on the east edge, facing west towards write-back and
  egress.

Each macro has its pins on one long side on M4. In the kit's orientation (R0)
they face west, and the macros that face east are mirrored (MY). Each pin side
keeps a channel of about 10 um for the hold buffers that the SRAM inputs need.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - Stream input
     - 133
     - M4
   * - East
     - Stream output
     - 131
     - M4
   * - North
     - AXI4-Lite, ``irq``, ``lite_clk``, ``lite_rst_n``
     - 101
     - M5
   * - South
     - ``clk``, ``rst_n``, scan ports
     - 20
     - M5

The busiest edge, west, gives each pin about 1.2 um of its 164.2 um.

The power grid uses the follow-pin rails of the cell rows on M1 and M2, straps
on M5, M6 and M7 at pitches of 10.8, 5.4 and 10.8 um, and a mesh on M8 and M9
at 10.8 um. An SRAM draws several times the current of the same area of
cells, so each macro has a finer grid of its own from its M4 supply rails up
to M7 (M5 at 2.16 um, M6 at 4.32 um, M7 at 5.4 um), which meets the M8 mesh.
With the core grid alone the drop at the operand banks was 3.6% (run 002).
With the macro grids it is 1.07% on VDD and 1.04% on VSS (run 005). The
block's supply pins are on M9. Signal routing uses M2 to M7. For IR analysis
each 256x64 macro draws 3 mW, each 256x32 macro 2 mW and the 256x128 macro
5 mW. The block is flat and takes the whole IR-drop limit at this level.

Faster speed grade
------------------

The block is also built at 1.25 GHz as a second flat level, ``sge_1250``,
from the same RTL, bench and constraints. The chip takes either level in the
same place, so the grade keeps the outline of release 1.0, every signal pin
at the same side, layer and position, and the same M8 and M9 mesh, whose M9
straps are the supply pins. Its floorplan copies the pins from ``sge``'s
floorplan instead of placing them. ``sge`` stays as released: its settings
and scripts give the layout of release 1.0 byte for byte, and a script shared
with the grade changes only behind a setting that ``sge`` leaves at its old
value. The grade's settings are in ``flow/sge_1250.mk``, and it builds into
``build/sge_1250``.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``sge``
     - ``sge_1250``
   * - ``clk``, func mode
     - 943.4 ps
     - 800.0 ps
   * - ``lite_clk``, func mode
     - 1,886.8 ps
     - 1,600.0 ps
   * - ``clk`` and ``lite_clk``, shift mode
     - 10 ns
     - 10 ns

The period of each level is set in one place, the grade table at the head of
``sge_func.sdc``, which the flow and sign-off select by the variable
``SGE_GRADE``. Uncertainty, derates and the SRAMs' doubled derate are those
of ``sge``. The port delays stay in picoseconds, because the delay outside
the block belongs to its neighbours and does not shrink with this block's
clock, and the scan ports keep ``sge``'s 377 ps in the func mode. The west
input logic therefore gets 392 ps after uncertainty instead of 535 ps, and
the north ports 632 ps instead of 919 ps.

At 800 ps a core endpoint loses 143.4 ps of slack and a ``lite_clk``
endpoint 286.8 ps. On the routed layout of release 1.0, 759 core endpoints
and no ``lite_clk`` endpoint lie below those screens, and the worst core
path needed about 123 ps more (run 007). The grade closes that by cell
choice and placement alone, with no RTL change:

* Synthesis maps to LVT and offers SLVT. Its estimate of the layout missed
  800 ps by 2 ps in the trial, against 56 ps with RVT offered as in ``sge``
  and 89 ps with LVT alone, and by 7 ps in the release. Repair may use every flavour and moves LVT cells to RVT where
  the slack allows, to hold leakage.
* The layout flow holds ``scan_mode`` at 0 and leaves only ``scan_en`` free
  for the hold repair of the shift paths. The bypasses that ``scan_mode``
  selects are timed by sign-off in the shift mode only, and at 800 ps they
  had taken the repair's effort from the real paths.
* Each MAC row is guided to a stripe of its own in its band, the band's
  first row nearest the operand cluster, with each stripe's height in
  proportion to the row's cell area. With three rows sharing the south band
  the placer mixed them, and row 3's lanes stood about 35 um from its funnel
  shift (run 008).

The grid is that of ``sge``. On the grade's first layout, with its own Vt
mix and the SRAM power scaled by 1,250/1,060 (3.54, 2.36 and 5.90 mW), the
static drop was 1.17% on VDD and 1.29% on VSS (run 007), within 2%, so no
strap was added on M5 to M7. Hold is repaired as in ``sge``. The faster cells
shorten the minimum paths, so the grade needs more hold buffers, most of
them at the SRAM inputs (runs 007 and 008).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Measured by
   * - Clock
     - 1.06 GHz, setup at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF
     - Sign-off command, with extracted parasitics, in both modes
   * - Uncertainty
     - 28 ps setup, 8 ps hold
     - Sign-off command
   * - Size
     - About 44,500 standard cells as placed at five rows (corrected from
       48,000), eight macros
     - Project's own script on the placed design
   * - Utilization
     - 46% at start, nearly square outline
     - Project's own floorplan check
   * - SLVT share
     - At most 35% of cells
     - Project's own script
   * - IR drop
     - At most 2% static drop per rail
     - Sign-off command
   * - Idle power
     - At most 15% of full-load standard-cell power
     - Project's own script on the ``idle`` and ``workload`` runs
   * - Throughput
     - At least 3.2 positions per cycle on the bench workload
     - ``FIGURE indices_per_cycle`` of the ``workload`` run, a goal of the
       sign-off command

The grade ``sge_1250`` has the same targets, with these differences:

.. list-table::
   :header-rows: 1

   * - Target
     - Figure for ``sge_1250``
     - Measured by
   * - Clock
     - 1.25 GHz, setup at SS with 5% OCV, hold at SS and FF
     - Sign-off command
   * - Outline
     - Die 168.912 by 168.480 um, as ``sge`` (28,458.3 um2 at most)
     - Goal of the sign-off command on the die area
   * - Utilization
     - 46% at start, for the grade's own scan-inserted netlist in that
       outline
     - Project's own size check
   * - Abstract
     - Size, signal and supply pins and obstructions as in ``sge``
     - ``make check-abstracts`` on the two hand-off LEFs
   * - IR drop
     - At most 2% per rail, with the SRAM power at 3.54, 2.36 and 5.90 mW
     - Sign-off command
   * - Idle power
     - At most 15% of full-load standard-cell power, at 1.25 GHz
     - Project's own script

Results are recorded with the run that made them. Run 005 met every target
from a clean checkout.

Functional ECO: level sge_eco1
------------------------------

Chip software must know when a job's sums were clamped at write-back, since
a clamped gradient sum spoils the training step. The change is made as a
functional ECO on the routed database of ``sge``, as on a block that is
already integrated, and gives the third level ``sge_eco1``. The layout of
release 1.0 is kept: no existing cell moves, pins, outline and the M8 and M9
mesh stay exactly as released, and only the cells and wires that the change
needs are added or rewired. The chip was timed against ``sge``'s views, so
the level also keeps the clock insertion delays and the skew between ``clk``
and ``lite_clk`` that the integration notes quote for ``sge``. Release 1.2
did not apply the change to ``sge_1250``, which release 1.3 does as the
level ``sge_1250_eco1``.

Function
^^^^^^^^

``ID`` reads 0x53474502 and ``STATUS`` gains bit 7, ``SATURATED``, whose rules
are given in Interface, Saturation flag. In the RTL, write-back raises
``write_clamped`` in the cycle in which it writes a word to the partial-sum
bank with any of its four sums clamped. Control keeps the job's flag
``job_saturated`` on the ungated core clock, cleared by the core reset and by
the start that the core takes, and set by ``write_clamped``. The flag is
steady while the done event waits for the lite domain, because write-back
ends before the drain, and an assertion holds that no clamped write meets a
waiting done event. The register block sets ``STATUS.SATURATED`` from the
flag at the done event, like ``POSITIONS`` and ``CYCLES``. The change adds
two flops, and changes the next state of ``s_axil_rdata`` bits 0, 1 and 7.

Patch and flow
^^^^^^^^^^^^^^

``sge``'s RTL, bench and scripts stay frozen, so ``make`` still rebuilds
release 1.0's database byte for byte. The RTL change, the bench change and
the new cases stand as patches in ``eco/``, which ``make LEVEL=sge_eco1``
applies to a copy in ``build/sge_eco1/patched``. The stages then run on
``sge``'s final database, each saving its own:

#. The patched RTL is synthesized with ``sge``'s script and settings. This
   netlist is the reference of the equivalence proof.
#. The functional patch compares the patched netlist with ``sge``'s routed
   netlist, whose registers keep their names. The fan-in cones of the new
   registers and of the registers whose next state changed are copied into
   the routed database, and the gates that then drive nothing are removed.
   No tool computes this patch, so the project's script does it by query.
#. Each new flop is a scan flop of its neighbours' kind, stitched between two
   flops of its own clock where it adds the least wire. Only the shortest
   chains are candidates, so that the chains stay within one flop of each
   other, and places that add no change of clock branch come first. Its
   clock pin joins an existing leaf net of its domain's tree, the ungated
   core tree for ``job_saturated`` and the lite tree for ``SATURATED``,
   chosen by its arrival (Clock and skew below).
#. New cells are placed legally in free sites near their fan-in with every
   start cell locked.
#. Only the changed nets are routed. Every other net keeps its wires, clock
   nets included, because it is held while the changed ones are routed.
   The changed signal nets keep twice the minimum spacing on the clock
   layers (M4 to M7) while they are routed, so that none runs on the track
   beside a clock trunk.
#. Hold is repaired on the new endpoints only, and the paths between
   ``clk`` and ``lite_clk`` are padded to the bounds of the integration
   notes, not to the hold stage's own margin. A path between the clocks
   that no changed net is on, but whose capture the changed wires delayed
   below its bound, takes its delay cell at its end's own input. ``sge_eco1``
   has no such path.
#. Filler, GDS and the hand-off views follow as for ``sge``.

The scripts find every object by query and take the start database, the
leaf guards and the padding targets as the level's settings, so that the
same stages serve ``sge_1250_eco1``.

Clock and skew
^^^^^^^^^^^^^^

A new sink delays its leaf by its pin and the leaf's new wire, and the new
flop itself arrives a little after the leaf's other flops. A signal wire on
the track beside a clock trunk adds coupling to the trunk and delays every
flop below it. Both would move the insertion delays that the top was timed
with, so the leaf choice and the routing of the changed nets keep clear of
them.

A leaf is a candidate only if none of its flops lies within 1.0 ps of its
clock's latest register arrival or within 0.3 ps of the earliest, at either
corner, counted over every register of the clock, gated or not. The early
side needs less room, because a delayed earliest register moves that figure
by no more than the leaf's own delay. A leaf whose flops capture a path
between the two clocks with hold slack within 1.0 ps of the start layout's
bound is also left out, since its delay would tighten that bound. Among the
remaining leaves the one with the best clock margin over the new flop's
paths to the other clock is taken, and of those within 1 ps of the best,
the nearest. The new paths between the clocks are then padded in the hold
stage to the integration notes' bounds (R28).

The held clock wires are special wires in the routing session, so the
router keeps them but no longer applies the tree's spacing rule to them.
The changed signal nets therefore get a rule of their own with twice the
minimum spacing on M4 to M7, the clock layers, and the default width. The
rule's name is taken out of the wiring when the nets are copied into the
stage's layout, since it does not change their shapes. The first layout of
the ECO, without these rules, put a changed net beside the write-back
trunk, which added 2 fF to it and made ``clk``'s latest insertion delay 2.5
ps late (runs 010 and 011).

Frozen scope
^^^^^^^^^^^^

The sign-off configuration of ``sge_eco1`` includes its own locked limits,
which equal ``sge``'s, and a frozen table whose start is ``sge``'s final
layout. It keeps the ports, the pins and their order, the outline, the
placement of every start cell, the clock tree, and the wires, vias and fill
of every layer. Its exceptions name only the new clock sinks, the removed
gates and the changed nets, each with its reason, so that a moved clock cell
or a rerouted neighbour fails.

Targets of sge_eco1
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Target
     - Figure for ``sge_eco1``
     - Measured by
   * - Every target of ``sge``
     - As in Targets, at 943.4 ps
     - Sign-off command and the project's own checks
   * - Frozen layout
     - Pins, outline, start placement, clock tree and the unchanged nets'
       wires as in ``sge``
     - Frozen check of the sign-off command
   * - Clock at the pins
     - Insertion delays within 1 ps of ``sge``'s quoted figures, and skew
       bounds between ``clk`` and ``lite_clk`` no tighter than ``sge``'s
     - Project's own checks on the routed layout
   * - Abstract
     - Equal to ``sge``'s
     - ``make check-abstracts`` on the two hand-off LEFs
   * - Function
     - The patched bench passes, with coverage and mutants of the patched
       RTL
     - Sign-off command
   * - Equivalence
     - The final netlist equals the patched RTL
     - Sign-off command and the project's own proof
   * - Patch size
     - Tens of cells added, none moved
     - Figures of the frozen check

Functional ECO of the grade: level sge_1250_eco1
------------------------------------------------

The chip is sold in both grades, and its software reads ``ID`` and
``STATUS`` alike at either, so the grade takes the function of
``sge_eco1`` (Interface, Saturation flag) as the same functional ECO on the
routed database of ``sge_1250`` as released in 1.1. This gives the fourth
level, ``sge_1250_eco1``. ``sge``, ``sge_1250`` and ``sge_eco1`` stay as
released. The chip was timed against ``sge_1250``'s views, so the level
keeps the grade's pins, outline, start placement, clock tree, the wires of
every unchanged net, its clock insertion delays and the skew bounds between
``clk`` and ``lite_clk`` that the integration notes quote for the grade.

Patch and flow
^^^^^^^^^^^^^^

The patches in ``eco/`` are those of ``sge_eco1``, applied unchanged to a
copy in ``build/sge_1250_eco1/patched``, so the patched RTL, bench and cases
of the two levels are equal. The patched bench reads the cases of its own
level's copy, from the folder that the level gives it with ``+cases=``
(R33). The patched RTL is synthesized with ``sge_1250``'s script and
settings at 800 ps, since the patch is computed against the grade's own
netlist, whose cones differ from ``sge``'s. This netlist is the reference
for equivalence. The stages of ``sge_eco1`` then run unchanged on
``sge_1250``'s final database: the functional patch, the scan stitching into
the shortest chains, the leaf choice by arrival, the legal placement with
every start cell locked, the routing of the changed nets alone with every
other net held and double spacing on M4 to M7, the hold padding, filler,
GDS and views.

The level's settings file names ``sge_1250`` as its start level and takes
every other setting from the grade. It holds only what differs from
``sge_eco1``, and types in no coordinate, instance or net name of either
start layout.

.. list-table::
   :header-rows: 1

   * - Setting
     - ``sge_eco1``
     - ``sge_1250_eco1``
   * - Start level and its final database
     - ``sge``
     - ``sge_1250``
   * - Synthesis of the patched RTL
     - ``sge``'s settings at 943.4 ps
     - ``sge_1250``'s settings at 800 ps, LVT base with SLVT
   * - Leaf guards, late and early
     - 1.0 and 0.3 ps
     - 1.0 and 0.3 ps
   * - Padding targets between the clocks, FF late and early
     - 24.4 and 21.2 ps
     - 17.9 and 23.5 ps
   * - Padding targets between the clocks, SS late and early
     - 56.9 and 89.9 ps
     - 49.6 and 69.5 ps

The guards and the padding targets are settings of each ECO level, so that
a change for the grade cannot move ``sge_eco1``'s leaves or targets (R34,
R35). Where no leaf or no place in a chain meets a rule, the hook-up stage
fails and names the rule. No rule failed on the grade's layout, and the
guards stand unchanged.

Clock and skew
^^^^^^^^^^^^^^

On the grade's tree the new flops took the leaves that the rules of
``sge_eco1`` choose. The lite leaves of four ``clk`` to ``lite_clk`` bound
paths' ends and one core leaf were left out, and the two flops went on a
lite leaf of 12 sinks and a core leaf of 30 sinks, each within 5 um of the
flop. Both joined chains of 1,203 flops with no added change of clock
branch. The shifts seen on the grade's layout are in run 013.

The routing of the changed nets keeps the clock trunks clear on M4 to M7,
but the grade's lite leaves and the nine buffers of ``lite_clk``'s delay
line drop to their pins on M2 and M3, where changed nets ran on the next
track. That delayed the lite tree by 0.1 to 0.3 ps and took the worst
``clk`` to ``lite_clk`` hold slack, on two unchanged paths into the error
fields of ``STATUS``, 0.1 ps at FF and 0.3 ps at SS below the grade's
quoted bounds. Double spacing on every signal layer made it worse
(0.5 ps at SS), so the routing rule stayed that of ``sge_eco1``, and the
padding stage instead holds every end between the clocks to the level's
bound, padding an end that no changed net reaches at its own input. The two
ends took one delay cell each, and their nets joined the changed nets.

Timing is closed at 800 ps with ``sge_1250``'s uncertainty and OCV, setup at
SS and hold at SS and FF in both modes. The clamp path from write-back's
sum registers into ``job_saturated`` is a new endpoint at 800 ps.

Targets of sge_1250_eco1
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Target
     - Figure for ``sge_1250_eco1``
     - Measured by
   * - Every target of ``sge_1250``
     - As in Faster speed grade, at 800 ps
     - Sign-off command and the project's own checks
   * - Frozen layout
     - Pins, outline, start placement, clock tree and the unchanged nets'
       wires as in ``sge_1250``
     - Frozen check of the sign-off command
   * - Clock at the pins
     - Insertion delays within 1 ps of ``sge_1250``'s quoted figures, and
       skew bounds between ``clk`` and ``lite_clk`` no tighter than
       ``sge_1250``'s
     - Project's own checks on the routed layout
   * - Abstract
     - Equal to ``sge_1250``'s
     - ``make check-abstracts`` on the two hand-off LEFs
   * - Function
     - The patched bench passes at 800 ps, with coverage and mutants of the
       patched RTL
     - Sign-off command
   * - Equivalence
     - The final netlist equals the patched RTL
     - Sign-off command and the project's own proof
   * - Patch size
     - Tens of cells added, none moved
     - Figures of the frozen check
   * - Release run
     - ``make signoff`` builds and signs off the four levels from a clean
       checkout
     - Sign-off command at every level

Cost-down derivative: level sge_compact
---------------------------------------

The chip's cost-down derivative reserves a slot of 149.040 by 149.040 um for
the engine, 21.9% less than the 28,458.3 um2 of release 1.0, and takes the
function of release 1.2, with ``STATUS.SATURATED`` and ``ID`` 0x53474502 as
given in Interface, Saturation flag. The outline of release 1.0 does not fit
the slot, so the block is laid out anew at 1.06 GHz as a fifth flat level,
``sge_compact``. The derivative is a new top, and the level has an outline,
pin positions, power grid, clock tree and abstract of its own. The tile
buffer, the NoC bridge and the AXI4-Lite fabric keep their directions, so
every signal pin stays on the edge and layer that it has in ``sge``, in the
same order. The clocks, modes, constraints and port budgets are those of
``sge``. ``sge``, ``sge_1250``, ``sge_eco1`` and ``sge_1250_eco1`` stay as
released in 1.3, byte for byte.

Netlist and outline
^^^^^^^^^^^^^^^^^^^

The patches in ``eco/`` are applied to a copy of the RTL and bench in
``build/sge_compact/patched``, and the patched bench reads the cases of that
copy from the folder that the level gives it (R33). The patched RTL is
synthesized with ``sge``'s script and settings at 943.4 ps. The netlist
therefore has the logic of ``sge_eco1``'s reference, which came to 42,012
cells after synthesis against ``sge``'s 41,702 (run 010).

The outline follows the rule of ``sge`` (First floorplan), with the
scan-inserted standard-cell area and the 5,617.9 um2 of macros over the core
area, at a starting utilization of 60% instead of 46%. The floorplan script
rounds the core to its steps of 0.432 um across and 2.16 um up, which leaves
two possible outlines for this netlist.

.. list-table::
   :header-rows: 1

   * - Scan-inserted cell area
     - Core (um)
     - Die (um)
     - Die area (um2)
   * - Below 6,911 um2
     - 144.288 by 144.720
     - 148.608 by 149.040
     - 22,148.5
   * - Above 6,911 um2, one step wider
     - 144.720 by 144.720
     - 149.040 by 149.040
     - 22,212.9

The level's die-area goal is at most 22,213 um2, which both outlines meet,
and the larger one fills the slot (R36). The outline is derived once, from
the level's scan-inserted netlist at the first floorplan, and is then fixed
in the level's settings as ``FROZEN_CORE``, as ``sge``'s was at RTL freeze,
so that a later synthesis cannot move it. The starting utilization is held
at 60%, and at no less than 59.5% after the rounding to the steps. The
frozen core is given by the floorplan script's plan report and the run
records.

Floorplan
^^^^^^^^^

The arrangement of release 1.0 does not shrink to this core. Its fixed
widths (port strips of 12 um, pin channels of 10 um, halos of 2.16 um and a
spine of 30 um) would stay while the core loses about 20 um each way. The
row bands between the pin channels of the SRAM column and of the psum bank
would go from about 82.8 by 70.3 um to 62.8 by 50.9 um, and the rows'
2,900 um2 of cells would fill about 91% of them instead of about half (R38).
The area left free by the macros and their halos falls from 19,114 to
12,976 um2, 68% of release 1.0's, and release 1.0's routed cell area of
7,312 um2 (run 006) would fill 56% of it instead of 38%. The level can close
only if its logic uses most of that area. Its floorplan is therefore
designed anew from the data flow, in a floorplan script of the level that
finds every object by query, to these rules:

* Each region is sized from the area of its cells at a planned fill, and
  each reserved width (pin channels, port strips and spine) is derived from
  what it holds.
* Release 1.0 holds 708 hold buffers in 57.8 um2 in all (run 006), far less
  than its 10 um channels take. The pin channels are sized from the number
  of hold buffers on SRAM inputs in the level's first routed layout, with
  release 1.0's total as the first bound (R39).
* The operand cluster stays at the center of the crossbar's fan-in and
  fan-out. No row's longest wire to the spine, to its funnel shift or to
  write-back is longer than in release 1.0.
* The mask and gradient banks stand next to the compressor and the
  scheduler, and the psum bank next to write-back and egress.
* Each macro faces its logic with its pin side, in R0 or MY, with its pins
  on M4 on the routing tracks. It stands on the site and row grid, and its
  halo is clear of the other macros.
* Every signal pin keeps ``sge``'s edge, layer and order. ``sge``'s 133
  west pins stand in 49.2 um of its 168.5 um edge, so scaled to the shorter
  edge they take 43.6 um at a pitch of two M4 tracks or more.

The arrangement is chosen from two or three trial placements. They are
compared by placed WNS at SS, by global route overflow and the hottest
cell, and by bin density, and the comparison is recorded with its figures.
The hottest trial-route cell of the five-row placement behind release 1.0
was at 101%, at the center of the crossbar, with a start of 46% (run 005),
so detailed routing starts only once global routing has no overflow.

Chosen arrangement
^^^^^^^^^^^^^^^^^^

The level keeps the data flow of release 1.0 and derives its widths afresh.
From west to east the core holds a port strip, the column of mask and
gradient banks facing east, the region of the compressor, scheduler,
gradient feed, ingress and the register file, the operand cluster with the
crossbar spine between its pin edges, the write-back region, the psum bank
facing west and the egress strip. MAC rows 0 and 1 take the band north of
the cluster and rows 2 to 4 the band south of it, each band reaching from
the column's pin channel to the psum bank's. The widths are these:

* Pin channels are 3.024 um (7 sites). The first bound is release 1.0's
  57.8 um2 of hold buffers, at half fill along one 42 um bank edge 2.75 um,
  rounded up to the site grid (R39). The level's first routed layout has
  one hold buffer on an SRAM input, of 0.07 um2 (run 015), so the channels
  keep room for the SRAM pins' wires rather than for buffers. They were not
  narrowed, since that layout routed without a violation.
* The port strips are 4.32 um (10 sites) on the west and east. They hold the
  pins' turns from M4 to the layers that cross the column and the psum bank,
  and the port registers nearest the pins.
* The three logic regions share what is left across, in proportion to the
  width that each needs at a fill of 65% over the height of the macros
  beside it. The floorplan script derives this from the cells' area by unit.

The floorplan script's plan report (run 015) gives the figures of the frozen
netlist.

.. list-table::
   :header-rows: 1

   * - Region
     - Cell area (um2)
     - Width needed at 65% (um)
     - Width given (um)
   * - Compressor, scheduler, feed, ingress and registers
     - 995.7
     - 11.02
     - 17.22
   * - Spine, between the two pin channels
     - 526.0
     - 8.74
     - 13.65
   * - Write-back
     - 472.0
     - 8.22
     - 12.84

The spine is 23.99 um between the banks' edges, against 30 um in release
1.0. The bands are 91.864 um wide, 20.64 um high in the north and 30.24 um
in the south, and the rows' cells fill 63% and 64% of them. The cluster
stands where it splits the height beside it in the ratio of the bands' row
area, as in ``sge``.

Power grid
^^^^^^^^^^

The level has a mesh of its own on M8 and M9 with its supply pins on M9,
and each macro keeps a finer grid of its own as in ``sge``. The standard
cells draw about the current of release 1.0's in 68% of the free area.
Scaled by the cell density alone, release 1.0's drop of 1.42% on VDD and
1.24% on VSS (run 006) becomes about 2.09% and 1.83%, over the limit on VDD
(R37). Placement alone moved release 1.0's drop from 1.07% to 1.42% on one
grid (runs 005 and 006).

The grid is therefore made denser before the trial placements, sized by the
same scaling for a drop of about 1.6%. The trials' routing figures then
count its straps, and no strap added later takes a track that a trial
counted as free. The straps on M5 to M7 and the mesh pitch are settings of
the level. The worst drop of release 1.0 stood at a clock buffer at the end
of a row segment beside an operand bank's keep-out, where the core straps
stop and the rails reach the next M5 strap up to 10.8 um away. A drop that
builds along a rail grows with that length, so the level's M5 straps are at
5.4 um, half ``sge``'s pitch, which takes the scaled 2.09% to about 1.05%
and leaves margin for the smaller spine. M6, M7 and the mesh keep ``sge``'s
pitches. The drop is
measured on the level's first routed layout and must stay within 2% per
rail with ``sge``'s SRAM power.

Clock and timing
^^^^^^^^^^^^^^^^

The clock tree is built anew with the structure of ``sge``, with the root
gate near the clock root, the finer gates of each unit and the same
buffers. The insertion delays and the skew bounds between ``clk`` and
``lite_clk`` at the pins are the level's own. The integration notes give
them in the level's row, and the bound check runs against that row.

Setup and hold close at SS and FF in both modes at 943.4 ps, with ``sge``'s
uncertainty, OCV and port budgets. The worst setup path of ``sge`` had
+33.1 ps at SS (run 006). The shorter wires of the smaller core help it,
and the denser placement can lengthen detours.

Flow and records
^^^^^^^^^^^^^^^^

The level's settings are in ``flow/sge_compact.mk``, and it builds into
``build/sge_compact``. A script that the level shares with another level
changes only behind a setting that the other levels leave at their old
value. The full SHA-256 of the eight final DEF and GDS files of the four
released levels, from a clean build of release 1.3, was recorded in
``runs/release_1_3.sha256`` before any shared script changed. The release
run compares its build with it through ``make check-released`` (R40).

The sign-off configuration of the level includes its locked limits, which
are ``sge``'s with the die-area goal added, and describes the patched copy.
The function checks of the patched RTL and bench are those of ``sge_eco1``,
so CI runs them once, and it takes the level through global placement with
its floorplan check and an early sign-off on its placed DEF. ``make
signoff`` and ``make handoff`` cover the five levels, and the hand-off
manifest gives the level and ``ID`` of each view.

Targets of sge_compact
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Target
     - Figure for ``sge_compact``
     - Measured by
   * - Clock
     - 1.06 GHz, setup at SS with 5% OCV, hold at SS and FF, in both modes
     - Sign-off command
   * - Uncertainty and port budgets
     - 28 ps setup, 8 ps hold, and ``sge``'s budgets at each edge
     - Sign-off command
   * - Outline
     - Die within the slot of 149.040 by 149.040 um, at most 22,213 um2,
       fixed in the level's settings
     - Goal of the sign-off command on the die area
   * - Utilization
     - 60% at start for the level's scan-inserted netlist, no less than
       59.5% after the rounding to the steps
     - Project's own size check
   * - Size
     - The patched netlist's cell count, at most 89,000
     - Project's own script and the sign-off command
   * - SLVT share
     - At most 35% of cells
     - Project's own script
   * - IR drop
     - At most 2% static drop per rail, with ``sge``'s SRAM power
     - Sign-off command
   * - Idle power
     - At most 15% of full-load standard-cell power
     - Project's own script on the ``idle`` and ``workload`` runs
   * - Throughput
     - At least 3.2 positions per cycle on the bench workload
     - ``FIGURE indices_per_cycle`` of the ``workload`` run, a goal of the
       sign-off command
   * - Function
     - The patched bench passes, with coverage and mutants of the patched
       RTL
     - Sign-off command
   * - Equivalence
     - The final netlist equals the patched RTL
     - Sign-off command and the project's own proof
   * - Abstract
     - The level's own size, signal pins on ``sge``'s edges and layers and
       in its order, supply pins on M9
     - Project's own script on the level's and ``sge``'s hand-off LEFs
   * - Clock at the pins
     - Insertion delays and skew bounds quoted for the level in the
       integration notes
     - Project's own checks on the routed layout
   * - Released levels
     - Final DEF and GDS of ``sge``, ``sge_1250``, ``sge_eco1`` and
       ``sge_1250_eco1`` equal to those of release 1.3
     - ``make check-released`` in the release run, against the recorded
       SHA-256
   * - Release run
     - ``make signoff`` builds and signs off the five levels from a clean
       checkout
     - Sign-off command at every level

Spare cells and a metal-only ECO: levels sge_spare and sge_spare_eco1
---------------------------------------------------------------------

None of the five levels of release 1.4 carries spare cells, so a change to any
of them after its masks are made needs new base layers. A block that goes to
production carries spares, so that a fix found later can be made in the metal
layers alone. Release 1.5 lays out the base of release 1.0 again with spare
cells, as the sixth level ``sge_spare``, and then makes ``sge_eco1``'s change
(Interface, Saturation flag) on its routed database in metal only, as the
seventh level ``sge_spare_eco1``. ``sge_spare`` has ``sge``'s RTL, bench,
constraints, outline, pins, floorplan, grid and clock structure, and reads
``ID`` 0x53474501, since it is a layout revision and not a function revision.
The five released levels stay as released, byte for byte.

Spare cells
^^^^^^^^^^^

The spares stand in clusters, placed by region from the floorplan, so that
every standard-cell site lies within 20 um Manhattan distance of a cluster's
centre, the operand spine's sites included. The placement stage places them
after its first global placement, when the control units' cells have their
places:

* The grid takes every other point of a square grid of 19 um over the core,
  the points whose row and column numbers have an even sum. A point's
  Manhattan reach then tiles the core, and the pitch is 1 um under the 20 um
  to leave room for each cluster's snap to the rows and sites. Each point is
  moved to the nearest free place within half a pitch, outside the macros,
  their halos, the pin channels and the spine.
* The spine's free strip between the two pin channels of the operand banks,
  5.68 um wide, takes a cluster every 20 um of its height, since the grid
  reaches few of its sites (R41).
* Over the control logic and the register file the grid's other points are
  added, which doubles the density there, because the fixes of a block's life
  land mostly in control and register logic (R42). They are taken within the
  binding's reach of 30 um around the placed area of ``sge_ctrl`` and
  ``sge_axil_regs``, the box of their cells' centres between the 5th and the
  95th percentile on each axis.
* Beside the macros' keep-outs and pin channels the regions leave sites
  beyond the 20 um. Each such gap takes a grid cluster of its own, at the free
  place within reach of its first site that covers most of the others, and
  inside a pin channel only where no other place is within reach. The
  coverage is taken 0.5 um short of the 20 um, for the sites' width.

Each cluster holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use in a fix
   * - INV, NAND2, NOR2
     - 2 each
     - Any function, in two levels
   * - AOI21, OAI21
     - 1 each, 2 each in the control region
     - An enable, a 2-to-1 select, a read multiplexer
   * - XOR2
     - 1
     - A compare or a parity
   * - BUF
     - 1
     - A long wire, or a hold delay
   * - Scan flop, ``SDFHx1``
     - 1
     - A new register
   * - Tie cell, ``TIELOx1``
     - 1
     - Holds every spare input of the cluster

The gates are the kit's RVT cells, the flavour of 80% of ``sge``'s placed
cells, except in the spine's clusters, which are LVT because the spine's
paths set the frequency. Each is at the smallest drive that the flow allows,
x1, and BUFx2 for the buffer, since the flow bars the xp cells. The flop is
``SDFHx1``, the design's own scan flop, in the cluster's flavour. A cluster
is 4.91 um of cells in two rows, 1.33 um2, and 5.78 um and 1.56 um2 in the
control region.

The count follows from the floorplan. The core of 27,019 um2 holds 38 points
of the grid, one for each 722 um2, of which 8 lie inside the operand cluster
or the psum bank with no free place within half a pitch. The spine's strip
is 95 um high and takes 5 clusters, and the control region takes 6 of its 8
points. The keep-outs of the eight macros, the port strips and the pin
channels leave thin strips of sites beyond the reach of the grid, which take
34 more clusters. The plan's first estimate, about 50 clusters, counted the
grid by the 14,990 um2 of free area alone and did not allow for those strips.
The stage gives 75 clusters with 912 cells and 100.9 um2, 2.0% of ``sge``'s
45,824 routed cells and 1.4% of its 7,312 um2 of routed cell area (R44). The
starting utilization is taken before the spares and stays at 46.1%.

The spares are created on the site and row grid with status FIRM, so every
later placement keeps them where they are. The gates are dont_touch, so that
no repair removes or resizes them, and so is each tie net. The flops are not,
because a dont_touch flop stops the tree builder, but each drives its scan
chain, so no repair takes one as dead. Every gate input and every flop's D is
tied low by the cluster's tie cell. No gate output is connected, and each
flop's QN continues its chain.

The spare flops are stitched into the eight chains by location with the other
flops, so the chains stay balanced, and a spare that a fix uses stays testable
in its chain without the fix touching the chains. Each spare flop hangs on the
free part of its clock. The control region's flops within the reach of the
register file take ``lite_clk``'s net, and every other spare flop takes the
ungated ``clk`` net that ``sge_ctrl``'s flops use. The control logic and the
register file share one area in the north-east corner, so the grid's flops
there keep ``clk`` and each clock has a spare flop about every 13 um over it.
A used spare can take any register of its domain, with the register's enable
made in logic from the gates beside it.

The spare flops see every edge while the engine waits, and the ungated tree
grows to reach them across the core. The idle check measures what they cost
against its 15% limit (``sge`` 2.21%).

The placement stage writes a table of the clusters, with each cluster's
region, centre, clock and cells with their masters, places and orientations.
The floorplan and scan check holds the placed and final layouts to it: every
cluster at its place with its cells, every standard-cell site within 20 um
Manhattan distance of a cluster's centre, every spare input tied, no spare
output loaded but the chain's, and every spare flop in a chain on its planned
clock, with no clock gate on its way from the port. It is seen failing with
the spine's clusters left out, with one spare input untied and with one spare
flop out of its chain.

The spare plan was tried on the placed base with the binding of
``sge_eco1``'s change (step 2 of the ECO below), which counts by type the
spares that the change needs against the free ones in reach. With one AOI21
and one OAI21 a cluster and the doubled density over the units' own area, 3
AOI21 and 4 OAI21 near the register file found no free spare within reach,
since its read selects map onto those two types. The control region was
therefore widened to the binding's reach around the units, and its clusters
given a second AOI21 and OAI21, after which every cell of the change found a
spare (run 017). No spare is placed for a named gate.

Base layout: sge_spare
^^^^^^^^^^^^^^^^^^^^^^

``sge``'s floorplan script runs with ``sge``'s settings, so the outline,
macros, pins and M8 and M9 mesh are ``sge``'s and the abstract equals
``sge``'s but for the cell's name. The clock tree is built by ``sge``'s script
with the spare flops among its sinks, so its insertion delays and the skew
bounds between ``clk`` and ``lite_clk`` at the pins are the level's own. The
integration notes give them, and the insertion and bound checks run against
the level's rows. Setup and hold close at SS and FF in both modes at
943.4 ps with ``sge``'s uncertainty, OCV and port budgets, and the hold and
ECO stages follow as for ``sge``. The level's settings add only the spare
plan's pitch, grid and reach to ``sge``'s.

Metal-only ECO: level sge_spare_eco1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A metal-only fix keeps every cell, tap, tie and filler of its start layout in
its place with its master. It makes the change with spare cells alone, and
changes only the wires of the nets that the change needs.

#. The level builds its own patched copy of the RTL and bench from the patches
   in ``eco/``, applied unchanged, with its own case folder (R33), and
   synthesizes it with ``sge``'s script and settings at 943.4 ps. This netlist
   is the reference for equivalence.
#. A second synthesis of the patched copy may use the spare types alone:
   INVx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1, BUFx2 and the plain flop
   whose scan twin is the spare flop. The functional patch is found from it as
   for ``sge_eco1``, from the fan-in cones of the new and changed registers
   against ``sge_spare``'s routed netlist. The patch stage reads the cluster
   table and leaves the spares out of the register comparison, since the
   patched synthesis has none of them (R43).
#. Each new gate is bound to the free spare of its type nearest to the centre
   of the pins that it connects, within 30 um Manhattan distance, and its
   inputs are taken off the cluster's tie net. Each new register is bound to a
   spare flop of its clock in reach, chosen by its leaf's arrival so that the
   new paths between ``clk`` and ``lite_clk`` do not tighten ``sge_spare``'s
   quoted skew bounds, and keeps the spare's scan enable, scan input and
   place in its chain. A complement inverter is bound to a spare inverter.
   Where the nearest-first binding leaves a gate with no spare in reach, a
   bound gate that has another spare in reach gives its spare up. Where no
   spare of a type lies within reach, the stage fails and names the cell. No
   cell is added.
#. The gates that drive nothing after the patch stay in place, since the base
   layers cannot change, and the record lists them.
#. Hold repair and padding on the new endpoints can use free spare buffers
   only. A miss that no spare can mend is listed, and is not mended by a new
   cell.
#. Only the changed nets are routed, and every other net keeps its wires, the
   clock nets included, as in ``sge_eco1``'s route stage. The fillers stay.
#. GDS and the hand-off views follow as for ``sge_eco1``, from the start
   layout's fillers as they stand.

The sign-off configuration of ``sge_spare_eco1`` includes its locked limits,
which equal ``sge``'s, describes the patched copy, and has a frozen table
whose start is ``sge_spare``'s final layout. It keeps ports, pins and their
order, the outline, the base layers, the placement of every cell, the clock
tree, and the wires, vias and fill of every layer from M1 to M9. Its exceptions name only
the changed nets, each with its reason, and the frozen figures must show no
cell added, removed, resized or moved. The record gives the spares used by
type with their distance from their pins, the spares left in reach, the dead
gates, the changed nets, and the shapes changed on each layer, which are the
masks that the fix needs. M1 and the supply layers above M7 must not change.
It also compares the fix with ``sge_eco1``'s on cells added, nets rerouted,
setup, hold and idle power.

Flow and records
^^^^^^^^^^^^^^^^

The levels' settings stand in ``flow/sge_spare.mk`` and
``flow/sge_spare_eco1.mk``, and they build into ``build/sge_spare`` and
``build/sge_spare_eco1``. A script shared with another level changes only
behind a setting that the other levels leave at their old value. The full
SHA-256 of the ten final DEF and GDS files of the five released levels, from
a clean build of release 1.4, was recorded in ``runs/release_1_4.sha256``
before any shared script changed, and the release run compares its build with
it through ``make check-released``. CI takes ``sge_spare`` through global
placement with its spares, runs its floorplan, scan and spare check with that
check's failing cases and an early sign-off on its placed DEF, compares the
patched copy of ``sge_spare_eco1`` with ``sge_eco1``'s, and runs an early
sign-off on its patched synthesis. ``make signoff`` and ``make handoff`` cover
the seven levels, and the hand-off manifest gives the level and ``ID`` of each
view.

Targets of sge_spare and sge_spare_eco1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Target
     - ``sge_spare``
     - ``sge_spare_eco1``
     - Measured by
   * - Every target of ``sge``
     - At 943.4 ps, in ``sge``'s outline
     - At 943.4 ps, in ``sge``'s outline
     - Sign-off command and the project's own checks
   * - Spare cells
     - Clusters by region, every site within 20 um Manhattan distance of
       one, every input tied, flops in the chains on free clocks
     - The spares left after the fix, listed
     - Project's own check and report
   * - Frozen
     - None
     - Every cell, tap, tie and filler of ``sge_spare`` in place with its
       master, pins, outline, clock tree, and every unchanged net's wires on
       M1 to M9
     - Frozen check of the sign-off command, with no cell added, removed,
       resized or moved
   * - Clock at the pins
     - Insertion delays and skew bounds quoted for the level
     - Insertion delays within 1 ps of ``sge_spare``'s, skew bounds no
       tighter than ``sge_spare``'s
     - Project's own checks on the routed layout
   * - Abstract
     - Equal to ``sge``'s but for the cell's name
     - Equal to ``sge_spare``'s but for the cell's name
     - Project's own script on the two hand-off LEFs
   * - Function
     - ``sge``'s bench, coverage and mutants
     - The patched bench, with coverage and mutants of the patched RTL
     - Sign-off command
   * - Equivalence
     - The final netlist equals ``sge``'s RTL
     - The final netlist equals the patched RTL
     - Sign-off command and the project's own proof
   * - Masks
     - All
     - The layers that the changed nets use, within V1 to M7
     - Run record, from the two final DEFs
   * - Released levels
     - Final DEF and GDS of the five released levels equal to those of
       release 1.4
     -
     - ``make check-released`` in the release run, against the recorded
       SHA-256
   * - Release run
     - ``make signoff`` builds and signs off the seven levels from a clean
       checkout
     -
     - Sign-off command at every level

Power recovery: level sge_low_power
-----------------------------------

Every released level closes at its clock with slack left over, and none was
built to a power target beyond the idle ratio. ``sge_low_power`` takes the
function of ``sge_eco1`` (Interface, Saturation flag) into ``sge``'s slot,
pins and abstract with its full-load standard-cell power at least 8% below
``sge_eco1``'s, at most 22.27 mW against 24.21 mW on the bench workload at
TT. The power is recovered where it is spent: in the RTL where a register
loads a value that nothing uses, in the clock tree where it drives more than
the slew needs, and in the cells where the timing leaves slack. ``ID`` reads
0x53474502, since the registers and their values are ``sge_eco1``'s and only
the clock gates and cells differ. The seven released levels stay as
released.

Baseline
^^^^^^^^

A new layout costs or gains power by itself, so the level was first laid out
with ``sge_eco1``'s function and ``sge``'s settings, before any change (run
021). It gave 24.90 mW, 0.70 mW more than ``sge_eco1``, and the cut needed
from it is 2.63 mW.

.. list-table::
   :header-rows: 1

   * - Group
     - ``sge_eco1``
     - Baseline
     - Note
   * - Clock tree
     - 4.13 mW
     - 4.57 mW
     - 664 buffers in 12 levels against 561 in 9 for ``clk``
   * - Registers
     - 10.81 mW
     - 10.93 mW
     - 9,645 flops and latches
   * - Logic
     - 9.26 mW
     - 9.40 mW
     - 1,229 hold buffers against 708
   * - Total
     - 24.21 mW
     - 24.90 mW
     -

The standard cells leak about 0.05 mW in all, so the power is dynamic and a
threshold voltage matters only through its internal power. By unit the
crossbar draws 3.2 mW, the scheduler 2.6 mW and each MAC row about 2.0 mW,
with each unnamed cell counted to the unit of the nearest named cell that it
drives (``scripts/power_breakdown.py``). The crossbar's word and window
registers load in every engine cycle, also in the about 26% of a row's cycles
in which the row has no position in flight (3.688 positions a cycle over five
rows). The delay line loads every row's lane when any row holds a position,
so an idle row's multiplier still sees a new gradient and byte shift in most
cycles with a grant (Design review, R46). The register activity report
(``make register-activity``) gives each RTL register vector with its clock,
its innermost clock gate, its data enable and the workload's clocked,
enable-low and changed cycles. On the baseline it names 22 vectors of at
least 16 flops whose enable is low in more than a quarter of their clocked
cycles, 1,026 flops in all.

Recovery
^^^^^^^^

Each change is given with the gain that its layout showed against the layout
before it (runs 021 and 022).

1. Each row's crossbar registers get two gates. The word registers open in a
   cycle in which delay-line stage 3, which carries the row's word select,
   holds a position of the row, and the window register in a cycle in which
   stage 4 holds one.
2. The delay line is gated by lane. Lane ``r`` of stage 1 opens when row
   ``r`` gets a grant, and lane ``r`` of stage ``k`` when stage ``k-1``
   holds a position of row ``r``. The marker and the valid bits keep their
   own clocking, and the bank read address keeps a gate with the old enable.
   An idle row's window, gradient and byte shift then hold, so its
   multiplier's input logic stops.
3. Of the report's 22 vectors, 13 get a gate on their enable: the held read
   word of each of the eight SRAM wrappers, ingress's mask word, length,
   error and tile records, and the compressor's half stage. The other nine
   are left. Egress's output and skid words and write-back's pass tile sit
   behind gates that open in 33 and 130 of the workload's 17,786 engine
   cycles, so a gate at about 2 uW would cost more than it saves. The lite
   domain's cycle, position, read-data, configuration and error registers and
   ``sge_ctrl``'s tile count run on free clocks, where a gate would have to
   pass edges while the engine waits.

Together the three took the level from 24.90 mW to 22.51 mW: the clock tree
from 4.57 to 4.31 mW, the registers from 10.93 to 9.70 mW and the logic from
9.40 to 8.50 mW. The gates are 91 in all, against 47. The tree builder gave
``clk`` 605 buffers in 11 levels, and the hold repair took 1,189 buffers. A
first layout of the same RTL with the pins that the pin placer chose for it
gave 21.96 mW with 375 buffers in 9 levels and 750 hold buffers, so the
depth of the tree follows the placement that the pins lead to. The level
takes ``sge``'s pins, since its abstract must equal ``sge``'s.

Function and timing
^^^^^^^^^^^^^^^^^^^

The new gates change no value at a port or in a register that the model sees.
Whenever a lane's valid bit is set, the lane holds what it held before the
change, since it loads on the same edge from the same source. A MAC row's
multiply stages may load stale operands only in a cycle without a position,
and the accumulator adds a product only with its valid bit and otherwise
clears for the marker or ``engine_clear``. The level's bench is therefore
``sge_eco1``'s patched bench, unchanged, with coverage and mutants taken on
the level's RTL. The level builds its own patched copy from ``eco/rtl.patch``
and ``eco/bench.patch`` and adds ``eco/low_power.patch`` after them. A mutant
that only holds a gate open costs power and changes no result, so the bench
cannot catch it. Such survivors count against the sign-off's mutant bars and
are listed in Verification, Mutants.

The floorplan script runs with ``sge``'s settings, so the outline, macros,
pins and M8 and M9 mesh are ``sge``'s, and the abstract equals ``sge``'s but
for the cell's name. The pin placer follows the netlist, so the level takes
every signal pin from ``sge``'s floorplan, as the grade does. The level keeps
its port buffers from the repairs, since
setup repair took out the buffer of ``s_axis_tvalid`` on the baseline. Its
clock insertion delays and skew bounds between ``clk`` and ``lite_clk`` are
its own and stand in the integration notes. Setup and hold close at SS and FF
in both modes at 943.4 ps with ``sge``'s uncertainty, OCV and port budgets,
and the recovery spends only the slack left beyond these.

4. The clock tree keeps its structure: the root gate near the root, the finer
   gates beside their registers, the SRAM clock pins hung on copies of the
   nearest leaf buffer and ``lite_clk`` balanced at its root. After the tree
   is built, each leaf buffer that drives registers alone takes the smallest
   buffer that keeps the slew at its registers within 54 ps at SS on
   estimated wires and clocks none of them later than the latest register of
   its clock, so that the routed slew stays below the limit of 60 ps and the
   skew does not grow at its late end. The trunk keeps the strong buffers. On
   the level 417 of the 462 leaves took a smaller buffer, which cut the clock
   tree from 4.31 to 3.69 mW and the level to 22.02 mW. Trials on the
   ungated baseline showed why the other ways were left: leaves limited to
   x4 to x6f buffers made the builder form smaller clusters, with 775
   buffers and 380 more hold buffers, and larger clusters of x12f and x16f
   leaves moved the SRAM clock pins 20 ps earlier, after which setup repair
   put back more SLVT cells than the trunk saved.
5. A stage after the last hold repair (``flow/power_recovery.tcl``)
   downsizes cells and moves SLVT and LVT cells to their RVT twins, from the
   cell with the most setup slack down, off the clock network. A change stays
   where every path through the cell and its nets keeps 4 ps of setup slack
   at SS, 16 ps where the cell changes size and its nets are routed again,
   and hold keeps the 6 ps margin at SS and FF, and where the cell and its
   neighbours draw less at TT on the workload's activity. The guard covers
   the difference between the flow's extraction and the sign-off's, which
   was at most 1.3 ps at every end within 200 ps of failing on the baseline.
   The activity comes from the idle-power check's simulation of the bench's
   workload run on the hold-repaired netlist. Only changed cells move and
   only their nets are routed again. At equal activity the kit's RVT cells
   draw about 5% less internal power than LVT and 20% less than SLVT (Design
   review, R47), so the stage gains a few tenths of a milliwatt.

The recovery stage took the level from 22.02 mW to 21.71 mW (run 022), 10.3%
below ``sge_eco1``'s 24.21 mW. It changed 7,472 cells, 4,717 from LVT and
2,335 from SLVT to RVT and 574 downsized, and its own count at TT gave
0.31 mW. The setup slack at SS fell from +39.8 ps to +7.3 ps, which the
stage spends by design.

.. list-table::
   :header-rows: 1

   * - mW at TT, sign-off
     - ``sge_eco1``
     - Baseline
     - Gates (1 to 3)
     - Tree (1 to 4)
     - Final (1 to 5)
   * - Clock tree
     - 4.13
     - 4.57
     - 4.31
     - 3.69
     - 3.69
   * - Registers
     - 10.81
     - 10.93
     - 9.70
     - 9.72
     - 9.67
   * - Logic
     - 9.26
     - 9.40
     - 8.50
     - 8.61
     - 8.36
   * - Total
     - 24.21
     - 24.90
     - 22.51
     - 22.02
     - 21.71

Flow and records
^^^^^^^^^^^^^^^^

The level's settings stand in ``flow/sge_low_power.mk`` and it builds into
``build/sge_low_power``. The port buffers kept from the repairs, the leaf
pass of the clock tree and the recovery stage are settings that the released
levels leave empty, so their commands and final files are unchanged. The
full SHA-256 of the fourteen final DEF and GDS files of the seven released
levels, from a clean build of release 1.5, stands in
``runs/release_1_5.sha256``, and ``make check-released`` compares the
release run's build with it. CI takes the level's patched copy through its
design, bench, coverage and mutant checks and the register activity report's
failing cases, and the level through global placement with its floorplan
check, the equivalence of its placed netlist and an early sign-off on its
placed DEF. CI runs its independent steps side by side. ``make signoff`` and
``make handoff`` cover the eight levels, and the hand-off manifest gives the
level and ``ID`` of each view.

Targets of sge_low_power
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Target
     - ``sge_low_power``
     - Measured by
   * - Every target of ``sge``
     - At 943.4 ps, in ``sge``'s outline, with ``sge``'s uncertainty, OCV
       and port budgets
     - Sign-off command and the project's own checks
   * - Standard-cell power
     - At most 92% of ``sge_eco1``'s on the bench workload, 22.27 mW
     - Sign-off goal on the sum of its clock, register and logic power
   * - Idle power
     - At most 15% of full-load standard-cell power
     - Project's own check
   * - Abstract
     - Equal to ``sge``'s but for the cell's name
     - Project's own script on the two hand-off LEFs
   * - Function
     - ``sge_eco1``'s patched bench, with coverage and mutants of the
       level's RTL
     - Sign-off command
   * - Equivalence
     - The final netlist equals the level's RTL
     - Sign-off command and the project's own proof of the placed netlist
   * - Clock at the pins
     - Insertion delays and skew bounds quoted for the level
     - Project's own checks on the routed layout
   * - Released levels
     - Final DEF and GDS of the seven released levels equal to those of
       release 1.5
     - ``make check-released`` in the release run, against the recorded
       SHA-256
   * - Release run
     - ``make signoff`` builds and signs off the eight levels from a clean
       checkout
     - Sign-off command at every level
