Pelotas-DSE interface
=====================

Pelotas-DSE takes a SEM defect image and the matching reference die image, finds
the shift between them and streams out the repair shapes of their difference.
This page gives everything that is seen at the ports and in the registers. The
arithmetic behind each result is in the block specification (``spec.rst``).

Ports
-----

Two pixels travel per beat, the lower byte first: ``tdata[7:0]`` is pixel
``x`` and ``tdata[15:8]`` is pixel ``x+1``, with ``x`` even.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - pixel clock, 120 MHz
   * - ``rst_n``
     - in
     - async
     - pixel-domain reset, active low, asserted asynchronously, released
       through a two-flop synchronizer
   * - ``s_def_tdata[15:0]``
     - in
     - clk
     - defect image, two pixels a beat
   * - ``s_def_tvalid``, ``s_def_tready``
     - in, out
     - clk
     - handshake
   * - ``s_def_tuser``
     - in
     - clk
     - start of frame, on the first beat of each pass
   * - ``s_def_tlast``
     - in
     - clk
     - end of line, on the last beat of each line
   * - ``s_ref_*``
     - as above
     - clk
     - reference image, the same five signals
   * - ``m_rec_tdata[63:0]``
     - out
     - clk
     - record
   * - ``m_rec_tvalid``, ``m_rec_tready``
     - out, in
     - clk
     - handshake
   * - ``m_rec_tlast``
     - out
     - clk
     - set on the summary record that ends every frame
   * - ``hclk``
     - in
     -
     - fabric clock, 60 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - hclk
     - fabric reset, active low, released on an ``hclk`` edge by the fabric
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - hclk
     - AHB-Lite slave outputs; ``hresp`` is always OKAY
   * - ``irq``
     - out
     - hclk
     - interrupt, level, high while any enabled status bit is set
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable and test mode; both low in functional operation
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     -
     - nine scan chains, eight in the ``clk`` domain (0 to 7) and one in the
       ``hclk`` domain (8)

Every output is driven straight from a flip-flop. No input reaches an output
without passing a register.

Frames
------

A frame pair is one defect image and one reference image of ``W`` x ``H``
pixels, with ``W`` even, 48 <= ``W`` <= 1024 and 48 <= ``H`` <= 1024, taken
from the ``SIZE`` register at the start of the frame. The frame-memory reader
sends each frame pair twice.

Each pixel input (``s_def_*`` and ``s_ref_*``) is an AXI4-Stream slave of its
own (AMBA AXI4-Stream Protocol Specification, Handshake process), with one
holding register for ``tdata``, ``tuser`` and ``tlast``. A pixel pair is
taken on the edge where both inputs have delivered their beat for it, either
one beat held and the other transferring or both transferring on that edge.
A beat that arrives before the other input's beat for the same pair is held,
and its input's ``tready`` stays low until the pair is taken, so the two
``tready`` outputs can differ. Every transferred beat is used, in stream
order. With both ``tvalid`` high on every cycle the block takes one pair a
clock. Both ``tready`` are low outside the passes, during back-pressure
(Records) and during reset.

Pass one
   The reader sends both images unshifted. The block does not stall the
   inputs within a pass while the record sink is ready, other than to hold
   a beat for the other input.

Between the passes
   After the last pair of pass one, both ``tready`` stay low while the
   correlator works. When the shift is ready, it is written to the ``SHIFT``
   register and ``STATUS.shift_ready`` is set on the same ``hclk`` edge. Only
   after that transfer is acknowledged in the pixel domain do both ``tready``
   rise for pass two. A reader that sees ``shift_ready`` therefore always
   reads the new shift.

Pass two
   The reader sends the defect image unshifted and the reference image moved
   by the integer part of the shift: pass-two reference pixel ``(x, y)`` is
   reference pixel ``(x + ix, y + iy)``, with ``ix = SHIFT.x >> 4`` and
   ``iy = SHIFT.y >> 4`` (arithmetic shifts, so the fractional part is 0 to 15
   sixteenths), and with coordinates outside the image clamped to the nearest
   edge pixel. The block applies the fractional part itself. After the last
   pair of pass two, both ``tready`` stay low until the frame's summary
   record has been accepted. The next frame's pass one starts then, so
   frames never overlap.

