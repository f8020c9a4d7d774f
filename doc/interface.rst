Interface
=========

The block ``sge`` has two input and output streams on the core clock, an
AXI4-Lite slave and an interrupt on the half-rate lite clock, two resets and
the scan ports. This document gives what is seen at the ports and in the
registers, and the outcome wherever two requests meet on one address or
resource. The function itself is specified in the plan.

The block comes in eight levels with the same ports. ``sge`` is release 1.0
at 1.06 GHz, ``sge_1250`` its 1.25 GHz grade with the same logic, and
``sge_eco1`` and ``sge_1250_eco1`` are the two grades revised by a
functional ECO that adds the field ``STATUS.SATURATED``. ``sge_compact`` has
the revised function at 1.06 GHz in a smaller outline. ``sge_spare`` is
``sge`` laid out again with spare cells, ``sge_spare_eco1`` takes the revised
function on it in metal only, and ``sge_low_power`` has the revised function
with finer clock gates. Software tells the revised block by ``ID``, and the
levels with one ``ID`` differ only in timing, layout and power.

.. list-table::
   :header-rows: 1

   * - Level
     - ``ID``
     - Difference
   * - ``sge``
     - 0x53474501
     - Release 1.0
   * - ``sge_1250``
     - 0x53474501
     - Core clock 800 ps, lite clock 1,600 ps
   * - ``sge_eco1``
     - 0x53474502
     - ``STATUS.SATURATED``
   * - ``sge_1250_eco1``
     - 0x53474502
     - ``STATUS.SATURATED``, core clock 800 ps, lite clock 1,600 ps
   * - ``sge_compact``
     - 0x53474502
     - ``STATUS.SATURATED``, outline of 148.608 by 149.040 um
   * - ``sge_spare``
     - 0x53474501
     - Spare cells for changes in metal only
   * - ``sge_spare_eco1``
     - 0x53474502
     - ``STATUS.SATURATED``, made in metal only on ``sge_spare``
   * - ``sge_low_power``
     - 0x53474502
     - ``STATUS.SATURATED``, finer clock gates and lower power

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 943.4 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``lite_clk``
     - in
     - 1
     -
     - north
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned
   * - ``lite_rst_n``
     - in
     - 1
     - async
     - north
     - AXI4-Lite reset (ARESETn), active low
   * - ``s_axis_tdata``
     - in
     - 128
     - clk
     - west
     - Input stream data
   * - ``s_axis_tuser``
     - in
     - 2
     - clk
     - west
     - Beat type: 0 operand tile, 1 mask, 2 gradients, 3 end of job
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - west
     - Last beat of a segment
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - west
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - west
     - Input beat accepted, registered
   * - ``m_axis_tdata``
     - out
     - 128
     - clk
     - east
     - Output stream data, registered
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - east
     - Last beat of a job, registered
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - east
     - Output beat valid, registered
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - east
     - Output beat accepted
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - both
     -
     - lite_clk
     - north
     - AXI4-Lite slave, 8-bit addresses, 32-bit data, ``wstrb`` honoured
   * - ``irq``
     - out
     - 1
     - lite_clk
     - north
     - Interrupt, active high level, registered
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - Scan test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - clk
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk
     - south
     - Scan chain outputs, 0 until the chains are stitched

The AXI4-Lite slave has the signals ``awaddr[7:0]``, ``awvalid``,
``awready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``,
``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[7:0]``, ``arvalid``,
``arready``, ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid`` and ``rready``, each
with the prefix ``s_axil_``. It has no ``prot`` signals.

Input stream
------------

Every beat carries its type in ``s_axis_tuser``. A segment is a run of beats
of one type that ends with ``s_axis_tlast``. Mask and gradient beats may be
interleaved, and each type keeps its own segment count.

.. list-table::
   :header-rows: 1

   * - Type
     - ``tuser``
     - Beats
     - Content
   * - Operand tile
     - 0
     - 512
     - Byte ``i`` of the tile (0 to 8,191) in beat ``i / 16``, bits
       ``8*(i mod 16)+7`` down to ``8*(i mod 16)``, signed INT8
   * - Mask
     - 1
     - 64
     - Mask bit of position ``i`` in beat ``i / 128``, bit ``i mod 128``.
       A set bit selects the position
   * - Gradients
     - 2
     - ``max(1, ceil(P / 16))``
     - The signed INT8 gradient of the ``k``-th set position of the pass in
       position order, in beat ``k / 16``, byte ``k mod 16``. ``P`` is the
       mask's popcount. Bytes past ``P`` are padding and are not read
   * - End of job
     - 3
     - 1
     - Closes the job's input. Data is not read

A job of ``T`` tiles and ``M`` masks per tile has ``T * M`` passes, numbered
in order, pass ``(t, m)`` being mask ``m`` of tile ``t``. The source sends:

