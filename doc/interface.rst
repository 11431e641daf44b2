Interface of the ptm block
==========================

The ptm block stores a luma stripe as an image pyramid of four octaves and serves 8x8 windows of it, each with its parent window at the next octave, to four read ports. This document gives everything that can be seen at the block's ports and registers. A testbench is expected to be written from it alone.

Ports
-----

Every port is a scalar or a packed vector. Ports of the core clock domain are sampled and driven at the rising edge of ``clk``, ports of the register domain at the rising edge of ``hclk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low, asynchronous to ``clk``
   * - ``hclk``
     - in
     - 1
     -
     - register clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - register reset, active low, synchronous to ``hclk``
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - eight pixels, pixel k in bits 8k+7 to 8k
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - beat taken when valid and ready are both high
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - first beat of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a line
   * - ``rdN_req_valid``
     - in
     - 1
     - ``clk``
     - request valid (N = 0 to 3)
   * - ``rdN_req_ready``
     - out
     - 1
     - ``clk``
     - request taken when valid and ready are both high
   * - ``rdN_req_octave``
     - in
     - 2
     - ``clk``
     - octave of the window, 0 to 3
   * - ``rdN_req_col``
     - in
     - 9
     - ``clk``
     - window column in units of 4 pixels, two's complement
   * - ``rdN_req_row``
     - in
     - 8
     - ``clk``
     - window tile row in units of 8 pixel rows
   * - ``rdN_req_last``
     - in
     - 1
     - ``clk``
     - last request of the frame for this port (used when ``PORT_HOLD[N]`` is set)
   * - ``rdN_rsp_valid``
     - out
     - 1
     - ``clk``
     - response row valid
   * - ``rdN_rsp_ready``
     - in
     - 1
     - ``clk``
     - response row taken when valid and ready are both high
   * - ``rdN_rsp_data``
     - out
     - 128
     - ``clk``
     - window row in bits 63 to 0, parent row in bits 127 to 64
   * - ``rdN_rsp_last``
     - out
     - 1
     - ``clk``
     - eighth row of a window
   * - ``rdN_rsp_error``
     - out
     - 1
     - ``clk``
     - the window's rows were no longer stored, data is zero
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     - none
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - none
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     - none
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - none
     - scan chain outputs, low in the RTL

No output of the stream input or of a read port depends combinationally on an input of the same interface. Every ready output comes from a register.

Pixel geometry
--------------

The configured stripe width is ``W`` = 8 x ``WIDTH`` pixels, with ``WIDTH`` from 1 to 120 words, and the frame height is ``H`` = ``HEIGHT`` lines, from 16 to 2047. Octave 0 is the input. Octave o+1 is built from octave o by the rounded 2x2 mean

``P[o+1][y][x] = (P[o][2y][2x] + P[o][2y][2x+1] + P[o][2y+1][2x] + P[o][2y+1][2x+1] + 2) >> 2``

so octave o has ``W >> o`` pixels in each of its ``H >> o`` rows. Pixels at x < 0, x >= ``W >> o``, y < 0 or y >= ``H >> o`` read as zero in every response. An odd last line of an octave has no partner and does not contribute to the next octave.

Stream input
------------

A frame is a sequence of lines, each of ``WIDTH`` beats. Beat j of a line holds pixels 8j to 8j+7. ``s_axis_tuser`` is high on the first beat of a frame and ``s_axis_tlast`` on the last beat of each line.

The block counts beats itself. A line always ends after ``WIDTH`` beats, and the frame after ``HEIGHT`` lines. The following are recorded as a framing error (``IRQ_STATUS.FRAMING``) and otherwise handled as described:

.. list-table::
   :header-rows: 1

   * - case
     - handling
   * - ``tlast`` on a beat other than the line's last, or missing on the last
     - the beat is used as data, and the line ends by count
   * - ``tuser`` on a beat that is not the first of a line
     - ``tuser`` is ignored and the beat is used as data
   * - ``tuser`` at a line start after the first line, up to and including the frame's last line
     - a new frame starts with this beat, and the rows of the old frame that are not complete stay incomplete

Beats after the last line of a frame and before the next ``tuser`` beat are taken and dropped, and recorded as an overflow (``IRQ_STATUS.OVERFLOW``). Beats that arrive before the first ``tuser`` beat after a reset of the core, or while the applied ``CTRL.ENABLE`` is clear, are taken and dropped without a flag.