``tuser`` must be high on the first beat of each pass and ``tlast`` on the last
beat of each line, on both inputs. The block counts pairs itself and checks
the ``tuser`` and ``tlast`` of both beats of each pair as the pair is taken.
A pair that disagrees with the count sets ``STATUS.stream_error`` and the
summary's stream-error flag, and the frame continues by the count.

Records
-------

Each record is one 64-bit beat. Bits [63:62] give the type.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - type
     - [63:62]
     - fields
   * - run
     - 0
     - [40] unlabeled, [39:30] row, [29:20] first column, [19:9] length (1 to
       1024), [8:0] label
   * - map
     - 1
     - [17:9] root, [8:0] label
   * - region
     - 2
     - [60:40] area in pixels, [39:30] last row, [29:20] first row, [19:10]
       last column, [9:0] first column
   * - summary
     - 3
     - [61] label overflow, [60] stream error, [59:50] regions, [49:40] labels
       used (0 to 512), [39] label chain error, [15:0] frame number (frames
       completed before this one since ``rst_n``)

Unused bits are 0. A frame produces, in this order:

1. one run record for each run of the closed mask, in raster order of the
   run's last pixel, while pass two streams;
2. at frame end, one record for each allocated label in increasing label
   order: a region record if the label is a root, otherwise a map record that
   names its root. A region record's label is its position in this sequence
   (label 0 first), so the consumer counts the end records to know it;
3. one summary record with ``m_rec_tlast`` set, also when the mask is empty.

The chain-error flag reports a frame whose labels the labeler could not
resolve in time (a chain of more than three links, see the specification's
labeler section). Its run, map and region records are then not reliable.

A run's label is its provisional label. The map and region records of the
same frame take every provisional label to its region.

When all 512 labels are in use and a run needs a new one, the run is sent with
``unlabeled`` set and label 0, joins no region and leaves no label for the
next row, and the summary's overflow flag is set. A run that touches a
labeled run of the previous row in its first or second pixel pair takes the
root of that run's label and never needs a new one.

Back-pressure
   The records wait in a FIFO. When the FIFO reaches its high-water mark, all
   of pass two stops on one registered enable and both ``tready`` signals
   fall, because the reader can wait and records cannot be dropped.
   ``m_rec_tdata`` and ``m_rec_tlast`` never change while ``m_rec_tvalid`` is
   high and ``m_rec_tready`` is low. Any pattern of ``m_rec_tready`` is
   accepted, held low for any length of time.

Registers
---------

Registers are 32 bits wide at word addresses. Byte and halfword writes
(``hsize`` 0 and 1) change only the addressed bytes. Reads of undefined
addresses and of bits outside the listed fields return 0, and writes to them
are ignored. Every transfer completes with zero wait states and an OKAY
response. A write is applied at the end of its data phase, so a read of the
same register in the next transfer returns the new value. A read returns the
register as it stood before the edge that ends its address phase, with a
write whose data phase ends on that edge applied. A shift or status event
that lands on that edge shows in the next read. ``irq`` changes on the same
edge as ``STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 52 16

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``ID``
     - RO
     - [31:8] 0x504453 ("PDS"), [7:0] revision: 0x0A base, 0x0B revision B
     - as read
   * - 0x004
     - ``SIZE``
     - RW
     - [10:0] width ``W``, [26:16] height ``H``
     - 1024, 1024
   * - 0x008
     - ``THRESH``
     - RW
     - [7:0] bright threshold ``tb``, [15:8] dark threshold ``td``
     - 32, 32
   * - 0x00C
     - ``SEARCH``
     - RW
     - [4:0] search range ``R`` (values above 16 act as 16)
     - 16
   * - 0x010
     - ``GAIN``
     - RW
     - [2:0] smoothing exponent ``k`` (a = 2^-k), [31:16] floor of the
       reference line sum
     - 2, 64
   * - 0x014
     - ``LANES``
     - RO
     - [3:0] correlator lanes
     - ``LANES``
   * - 0x018
     - ``SHIFT``
     - RO
     - [15:0] ``x`` shift, [31:16] ``y`` shift, each signed in sixteenths of a
       pixel
     - 0
   * - 0x01C
     - ``STATUS``
     - RW1C
     - [0] shift_ready, [1] frame_done, [2] label_overflow, [3]
       stream_error; [8] busy (read only)
     - 0
   * - 0x020
     - ``IRQ_EN``
     - RW
     - [3:0] enables for ``STATUS`` [3:0]
     - 0
   * - 0x024
     - ``RESULT``
     - RO
     - [9:0] regions of the last frame, [25:16] labels used
     - 0
   * - 0x028
     - ``FRAMES``
     - RO
     - [15:0] frames completed since ``rst_n``. An ``rst_n`` leaves it
       unchanged until the next frame's results arrive, and it then reads 1.
     - 0