1. the mask of pass (0, 0), then the operand tile of tile 0;
2. for every pass in order, its gradient segment, interleaved with the mask
   of the following pass when there is one;
3. after the last pass of each tile except the last, the next tile's operand
   segment;
4. one end-of-job beat.

The source is expected to send one mask beat after every four gradient beats
while both remain, as in the workload, but the order of mask and gradient
beats within those bounds is free and is not checked.

Ingress accepts a beat only where the following rules allow it. A beat that
breaks them is an order error, and a ``tlast`` that comes early or is missing
on the last beat is a length error. A beat that breaks both is an order
error.

.. list-table::
   :header-rows: 1

   * - Beat
     - Accepted when
   * - Operand, tile ``t``
     - The mask of pass ``(t, 0)`` is complete, and for ``t > 0`` the
       gradients of pass ``(t-1, M-1)`` are complete
   * - Mask, pass ``q``
     - ``q = 0``, or the gradient segment of pass ``q-1`` has begun, and not
       all ``T * M`` masks have been received
   * - Gradients, pass ``q``
     - The mask of pass ``q`` and the operand tile of its tile are complete,
       and the gradients of pass ``q-1`` are complete
   * - End of job
     - The gradients of the last pass are complete. It must carry ``tlast``

A beat that the rules allow can still wait while ``s_axis_tready`` is low,
for example while the gradient ring is full, while a mask bank is still read
by the compressor, or while the previous tile's passes are still reading the
operand banks.

The single gradient beat of a pass with an empty mask is accepted and
dropped, so it never reaches the gradient ring.

Outside a job's input and a discard, ``s_axis_tready`` is low and an offered
beat waits.

Errors and discard
^^^^^^^^^^^^^^^^^^

An order or length error ends the job. ``STATUS.ERROR`` is set,
``ERROR_INFO`` records the beat, no output beat of the job is sent and the
contents of the job's channels in the partial-sum bank are undefined. From at
most eight ``clk`` cycles after the beat in error, ingress keeps
``s_axis_tready`` high and drops every beat up to and including the next beat
of type 3, whether or not it carries ``s_axis_tlast``, while
``STATUS.DISCARD`` reads 1. If the beat in error is itself of type 3, no
discard follows. A start is refused while a discard is active.

Output stream
-------------

When the last pass of the last tile has been written back and the end-of-job
beat has been accepted, the job's ``M`` channels leave in the order
``CH_BASE``, ``CH_BASE + 1`` up to ``CH_BASE + M - 1``, each modulo 128. A
channel takes two beats. Beat 0 holds sums 0 to 3 and beat 1 holds sums 4 to
7, sum ``k`` of the beat in bits ``32*k+31`` down to ``32*k`` of
``m_axis_tdata``, as 32-bit two's complement. ``m_axis_tlast`` is set on the
job's last beat only. The job is done when that beat is accepted.

The output follows AXI4-Stream. Once ``m_axis_tvalid`` is high, it and the
beat stay unchanged until ``m_axis_tready`` accepts the beat.

While ``m_axis_tready`` stays high, the drain sends one beat every second
cycle. If ``m_axis_tready`` is high in both cycles after a beat that is not the
job's last is accepted, one of those two cycles accepts the next beat. Beats
that the output register and its skid buffer hold while ``m_axis_tready`` is
low can then follow each other in consecutive cycles.

Arithmetic
^^^^^^^^^^

For pass ``(t, m)`` the channel is ``c = (CH_BASE + m) mod 128``. For every
set position ``i`` with gradient ``g(i)`` and for ``k`` from 0 to 7, the pass
adds ``g(i) * x[(i + k) mod 8192]`` into sum ``k``, exactly. At the end of
the pass the stored sum becomes ``sat32(old + pass_sum)``, where ``old`` is 0
in the first tile of a job with ``ACCUMULATE = 0`` and the stored value
otherwise, and ``sat32`` clamps to the range from ``-2^31`` to ``2^31 - 1``.
The partial-sum bank keeps its contents between jobs and through either
reset, and is undefined after power-up.

Rates
^^^^^

The engine has five MAC rows of eight lanes. It issues at most 5 positions,
or 40 multiply-accumulates, in one cycle, for example when a mask word has
positions 0 to 4 set. The sustained rate is bounded by the single port of the
gradient bank, which supplies at most 4 positions per cycle. On the bench job
(two tiles of eight 50%-dense masks) the plan's budget gives about 3.61
positions per cycle and a bound of about 3.70 for any number of rows. The
``POSITIONS`` and ``CYCLES`` registers give the rate of a job, which the
bench's ``workload`` run reports as ``FIGURE indices_per_cycle``.