``s_axis_tready`` may be low at any time. It is low while the core is in reset, until the core has received its configuration after a reset (see Resets), while a frame start waits (see Frame start), and while the write path is full. On the sustained sweep (see Responses), the block may throttle the input at frame starts and for a few cycles around some tile-row changes, and it takes at least 98% of one beat every second cycle over a frame (the rate is the number of beats taken divided by half the number of cycles). The source in this figure makes one beat available every second cycle and offers the beats that are available back to back, as an image processor with a line buffer does. At a higher rate, ``s_axis_tready`` falls on some lines, because the four octaves produce up to 1.875 words for each input beat and the banks take one word a cycle.

Storage and the band rule
-------------------------

Every octave keeps its newest sixteen rows, that is two tile rows of eight rows. Tile row t of an octave holds rows 8t to 8t+7. A row of octave o is written once every pixel of it is stored in the banks. The block keeps, for each octave, the number of rows written in the current frame, and rows at y >= ``H >> o`` count as written from the frame start on.

Before the first word of tile row t (t >= 2) of an octave is stored, tile row t-2 of that octave is retired. A retired tile row is no longer resident. From the cycle of retirement on, no new request that reads it is admitted, and the word of tile row t is stored only when every window that was admitted before and reads tile row t-2 has been read from the banks. Rows at y >= ``H >> o`` never retire.

So an octave holds at most two complete resident tile rows, and only until the first word of the next tile row is stored. At one input beat every second cycle, a complete tile row of octave 0 stays resident for about 1,900 cycles.

Read requests
-------------

A request names octave o, column c (signed) and tile row r. The window covers pixels x = 4c to 4c+7 and y = 8r to 8r+7 of octave o. Its parent is the 8x8 window at octave o+1 with origin x = 2c-4, y = 4r-4, so the window is the decimated bottom-right quarter of its parent. An octave 3 request has no parent and returns zero in bits 127 to 64.

The request is taken into the port's request register at its handshake, and ``rdN_req_ready`` is low while that register is full. Once ``rdN_req_valid`` is high, it stays high with the request unchanged until the handshake. In every cycle after the handshake the waiting request is checked against the rows that it reads, in its own octave and in its parent's, leaving out rows that read as zero by the geometry above:

1. If any of those rows lies in a retired tile row, the request is answered at once with eight rows of zero data, each with ``rdN_rsp_error`` high, and ``IRQ_STATUS.READ_ERROR`` is set.
2. Otherwise, if every one of those rows is written, the request is admitted.
3. Otherwise it waits, and holds the port.

A request for rows that are not yet written therefore waits until they are, which may be in a later frame if the frame ends first. A request at a frame start is also held back as described under Frame start.

Responses
---------

Each request is answered by eight response rows, in request order for each port. Row i (0 to 7) carries pixels x = 4c+k of row 8r+i of octave o in bits 8k+7 to 8k, and pixels x = 2c-4+k of row 4r-4+i of octave o+1 in bits 64+8k+7 to 64+8k. ``rdN_rsp_last`` is high on row 7, and ``rdN_rsp_error`` on all eight rows of a failed request, whose data is zero.

``rdN_rsp_valid`` stays high, with data unchanged, until the row is taken. ``rdN_rsp_ready`` may be low in any cycle for any number of cycles, and no row is lost. The responses of different ports are independent.

.. list-table:: Latency without contention
   :header-rows: 1

   * - figure
     - value
   * - request handshake to first response row (request whose rows are written at the handshake)
     - the first row is sampled with ``rdN_rsp_valid`` high at the 8th rising edge after the handshake edge (limit 9)
   * - first to last row of a window, with ``rdN_rsp_ready`` high
     - 8 consecutive cycles
   * - back-to-back windows of one port, request offered while the previous window is read
     - no idle cycle between the last row of one and the first row of the next

Contention for the banks can add cycles to any row. On the sustained sweep, in which each of the four ports reads its quarter of the newest complete tile row of octave 0 in whole tiles from an even column and the input offers one beat every second cycle, each port delivers at least 7 rows in every 8 cycles once its first pass is over. Other access patterns have no stated figure.

Frame start
-----------

When a ``tuser`` beat arrives while a frame is open, it is taken at its handshake and held in the block, and ``s_axis_tready`` stays low for the beats after it until all of the following hold:

1. every word of the previous frame has been stored;
2. for every port N with ``PORT_HOLD[N]`` set, a request with ``rdN_req_last`` high has been admitted or answered with the error response since the previous frame start, and its rows have all been read from the banks;
3. every admitted window of every port has been read from the banks.

While the beat is held, a port with ``PORT_HOLD[N]`` set is still admitted up to and including its request marked last, and no other request is admitted. A request taken up to one rising edge after the ``tuser`` beat's handshake can still be admitted against the old frame. Once the conditions hold, the newest configuration received from the registers is applied, the row counts of every octave restart at zero, no tile row is retired, and the held beat becomes the first of the new frame. After a request marked last has been admitted on a port with ``PORT_HOLD[N]`` set, that port admits no further request until the next frame start. With ``PORT_HOLD[N]`` clear, ``rdN_req_last`` has no effect.

A request that a held port sends after its last one waits in the request register unchecked until the next frame start, and is then checked against the new frame, so that it can't get the old frame's error response. While a frame start waits, the error response is not held back. If the previous frame was cut short by an early ``tuser`` beat, a waiting request on a held port can need rows that will never be written. Once every word of the previous frame has been stored, such a request is answered with the error response, so that the frame start can proceed.

The first ``tuser`` beat after a reset of the core waits only until every admitted window has been read from the banks, because no frame is open. A frame start that applies a clear ``ENABLE`` opens no frame either. Its beats are dropped without being counted into lines, so the next ``tuser`` beat is a frame start wherever it falls, and it waits in the same way. Every ``tuser`` beat at a line start is a frame start, whether or not the applied ``ENABLE`` is set, so a configuration that sets ``ENABLE`` takes effect at the next ``tuser`` beat and that frame is stored. The stripe width and height used to zero pixels in a response are those applied when the window was admitted, so every row of a window uses one stripe's configuration.

A frame is complete when its last line has been stored in every octave. The frame counter then advances and ``IRQ_STATUS.FRAME_DONE`` is set. The rows of a complete frame stay readable until the next frame start.

Registers
---------

The registers occupy 4 KiB at the ``hclk`` side. Transfers are zero wait state, ``hreadyout`` is always high and ``hresp`` is always OKAY. Only word transfers (``hsize`` = 2) take effect. A transfer of another size completes, its write is ignored and its read returns the aligned word. Unmapped addresses read as zero and ignore writes. Reserved bits read as zero.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0
     - bit 0 ``ENABLE`` (frames are stored), bits 7 to 4 ``PORT_HOLD[3:0]``
   * - 0x004
     - ``WIDTH``
     - RW
     - 120
     - bits 6 to 0, stripe width in 8-pixel words, 1 to 120; a write whose whole word holds another value is ignored
   * - 0x008
     - ``HEIGHT``
     - RW
     - 1080
     - bits 10 to 0, frame height in lines, 16 to 2047; a write whose whole word holds another value is ignored
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0x0
     - bits 3 to 0, one for each bit of ``IRQ_STATUS``
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - 0x0
     - bit 0 ``FRAME_DONE``, bit 1 ``FRAMING``, bit 2 ``OVERFLOW``, bit 3 ``READ_ERROR``
   * - 0x014
     - ``STATUS``
     - RO
     - 0x0
     - bit 0 ``CONFIG_VALID`` (the core holds a configuration), bit 1 ``FRAME_OPEN`` (a frame started with ``ENABLE`` applied, until the next frame start, also once it is complete), bit 2 ``FRAME_COMPLETE``, bit 3 ``ENABLED`` (applied ``ENABLE``), bit 4 ``CONFIG_BUSY`` (a written configuration has not yet reached the core; taken directly at the register side)
   * - 0x018
     - ``FRAME_COUNT``
     - RO
     - 0x0
     - bits 15 to 0, frames completed since the core's reset, wrapping
   * - 0x020 + 4o
     - ``ROWS_O0`` to ``ROWS_O3``
     - RO
     - 0x0
     - bits 11 to 0, rows of octave o stored in the current frame, ``H >> o`` once it is complete
   * - 0x040 + 4N
     - ``GRANT_N``
     - RO
     - 0x0
     - bits 31 to 0, cycles in which read port N was granted its banks, wrapping; every row of an admitted window counts, also a row that reads no bank, and an error response counts in neither ``GRANT_N`` nor ``STALL_N``
   * - 0x050 + 4N
     - ``STALL_N``
     - RO
     - 0x0
     - bits 31 to 0, cycles in which read port N asked for its banks and was not granted, wrapping

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. It is a register output of the ``hclk`` domain.