Writing a 1 to a ``STATUS`` bit clears it. A status event and a clearing write
on the same edge leave the bit set. ``busy`` is high from the first pixel pair
taken in a frame to its summary record. After the frame's summary record has
been accepted, its results cross to the fabric domain, where ``frame_done``
is set and ``RESULT`` and ``FRAMES`` are loaded on one ``hclk`` edge. A
frame's ``label_overflow`` and ``stream_error`` are set on that same edge,
not at the offending beat.

Configuration written during a frame takes effect at the start of the next
frame. A write reaches the pixel domain within 0.4 us (one round of the
configuration handshake), so a frame that starts sooner after a write may
still take the previous values. The block takes a consistent copy of all configuration registers at
the first beat of each frame: either all values from before a write or all
from after it. ``SIZE`` values outside the allowed range are taken as the
nearest allowed value (an odd width is taken as the even width below it).

Same-resource cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - configuration written during a frame
     - used from the next frame on
   * - ``SHIFT`` read while a new shift arrives
     - the read returns either the old or the new value whole, and
       ``shift_ready`` is set on the edge where the new value appears
   * - ``STATUS`` bit cleared on the edge where its event arrives
     - the bit stays set
   * - equivalence-table or descriptor word read on the edge where it is
       written
     - the macro's read data is not used; the logic forwards the value being
       written, so results never depend on the macro's collision behaviour
   * - merge and descriptor update of the same label in one cycle
     - applied in pixel order; the descriptor unit queues both and combines
       the descriptors after the run's own update

Resets
------

Each reset clears only its own domain.

``rst_n`` (pixel domain)
   Minimum length: 3 ``clk`` cycles. While it is low, ``s_def_tready``,
   ``s_ref_tready`` and ``m_rec_tvalid`` are low. A frame in progress is
   dropped, and the reader must start again with pass one of a new frame
   after the release. The fabric domain keeps its registers. ``busy`` falls.
   With ``hresetn`` high, the first frame after the release is accepted once
   the configuration has crossed again, within 12 ``clk`` cycles of the
   release. If ``hresetn`` is low from at least two ``clk`` cycles before
   the release, both ``tready`` stay low until ``hresetn`` has been released
   and the configuration has crossed. Because the release passes the two-flop synchronizer, ``s_def_tready``, ``s_ref_tready`` and ``m_rec_tvalid`` are still low after the first two ``clk`` edges that follow the rise of ``rst_n``. A shift transfer
   that was under way is abandoned, and ``SHIFT`` keeps its last complete
   value.

``hresetn`` (fabric domain)
   Minimum length: 1 ``hclk`` cycle. It is released on an ``hclk`` edge, and a
   transfer in the first cycle after the release is taken normally. While it
   is low, ``hreadyout`` is high, ``hresp`` is OKAY, ``irq`` is low and no
   transfer is taken. All registers return to their reset values. A frame in
   progress completes with the configuration it took at its start, and its
   results are written into the new registers when they arrive.

Both resets may be asserted together or in any order, in any cycle of a
transfer between the clocks. A configuration copy is never taken half-old and
half-new, and never from a register while it is being reset.

In test mode (``test_mode`` high) the ``rst_n`` synchronizer is bypassed so
that scan controls the reset.