Registers
---------

Registers are 32 bits wide at word-aligned byte offsets. Address bits 1 and
0 are ignored. Reads of unmapped offsets return 0, and writes to them are
ignored. Every response is OKAY. Writes honour ``wstrb`` per byte, and a
write-one-to-clear or start bit acts only when byte lane 0 is strobed.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x53474501, or 0x53474502 at the levels with ``STATUS.SATURATED`` in
       the level table above
     - Block identifier
   * - 0x04
     - ``CTRL``
     - WO
     - 0
     - [0] ``START``: writing 1 starts a job. Reads return 0
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``BUSY`` (RO), [1] ``DONE`` (W1C), [2] ``ERROR`` (W1C),
       [3] ``DISCARD`` (RO), [4] ``REFUSED`` (W1C), [5] ``CORE_RESET`` (RO),
       [6] ``ABORTED`` (W1C), [7] ``SATURATED`` (W1C, at the levels with
       ``STATUS.SATURATED`` in the level table above, and 0 at the others)
   * - 0x0C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] ``DONE``, [1] ``ERROR``
   * - 0x10
     - ``TILES``
     - RW
     - 0
     - [15:0] ``T``, operand tiles in the job, 1 to 65,535
   * - 0x14
     - ``MASKS``
     - RW
     - 0
     - [7:0] ``M``, masks per tile, 1 to 128
   * - 0x18
     - ``CHANNEL``
     - RW
     - 0
     - [6:0] ``CH_BASE``, first channel; [8] ``ACCUMULATE``: 0 clears the
       job's channels at their first write-back, 1 adds to them
   * - 0x1C
     - ``ERROR_INFO``
     - RO
     - 0
     - [1:0] type of the beat in error, [2] 1 for a length error and 0 for
       an order error, [31:16] the number of tiles whose passes had all
       received their gradients when the beat in error came
   * - 0x20
     - ``POSITIONS``
     - RO
     - 0
     - Set positions issued by the last job with a done event
   * - 0x24
     - ``CYCLES``
     - RO
     - 0
     - Core cycles of the last job with a done event, from the edge that
       accepts its first input beat to the edge that accepts its last output
       beat (the second edge's number minus the first's)

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Set by
     - Cleared by
   * - ``BUSY``
     - An accepted start
     - The job's done event, its error, or a core reset
   * - ``DONE``
     - The done event of a job
     - Writing 1
   * - ``ERROR``
     - An order or length error on the input stream
     - Writing 1
   * - ``DISCARD``
     - An error that is followed by a discard
     - The beat of type 3 that ends the discard, or a core reset
   * - ``REFUSED``
     - A start that is refused
     - Writing 1
   * - ``CORE_RESET``
     - The core domain entering reset
     - The core domain leaving reset
   * - ``ABORTED``
     - A core reset while ``BUSY`` is 1
     - Writing 1
   * - ``SATURATED``
     - The done event of a job in which a write-back clamped a sum
     - Writing 1

``irq`` is ``(DONE and IRQ_ENABLE.DONE) or (ERROR and IRQ_ENABLE.ERROR)``,
registered in the lite domain one lite cycle after ``STATUS`` and
``IRQ_ENABLE``.

``POSITIONS`` and ``CYCLES`` are copied into the lite domain when a done
event arrives there, and ``ERROR_INFO`` when an error event arrives. Each
holds until the next event of its kind or a lite reset. ``POSITIONS`` and
``CYCLES`` count modulo 2^32. The bench's throughput figure is ``POSITIONS``
divided by ``CYCLES``. Register bits that no field names read 0.

Saturation flag
^^^^^^^^^^^^^^^

At the levels with ``STATUS.SATURATED`` in the level table above the core
keeps one clamp flag for the running job. The flag is cleared when the core
takes a job's start. It is set by every write of a write-back to the
partial-sum bank in which at least one of the word's four sums was clamped by
``sat32``, in either direction (see Arithmetic). A sum that ends exactly on
``2^31 - 1`` or ``-2^31`` is not clamped, and the drain of a job only reads
the bank, so neither sets the flag.

The flag reaches the lite domain with the job's done event, as ``POSITIONS``
and ``CYCLES`` do, and ``STATUS.SATURATED`` is set at that event when the
flag is 1. A done event with the flag at 0 leaves the field as it was, so the
field tells that some job since the last clear was clamped. The field is
cleared by writing 1 to bit 7, and a done event that sets it wins over a
clear in the same cycle. A job that ends by an order or length error, or by a
core reset, has no done event and never sets the field. A lite reset clears
the field. A done event that the core holds through a lite reset sets the
field after the reset if its own job was clamped. ``irq`` is not changed by
the field, so software reads ``STATUS`` on the done interrupt.