The configuration is ``CTRL``, ``WIDTH`` and ``HEIGHT``. After a write to any of them, the whole set is sent to the core by a handshake across the clock domains, and the core applies the newest set that it has received at the next frame start. Until the first frame start after a reset of the core, no frame is open, and the core applies every set at once when it arrives. ``STATUS.CONFIG_BUSY`` is clear once the newest written set has reached the core. Writes that arrive while a handshake is under way are sent in the following handshake. Reading a configuration register returns the value written, whether or not the core has applied it.

The status registers (``STATUS`` to ``STALL_3``) show a snapshot that the core sends continually by a second handshake. A snapshot is at most about 40 ``clk`` cycles old when read. Events in the core set their ``IRQ_STATUS`` bits when the snapshot that carries them arrives. ``FRAMING`` and ``OVERFLOW`` are recorded when the beat leaves the block's input register, which can be any number of cycles after its handshake while the write path is full. An event that happens during a reset of either domain may be lost.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - behaviour
   * - ``rst_n`` low
     - Within 3 rising edges of ``clk`` after ``rst_n`` falls, ``s_axis_tready``, every ``rdN_req_ready`` and every ``rdN_rsp_valid`` are low, and they stay low while the core is in reset. Transfers taken before that edge are discarded with the rest of the core's state: stored rows, requests, responses, counters and the applied configuration. No transfer is taken while the core is in reset. From about 40 ``clk`` cycles after ``rst_n`` falls, the status registers read zero until the first snapshot after the release, and ``CONFIG_VALID`` reads 1 only from a snapshot taken once the core holds its configuration again.
   * - ``rst_n`` released
     - The core asks the register side for its configuration by a fresh handshake and applies it at once, since no frame is open. ``s_axis_tready`` and ``rdN_req_ready`` stay low until then, which takes at most 24 ``clk`` cycles after ``rst_n`` rises when ``hclk`` runs at 400 MHz with ``hresetn`` high. If the register side is in reset, the core waits for it.
   * - ``hresetn`` low
     - The registers take their reset values at the next rising edge of ``hclk``. No transfer has an effect while ``hresetn`` is low. ``hreadyout`` stays high, and ``hrdata`` is zero from the first rising edge of ``hclk`` with ``hresetn`` low. The core keeps running with its applied configuration, and a handshake under way is abandoned on both sides.
   * - ``hresetn`` released
     - A transfer in the first cycle after release takes effect normally. The status registers read zero until the first snapshot after the release, at most about 40 ``clk`` cycles later. The core keeps the configuration that it holds until the next write to ``CTRL``, ``WIDTH`` or ``HEIGHT`` sends a new set.

``hresetn`` must be deasserted synchronously to ``hclk``, as AMBA requires, and its assertion is also taken at a rising edge of ``hclk``. ``rst_n`` may change at any time. Its assertion and its release both take effect at a rising edge of ``clk`` after synchronization, so every output of the core changes only at a rising edge of ``clk``. A low pulse of ``rst_n`` must span at least three rising edges of ``clk``, because a shorter one may be missed by the synchronizer.

Places where accesses meet
--------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - who meets
     - outcome
   * - one bank in one cycle
     - read lanes of several ports, and the write path
     - The arbiter decides the order. A lane that loses retries the same row in the next cycle, and the data returned is unaffected. Which port is served first is free, within the throughput given under Responses.
   * - one row of an octave
     - the write path and a read request
     - A request is admitted only once the rows it reads are written, so it never returns a partly written row.
   * - one band half
     - the write path starting a new tile row, and windows reading the old one
     - The old tile row retires first, the admitted windows finish, then the first new word is stored. A request that arrives after retirement gets the error response.
   * - one window at one octave
     - several ports
     - Each port gets its own copy of the data. The order between ports is free.
   * - a configuration register
     - an AHB write, and the core applying the configuration at a frame start
     - The core applies the newest complete set received before the frame start. A write that is still in a handshake at the frame start waits for the next frame start.
   * - a frame start
     - the new frame's first beat, and windows of the old frame
     - The frame start waits for admitted windows and, with ``PORT_HOLD``, for each port's last request (see Frame start).
   * - ``IRQ_STATUS``
     - an event arriving, and a write of one to clear the same bit in the same cycle
     - The event wins, and the bit stays set.