A single pass adds at most 8,192 x 16,384 = 2^27 to a sum in magnitude, so a
cleared channel needs at least 16 passes before it can clamp. The passes can
come from one job, because a job with ``ACCUMULATE`` = 0 clears a channel
only at the write-back of tile 0, or from several jobs with ``ACCUMULATE`` =
1.

Starting a job
^^^^^^^^^^^^^^

A write of 1 to ``CTRL.START`` is accepted when the core domain is out of
reset, no job is busy, no discard is active, ``1 <= T`` and
``1 <= M <= 128``. The job then takes ``TILES``, ``MASKS`` and ``CHANNEL``
as they are at that write, and later writes to them apply to the next job.
``BUSY``, or ``REFUSED`` for a refused start, reads 1 from the first read
whose address is accepted after the start's write response. A start that is
not accepted sets ``REFUSED`` and changes nothing else.

Write and read channels
^^^^^^^^^^^^^^^^^^^^^^^

The write address and write data are accepted together, in one cycle, when
both are valid and no write response is waiting. A read address is accepted
when no read data is waiting. One write and one read are outstanding at
most, and the two channels work independently. The ready outputs are
registered.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A read and a write of one register accepted in the same cycle
     - The read returns the value from before the write
   * - A status event and a write of 1 that clears the same bit, in the
       same cycle
     - The event wins, and the bit reads 1
   * - A start while a job is busy, while a discard is active, while the
       core domain is in reset, or with ``T`` or ``M`` out of range
     - Refused, ``REFUSED`` is set
   * - A core reset while a start is on its way to the core
     - The job does not run, ``BUSY`` clears and ``ABORTED`` is set
   * - A start whose write is accepted in the lite cycle in which the core
       domain enters reset
     - The job does not run. Either ``REFUSED`` or ``ABORTED`` is set, and
       which one is free
   * - A start whose write is accepted in the lite cycle in which the core
       domain leaves reset
     - Refused, or taken and run, and which is free
   * - A start whose write is accepted in the lite cycle in which a done or
       error event, or the end of a discard, arrives
     - Refused, or taken and run, and which is free
   * - A core reset and a job's done event that reach the lite domain close
       together
     - ``DONE``, ``ABORTED`` or both are set, and which is free
   * - Several rows whose windows need one operand word
     - The bank reads the word once, and every such row takes its bytes
       from that read
   * - Write-back of a pass and the job's drain, on the partial-sum bank
     - The drain starts after the last write-back has been written
   * - Refill of the gradient ring and its read-out, on the gradient bank
     - The refill goes first whenever a gradient beat is waiting, unless the
       feed's read-out buffer holds fewer than three words, counting reads
       in flight
   * - A mask beat for a bank that the compressor still reads
     - The beat waits with ``s_axis_tready`` low

Resets
------

Both resets are asserted asynchronously at the ports and enter the logic
through a synchronizer of three plain flip-flops, so assertion and release
both take effect on clock edges. Counting the first rising edge of the
domain's clock that samples its reset input low as edge 1, the domain's ready
and valid outputs are low after edge 3 and the rest of the domain is in reset
after edge 4. Counting the first edge that samples the reset input high as
edge 1, the domain leaves reset after edge 3, and its ready outputs may rise
after edge 4 at the earliest. The stream and AXI4-Lite ready outputs are
cleared one clock before the rest of their domain enters reset and are
released after it, so no port completes a handshake while the logic behind it
is in reset. Unlike AMBA AXI's reset rule, ``bvalid`` and ``rvalid`` can stay
high until edge 3, so the master must ignore them while ``lite_rst_n`` is
low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect on its own domain
     - Effect on the other domain
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Ends a running job and any discard. Ingress, egress and the engine
       return to idle, ``s_axis_tready`` and ``m_axis_tvalid`` are low. A
       write-back can be cut between its two words, so the ended job's
       channels are undefined
     - ``CORE_RESET`` reads 1, ``BUSY`` clears, ``ABORTED`` is set if a job
       was busy, and a start written meanwhile is refused. Registers keep
       their values
   * - ``lite_rst_n``
     - 8 ``lite_clk`` cycles
     - Registers, status and ``irq`` return to their reset values, and the
       AXI4-Lite ready and valid outputs are low
     - A running job goes on, and ``BUSY`` reads 1 again from the first
       cycle after the reset while the job is still active. A done or error
       event that occurs meanwhile is held by the core and reported once the
       lite domain leaves reset

A beat or request that a port accepts before its domain enters reset
belongs to the work that the reset ends. Until a reset has been applied for
its minimum length after power-up, the outputs of its domain are undefined.

In scan mode (``scan_mode`` = 1) both synchronizers are bypassed and the
reset ports act directly.
