Specification of the ptm block
==============================

Spinebill-PTM (block ``ptm``) is the image-pyramid tile memory of an automotive vision SoC. It takes a luma stripe up to 960 pixels wide from the image signal processor, builds octaves 1 to 3 with a 2x2 box filter, keeps a rolling band of sixteen rows of every octave in sixteen SRAM banks, and serves 8x8 windows to four feature engines, each window with its parent window at the next octave. The block is implemented flat in ASAP7 as one level with top module ``ptm``, at 1.1 GHz, and two functional ECOs are built as separate revisions from the frozen base. The SoC carries two instances, one for each camera cluster.

The behaviour at the ports and registers is specified in the interface document (Interface of the ptm block), which a testbench can be written from alone. The units and the signals between them are fixed in the microarchitecture document (Microarchitecture). Where the text below touches their subjects, those documents govern.

Function
--------

Frames arrive as vertical stripes on a 64-bit AXI4-Stream input, eight 8-bit luma pixels per beat. The stripe width is any multiple of 8 pixels up to 960 (``WIDTH`` from 1 to 120 words), and the frame height is configured in lines (``HEIGHT`` from 16 to 2047).

Pixels arrive in raster order, left to right along a line and line by line from top to bottom, as described in *FPGA video timing and HDMI output*, section "How a raster display is scanned". The stream carries only the active pixels of that raster. Porches, syncs and blanking lines have no beats, so the beats of a line are the pixels for which a display link raises its data enable (same section, and *Signal Integrity Improvement in Transition Minimized Differential Link*, section 2.2 "TMDS link Architecture"). ``s_axis_tuser`` takes the place of the frame-start pulse on the first active pixel of a frame, as the generator in *FPGA video timing and HDMI output*, section "The timing generator", counts from that pixel. ``s_axis_tlast`` marks the last active beat of each line, where the raster's horizontal blanking would begin. The block counts beats and lines itself and treats the two flags as checks (see Stream input in the interface document). The reference documents are otherwise background.

A decimator builds octave o+1 from octave o by the rounded mean ``(a+b+c+d+2)>>2`` of each 2x2 block. A tiling unit stores all four octaves in 8x8 tiles, sixteen rows per octave. A request on a read port names an octave, a column in units of 4 pixels and a tile row, and is answered by eight rows of 128 bits, the window row in the low half and the parent row in the high half. Pixels outside the stripe or the frame read as zero. The exact geometry, the admission rules and the response format are given in the interface document.

Each port returns a window and its parent in 8 consecutive cycles. A request whose rows are stored is answered with its first row 8 cycles after its handshake, one below the limit of 9. On the sustained sweep, in which each of the four ports reads its quarter of the newest complete tile row of octave 0 in whole tiles from an even ``col`` and the input offers one beat every second cycle (half its peak rate), each port is granted in at least 7 of every 8 cycles. Other access patterns have no stated figure.

Size
----

The block is planned at about 50,000 standard-cell instances and 18 SRAM macros (``fakeram_256x64``, 256 words of 64 bits): sixteen banks and two line memories. The instance count is an estimate. The first synthesis counts cells at ``HALO_COLS`` = 4, and the halo depth is then set between 2 and 8 to come nearest to 50,000, provided that the grant figures still hold. Each halo column adds 128 flip-flops to each port. If the count stays off, the planned size is corrected and recorded here, and no logic is added to reach it. The first synthesis gave 68,814 cells at ``HALO_COLS`` = 4, 65,266 at 2 and 74,228 at 8 (runs S001 to S003). At 2 the sweep's input falls to 96.59% of half its peak rate in the reference model, below the 98% that the sweep presumes, so the depth stays at 4 and the planned size is corrected to about 69,000 cells and 9,450 um2 of cell area.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 909 ps (1.1 GHz)
     - stream input, decimator, tiler, banks, arbiter, read ports, core side of the crossings
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - AHB-Lite registers and their side of the crossings

.. list-table::
   :header-rows: 1

   * - mode
     - SDC
     - case analysis
     - clocks
   * - ``func``
     - ``constraints/ptm_func.sdc``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``clk`` 909 ps, ``hclk`` 2.5 ns
   * - ``shift``
     - ``constraints/ptm_shift.sdc``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - both at 10 ns (100 MHz)

The flow times and repairs one SDC in which ``scan_en`` and ``test_mode`` are left free. OpenSTA passes no clock edge through a clock gate whose enable is held at 1, so with both set the shift paths into gated registers would be left without hold repair. Only the two sign-off SDCs set them by case analysis.

``rst_n`` is asynchronous and is synchronized inside, for assertion as well as release, by ``ptm_reset_sync``. The ``clk`` registers other than the synchronizer stages are reset synchronously from it, because ASAP7 has no scan flip-flop with an asynchronous reset. Ready and valid outputs are registers gated by the synchronized reset, so no output of the core changes between clock edges. ``hresetn`` is taken as synchronous to ``hclk``, as AMBA requires, and resets the register domain synchronously with no synchronizer in its path. In ``test_mode`` both resets are held inactive and every clock gate is enabled. What a reset of one domain alone does, and the bound on the core's start-up after ``rst_n``, are specified under Resets in the interface document.

Configuration crosses from ``hclk`` to ``clk`` as a held register set under a four-phase request and acknowledge handshake, and status crosses back the same way. Each side clears its own request or acknowledge level when it is reset, so the handshake recovers from a reset of either side. Synchronizers, clock gates and SRAMs are instantiated only through the wrappers ``ptm_sync``, ``ptm_reset_sync``, ``ptm_clock_gate`` and ``ptm_sram``.

Units and data flow
-------------------

Data flows west to east: from the stream input through the decimator and the tiler into the banks, and from the banks through the crossbar and the alignment units to the read ports. The address generators and the arbiter decide which bank serves which lane in each cycle.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - count
     - job
   * - stream input
     - ``ptm_stream_in``
     - 1
     - AXI4-Stream slave, beat and line counts, framing and overflow events
   * - decimator
     - ``ptm_decimator``
     - 1
     - octaves 1 to 3, two line memories
   * - tiling unit
     - ``ptm_tiler``
     - 1
     - bank and address of every word, 16-word write queue, rows written and tile rows retired per octave
   * - control
     - ``ptm_ctrl``
     - 1
     - core side of the crossings, applied configuration, frame start, status counters
   * - address generator
     - ``ptm_agu``
     - 4
     - request register, admission, parent decimation, halo hit, lane requests, pixel masks
   * - arbiter
     - ``ptm_arbiter``
     - 1
     - per-bank grant to eight read lanes and the write path, stall back to the generators and the write queue
   * - bank
     - ``ptm_bank``
     - 16
     - SRAM wrapper with its address, write and capture registers
   * - crossbar
     - ``ptm_crossbar``
     - 1
     - sixteen banks to eight lanes in two levels, pair merge and pixel shift
   * - alignment and halo
     - ``ptm_align``
     - 4
     - halo store, halo merge, masking, response register and queue
   * - registers
     - ``ptm_ahb_regs``
     - 1
     - AHB-Lite slave, configuration, status, interrupt

Each module is in its own file under ``rtl/``. Widths, table values and ``HALO_COLS`` come from ``ptm_pkg``.

The decimator keeps the previous even row of octave 0 in line memory 0 (120 words at 960 pixels), and those of octave 1 (60 words from address 0) and octave 2 (30 words from address 64) in line memory 1. An even row is written, and the following odd row reads it back and emits four pixels of the next octave per input beat, two such halves forming one word. Octave 0 needs one memory access per input beat and octaves 1 and 2 together at most three in four, so each single-port memory keeps up with the peak input rate. Octave 3 is not stored, because no octave is built from it. An octave row that ends inside a word is padded with zero pixels to the end of the word.

The four octaves produce 1.33 words per input beat on average and 1.875 on every eighth row. The write path stores at most one word a cycle, so a steady input above 0.53 beats a cycle is throttled by ``s_axis_tready`` on the rows that feed every octave, and above 0.75 beats a cycle the mean load alone exceeds the write path. The write queue of 16 words smooths the bursts. It offers its oldest word and the next word of the same row in the other bank of that word's pair, so the write is blocked only when a lane reads each bank of the pair, and the arbiter grants whichever bank is free. A new tile row starts only from the oldest entry.

Band storage and bank mapping
-----------------------------

Each octave keeps its newest sixteen rows, two tile rows of eight, which form the two halves of its band. A 64-bit word holds eight pixels of one row with pixel 0 in bits 7 to 0. For octave ``o``, band row ``r`` (pixel row mod 16) and word column ``w`` (pixel column div 8):

``bank = 8 * (w mod 2) + ((r + 2*o) mod 8)`` for octaves 1 to 3

``bank = 8 * (w mod 2) + ((r + 2 + 4*(r div 8)) mod 8)`` for octave 0

``address = base[o] + (r div 8) * half[o] + (w div 2)``

.. list-table::
   :header-rows: 1

   * - octave
     - words per row at 960 pixels
     - ``base``
     - ``half``
     - addresses used
   * - 0
     - 120
     - 0
     - 60
     - 0 to 119
   * - 1
     - 60
     - 120
     - 30
     - 120 to 179
   * - 2
     - 30
     - 180
     - 15
     - 180 to 209
   * - 3
     - 15
     - 210
     - 8
     - 210 to 225

A bank holds 226 of its 256 words. Banks ``L`` and ``L``\ +8 form pair ``L``, and two neighbouring words of one row always lie in the two banks of one pair. The octave term moves each octave's rows against the octave below, so a window and its parent never share a bank (see Read ports). Octave 0 also turns by four pairs in its second band half. A window of octave 0 and its parent then always lie four pairs apart, so a port holds pairs ``x`` and ``x`` + 4 on whichever tile row it reads, and ports in step never meet. With the plan's mapping (``r`` mod 8 for octave 0), a port that moved to the next tile row kept its window pair but moved its parent pair by four, and an exhaustive search over grant sequences showed that no arbitration rule could keep every port at 7 grants in 8 cycles (design review R3).

The writer and the readers share each band half under one rule. A request is admitted only while all rows that it reads, in its own octave and in its parent's, is written and still resident. Before the writer stores the first word of a new tile row in a band half, it retires the tile row that the half held, and then waits until no admitted window still reads it. A request that arrives after the retirement is answered with the error response (``rdN_rsp_error``). A frame start waits until every admitted window has been read from the banks, and on a port with ``PORT_HOLD`` set also until its request marked ``rdN_req_last`` has been served. The rule, its signals and the frame start that depends on it are specified in the interface document (Storage and the band rule, Frame start) and the microarchitecture document.

Read ports and pipeline
-----------------------

A window at octave ``o``, column ``col`` and tile row ``row`` covers x = 4 ``col`` to 4 ``col`` + 7 and y = 8 ``row`` to 8 ``row`` + 7. Its parent is the 8x8 window at octave ``o`` + 1 with origin x/2 - 4, y/2 - 4, so the window is the decimated bottom-right quarter of its parent. Octave 3 has no parent and returns zero in the parent half.

Each port has two lanes. In cycle ``i`` (0 to 7) of a window, the window lane reads band row ``8*(row mod 2) + i`` of octave ``o``, and the parent lane reads band row ``(4*row + 12 + i) mod 16`` of octave ``o`` + 1. At octave 0 the low bank bits of the two lanes differ by exactly 4. At octaves 1 and 2 they differ by 2 or 6. The two lanes of a port therefore never ask for the same bank.

A lane reads one word, or both banks of one pair in the same cycle when its row straddles two words. The first crossbar level merges the pair and shifts the pixels into place, so a window takes 8 cycles whatever its column. The halo store of each port keeps the right ``HALO_COLS`` columns of the last window and of the last parent for all eight rows. When the left part of a straddling row is in the halo, the lane reads only the new word, which saves a bank access. With ``HALO_COLS`` = 4, a sweep in whole tiles from an even ``col`` needs one bank per lane after its first window, and with 6 or more so does a sweep in half tiles. The halo depth trades area against bank accesses and grant rate, never function.

The request register, the lane request registers, the grant registers, the bank registers and the response register make up a pipeline of eight register stages from the request handshake to the first response row. The stages are listed in the microarchitecture document (Read pipeline), and the latency seen at the port in the interface document (Responses). Registered request to registered grant is one cycle. A port's banks (two to four) are granted together, because one response row carries both lanes. The combinational grant holds every lane request register of a port that is not granted and pops the write queue, so the stall reaches the four generators and the tiler in the same cycle. This loop is the hardest timing path of the design, and the floorplan places the generators and the arbiter side by side.

No output of the stream input or of a read port depends combinationally on an input of the same interface, because the port budgets leave no time for it (909 - 455 - 455 - 27 ps is negative). Each port's response queue holds the rows in flight, and a generator sends a row only when the queue has room for it, so ``rdN_rsp_ready`` may fall at any time without loss.

Arbitration
-----------

The arbiter allocates banks in a port priority order. A port is granted when none of its banks is taken by a granted port of higher priority. The write path is granted one of its two offered banks that no granted lane uses. A lane that loses retries the same row in the next cycle. The write path has no guarantee in the base revision.

Each lane's bank advances by one, modulo 8, with each granted row, so the relative phases of the ports change only when one of them loses. With all ports on one tile row, the conflict-free phase sets are {a, a+4, b, b+4} with ``a`` even and ``b`` odd. A port on the next tile row collides at a phase difference of 4 as well, and the first window of each pass claims a whole pair. Rotation alone therefore does not bound the losses. A port that lost in the previous cycle ranks above every port that won, and among equals a pointer that advances every cycle decides. The write path ranks last. The reference model gives the grant figures of the sustained sweep for this rule with the octave 0 mapping above (``make -C model check``, see Verification).

Registers
---------

The AHB-Lite slave (32-bit, zero wait state) decodes 4 KiB. It holds the configuration (``CTRL`` with ``ENABLE`` and ``PORT_HOLD``, ``WIDTH``, ``HEIGHT``), the interrupt enables and status, and shows the core's state, the frame count, the rows stored per octave and the grant and stall counts of every port. ``irq`` is a level output of the ``hclk`` domain. Offsets, fields, reset values and access rules are given under Registers in the interface document.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of width ``W`` = 1.2 ``H``, wider east to west, with a square keep-out of side ``H``/5 at the southeast corner for the SoC's thermal sensor. The core fills the outline. Utilization follows OpenROAD's definition, the area of all instances, macros included, over the core area less the keep-out, and starts at 46%.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - macro area
     - 18 x 16.72 x 42 um
     - 12,640 um2
   * - cell area (plan)
     - planned
     - 5,500 um2
   * - core less keep-out
     - (5,500 + 12,640) / 0.46
     - 39,436 um2
   * - height
     - 1.2 ``H``\ :sup:`2` - (``H``/5)\ :sup:`2` = 1.16 ``H``\ :sup:`2` = 39,436 um2
     - 184.4 um
   * - height, rounded
     - 683 rows of 0.27 um
     - 184.41 um
   * - width, rounded
     - 1.2 ``H``, 4,099 sites of 0.054 um
     - 221.346 um
   * - keep-out side
     - ``H``/5 = 36.88 um, rounded up to 137 rows
     - 36.99 um
   * - utilization
     - 18,140 / (40,818 - 1,368)
     - 46.0%

The outline is fixed at RTL freeze by the same derivation from the frozen netlist's cell area. The count of registers below (about 14,200 scan flip-flops of 0.36 um2, 5,200 um2 alone) puts the cell area nearer 8,750 um2 than the planned 5,500 um2. The first synthesis has 9,445 um2 of cells, and the floorplan script derives from it a die of 246.888 x 205.740 um with a keep-out of 40.77 um and a starting utilization of 45.94% (run P001). The floorplan document gives the regions of that outline.

Regions
~~~~~~~

The sixteen banks stand in four columns of four, 0.480 um apart north to south and flush with the south edge, so each column is 169.44 um tall and a strip 34.1 um tall remains along the north edge. The fakeram has its signal pins on the west edge, in M4. Columns 1 and 3 are mirrored (MY) so that their pins face east, and columns 2 and 4 are unrotated, so columns 1 and 2 face each other across channel A and columns 3 and 4 across channel B. Channel A holds pairs 0 to 3 (banks 0 to 3 and 8 to 11) and channel B pairs 4 to 7, so the two banks of a pair share a channel. Columns 2 and 3 turn their pinless backs to the centre gap. The two line memories stand in the southwest corner, 0.480 um apart, flush with the west and south edges and mirrored so that their pins face east into the west strip.

.. list-table::
   :header-rows: 1

   * - region (west to east)
     - x (um)
     - width (um)
     - contents
   * - line memories
     - 0 to 16.72
     - 16.72
     - line memories 0 and 1 (y 0 to 84)
   * - west strip
     - 16.72 to 30.72
     - 14.00
     - stream input, decimator, tiler address logic, control, crossings, AHB registers
   * - column 1
     - 30.72 to 47.44
     - 16.72
     - banks 0 to 3 (MY)
   * - channel A
     - 47.44 to 73.44
     - 26.00
     - bank registers and capture of pairs 0 to 3, first crossbar level
   * - column 2
     - 73.44 to 90.16
     - 16.72
     - banks 8 to 11
   * - centre gap
     - 90.16 to 110.16
     - 20.00
     - arbiter, four address generators, write queue
   * - column 3
     - 110.16 to 126.88
     - 16.72
     - banks 4 to 7 (MY)
   * - channel B
     - 126.88 to 152.88
     - 26.00
     - bank registers and capture of pairs 4 to 7, first crossbar level, second crossbar level
   * - column 4
     - 152.88 to 169.60
     - 16.72
     - banks 12 to 15
   * - east strip
     - 169.60 to 221.346
     - 51.746
     - request registers, halo stores, halo merge and masking, response registers and queues

The floorplan script computes these positions from the die size by query and snaps them to the placement grid. The north strip runs over the full width above the columns and holds the reset synchronizer, the ends of the scan chains and the wires between the centre gap and the east strip.

A region's width is the largest of three bounds: its cells at no more than 60% of its rows, 14 um for a strip beside a macro (shorter rows get no taps, so a strip is either flush with the macro or at least that wide), and, in the channels, the vertical tracks for the wires that run along them. The estimates by region are:

.. list-table::
   :header-rows: 1

   * - region
     - flip-flops
     - hold buffers
     - cell area (um2)
     - minimum width (um)
     - bound
     - density at chosen width
   * - west strip
     - 2,000
     - 450
     - 1,250
     - 14.0
     - taps
     - 29%
   * - channel A
     - 1,700
     - 1,780
     - 1,450
     - 25.4
     - tracks
     - 33%
   * - centre gap
     - 2,100
     - 0
     - 1,550
     - 15.4
     - cells
     - 46%
   * - channel B
     - 1,700
     - 1,780
     - 1,500
     - 25.4
     - tracks
     - 34%
   * - east strip
     - 6,700
     - 0
     - 3,000
     - 36.99
     - keep-out
     - 37%
   * - total
     - 14,200
     - 4,010
     - 8,750
     -
     -
     - 33%

The flip-flop counts follow from the register widths. A bank has 74 registered inputs (address 8, write data 64, enable and write) and 64 capture bits. The first crossbar level registers eight lanes of 64 bits in each channel. The write queue holds 16 words of 76 bits (data, bank and address). In the east strip each port has 512 halo bits at ``HALO_COLS`` = 4, a response register and seven queue entries of 130 bits and its tag registers. The cell areas add the multiplexers and control to the flip-flop area. Every fakeram input has 50 ps of hold time, and the estimate takes three hold buffers on each of the 74 inputs of every macro, about 4,000 buffers placed in the channels and the west strip. The first hold repair of a full pass replaces that estimate.

A channel carries, along its length, the read data of its four pairs to the lane registers (4 x 128 wires), the two write entries (2 x 76) and the controls of its eight banks (8 x 13: enable, write, address and lane), about 770 wires at its middle. Of the vertical layers, M3 (27.8 tracks per um) is taken at 30% because the cells' pins use the rest, and M5 (20.8) and M7 (15.6) at 60% after the grid and via blockage, 30.2 usable tracks per um in all. That gives 25.4 um, rounded to 26 um.

The centre gap needs 15.4 um for its cells and is widened to 20 um, which keeps about half of its rows free for the ECOs next to the arbiter and the generators. The remaining 14.76 um go to the east strip, which holds the most cells and the 616 read-port pins. It is 51.75 um wide, so it covers the keep-out and continues 14.76 um west of it down to the south edge, which meets the 14 um rule beside column 4.

Lane wiring over the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fakeram obstructs M1 to M4, and M5 and M7 run north to south, so M6 is the only east-west signal layer over a column. A column is 168 um tall and has 2,625 M6 tracks. The budget leaves at most 20% of them to the power grid, which keeps 2,100 for signals.

.. list-table::
   :header-rows: 1

   * - crossing
     - wires
     - share of the 2,100 tracks
   * - column 2: channel A's eight lanes to channel B (512), write entries (152), bank controls (104) and lane controls (64) to channel A
     - 832
     - 40%
   * - column 3: channel A's lanes (512), write entries, bank controls and lane controls to channel B (320), row controls on their way to the alignment units (124)
     - 956
     - 46%
   * - column 4: the second crossbar level's eight lanes (512), row controls (124)
     - 636
     - 30%

A row control is the 31-bit ``row_control_t`` of ``ptm_pkg`` (pixel mask, shift, halo use and error for both lanes), 124 wires for the four ports. The registered requests, the ready and the queue credits between the east strip and the generators (about 110 wires) run through the north strip, which has 256 M6 and 342 M4 tracks outside the macros. Global-route overflow over the columns is read from the trial placement.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
     - placement
   * - west
     - stream input, AHB-Lite, ``hclk``, ``hresetn``, ``irq``
     - 157
     - on the 100.4 um above the line memories, stream input to the south of AHB, on M4 and M6
   * - east
     - read ports 0 to 3
     - 616
     - ``rd0`` at the north to ``rd3`` just above the keep-out, 36.9 um and 154 pins each, on M4 and M6 at a mean spacing of 0.24 um
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 22
     - ``clk`` and ``rst_n`` above the centre gap, on M5 and M7
   * - south
     - none
     - 0
     -

No pin lies on the edges of the keep-out. Signals route on M1 to M7, and M8 and M9 carry only the supply.

Clocking
~~~~~~~~

``clk`` enters from the north edge above the centre gap, the middle of the macro field and next to the arbiter, and its tree reaches the registers of the core and the clock pins of the eighteen macros. ``hclk`` drives only the register domain in the west strip. The registers on port paths stay within the sign-off bound on skew from the mean clock arrival. The insertion delay of each tree is not yet measured, and it is handed over with the port timing.

Clock gates are instances of ``ptm_clock_gate`` (``ICGx1_ASAP7_75t_R``), with the test enable tied to ``test_mode``. They sit next to the registers that they gate, so that the gated branches are short.

The fakeram Liberty is a single abstract view (0.7 V, 25 C) with 218 ps from clock to output and 50 ps of setup and hold, which is used at all corners. Timing figures on paths to and from the macros are therefore estimates, and sign-off derates instances with only a typical view by 10%.

Scan
~~~~

The design is fully scanned, and all flip-flops except the synchronizer stages are scan cells (``SDFHx*``). There are nine chains. Chains 0 to 7 are clocked by ``clk`` and balanced over its about 14,000 flip-flops, and chain 8 is clocked by ``hclk``, so no chain crosses domains. The ``SDFH`` cells have only an inverting output (``QN``), and each chain is stitched from ``QN`` to the next ``SI``, so the data is inverted at every flip-flop. In the trial placement the clk chains hold 1,947 or 1,948 flip-flops each and chain 8 holds 407 (run P001). Scan is inserted after placement, and in the RTL ``scan_out`` is tied low and ``scan_in`` is unread.

Power
-----

The supply is VDD and VSS. The grid has rails on M1 and M2, straps on M5 and M6 where cells and macro pins need them, M7 straps over the macro columns, and the top grid on M8 and M9 (1.6 um straps at a pitch of 5.4 um for each rail). The fakeram's supply pins are M4 stripes across the full width of the macro, so the M5 straps over a column reach them directly.

Each macro draws 3.5 mW at full activity, 5.6 mA at 0.63 V, and the eighteen draw 100 mA. The sixteen banks put 56 mW into the macro field (138.9 x 168 um), 2.4 W/mm2 before the cells. The power of the cells is not yet measured. It comes from the workload run on the final netlist.

Static IR drop is at most 3% of the supply on each rail, 18.9 mV at 0.63 V. The supply is taken to enter at the SoC's bumps, 16 um pads on a 40 um pitch for each rail, and each pad feeds the M9 straps beneath it. Over the outline that gives at least 5 x 4 = 20 pads on each rail, depending on the offset of the bump grid. A 40 x 40 um pad tile over the macro field carries about 1.1 macros, 6.1 mA, before its cells. The drop is budgeted as a third to each group of layers:

.. list-table::
   :header-rows: 1

   * - part of the path
     - budget
   * - pad, M9 and M8 to the M7 straps
     - 1% (6.3 mV)
   * - M7, M6 and M5 straps to the macro pins and the M2 rails
     - 1% (6.3 mV)
   * - M2 and M1 rails and vias to the cell pins
     - 1% (6.3 mV)

The drop is first checked on the placed database of the trial netlist and then in each full run. For the sign-off's drop analysis the bump grid is fixed as a checkerboard: VDD pads centred at (20 + 40i, 20 + 40j) um and VSS pads at (40 + 40i, 40 + 40j) um, each pad wholly inside the die, which gives 30 VDD and 20 VSS pads. Each pad feeds the M9 straps of its net whose centre lines lie under it, at the pad's centre height; ``scripts/power_sources.tcl`` (``make power-sources``) writes these feed points from the power grid database into ``signoff/ptm.sources.toml``, which ``signoff/ptm.toml`` includes. How the limit is divided with the SoC is given in the integration notes.

ECO provisions
--------------

ECO A (write-starvation guard) gives the write path priority in the cycle after two consecutive lost arbitrations. It adds a two-bit loss count, a loss age for each read port and a priority override in the arbiter. Where lanes ask for the bank of every offered word, the guard takes the word whose bank no port that lost in the seven cycles before asks for, and entry 0 if there is none (ECO A: write-starvation guard, Arbitration with the guard). The base goes without it until the image signal processor's worst-case burst is approved.

ECO B (left-border clamp) lets a window that would cross the left edge of a stripe start at the edge. Each address generator clamps x, and the parent's x, to zero, and takes the halo hit and the pixel shift from the clamped coordinates. It belongs to the next stepping.

Each ECO is applied to the frozen base on its own and is delivered as its own revision beside the base. The frozen design's RTL and scripts stay as they are, so that make rebuilds its database. The ECO is a script on that database, with its RTL and testbench changes as patches in ``eco/`` that make applies to a copy. The clock tree and the macros stay frozen, at most 500 instances are added or moved, and new flip-flops join existing clock leaves and scan chains. Each ECO is proved equivalent to its changed RTL and signed off again under its own configuration with the same limits and a ``[frozen]`` table. The base keeps free rows in the centre gap next to the arbiter and the generators, and room for a few flip-flops on its clock leaves and chains.

A revision is built by ``make revision-eco_a`` or ``make revision-eco_b`` from the base's final database, in four steps:

1. ``eco/apply.sh`` writes a copy of the project with the revision's patch applied (``build/REVISION``), and the base's synthesis script synthesizes the patched RTL there.
2. ``scripts/eco_patch.py`` compares the base's final netlist with the new synthesized netlist by simulation, finds the registers, clock-gate enables, macro inputs and outputs whose function changed, and writes the smallest change of the final netlist that it finds: cells added and removed, pins moved, and new scan flip-flops, each placed in a chain and on a clock leaf beside a register of the same logic. It starts from the registers listed in ``eco/REVISION.cones``, whose new cones are copied whole. A base net stands for a net of the new netlist only if it lies at most two logic levels deeper than that net (``--depth-slack 2``), and a change that the search makes at a pin may lengthen the paths through it by at most as much beyond the longer of their base depth and the new cone's depth, so that the patch does not chain a deep base cone into a shallow new one (run T003). The change list must agree with the new netlist at every endpoint on the build vectors and on as many fresh ones, and a register that differs on the fresh vectors gets its new cone copied in another round. Agreement on the vectors is no proof: the searches can choose a change that is right on every vector and wrong on a case that none of them reach. In run T004 the change lists that agreed on all build and fresh vectors failed sign-off's equivalence check at 59 registers of ECO B and 68 of ECO A. Each register that the check names (its ``points.txt``) is listed as ``strict`` in ``eco/REVISION.cones``, whose cone is then copied with no base net reused, and the check is run again on the new list; two passes for each revision gave lists that the check passes (run T004). The count of added cells is reported, and sign-off's goal judges it against 500.
3. ``flow/revision.tcl`` applies the change list to a copy of the base's final database. New flip-flops join their sibling's leaf net and are stitched into its chain right after it. New cells start at the centre of their pins and are legalized with every other cell locked, and fillers are lifted only where new cells go. Repair runs with the final stage's margins and leaves the clock nets and tree cells untouched, so that it only mends paths that the change made worse. The registers stay where they are: a register that the design or setup repair gave another footprint gets its start cell back in place, and a second setup repair with the registers held mends what that cost, by sizing, Vt swaps, pin swaps and buffer removal only, since a buffer in front of a held register is refused (RSZ-3006). A swap of a register to another Vt keeps its pins and stays. Only nets whose pins changed, or whose cells moved or were resized, lose their wires and are routed again; a clock leaf that gains a flip-flop is the only clock net that is routed again. The block is routed globally for the guides of those nets, the nets that keep their wires lose their guides, and they are held as special nets while the detailed router runs, so that it neither routes them again nor rips them up. The route runs in two rounds: the nets named in the violations that the first leaves lose their wires and are routed again in the second, clock nets excepted. Each detailed route runs in an openroad session of its own on a copy of the stage's database, because the router reads the design only at its first route in a session (run T006). In that session each held net's wire is detached from its net while the router runs and attached again afterwards, since the router's write-back removes every attached wire (run T005). Only the routed nets' wires are copied back into the stage's database. This has been tried on a small stock design (run T006), not yet on the block. The stage ends as the final stage does, with extraction, Vt swaps on the final wires and the views of the database.
4. The revision's GDS is streamed as the base's is.

The revision is then signed off inside its copy, against the patched RTL and testbench, by ``signoff run signoff/ptm.toml -D variant=REVISION``. Its configuration adds a ``[frozen]`` table on the base's final database (clock tree, outline, pins and pin order kept) and a goal of at most 500 cells added plus cells moved. Sign-off's equivalence check is the proof of the revision against its patched RTL. ``check-macros`` compares the eighteen macros' places, status and orientation with the start database, and the scan shift simulation runs on the revision's chains.

Verification
------------

The specification and the reference model come before the RTL.

Reference model
~~~~~~~~~~~~~~~

A Python model (``model/ptm_model.py``) computes the pyramid, the bank mapping and the response to each request, and models arbitration cycle by cycle. It gives the grant figures of the sustained sweep for the base and for ECO A before the arbiter RTL is written. Its own checks run in CI. With the mapping and arbitration as built, ``python3 model/ptm_model.py --check`` gives the base 100.00% and 8 grants in the worst 8 cycles with the input taken at 99.99% of half its peak rate, and ECO A 99.19% and 5 (run M004). With ``--input-sweep`` the sweep also moves the input against the ports' passes, and ECO A reaches 98.92% and 5 (run M004). The testbench's ``grant_sweep`` test runs that sweep on the RTL (``make check-grant-sweep``) and gives the base 8 and ECO A 5 (run M004). The ECO A figure misses the limit of 7 and is open for that revision.

Murphi models
~~~~~~~~~~~~~

The band rule and the stall loop are model-checked with Rumur before their RTL is written. ``make model`` runs both outside CI, compiling the generated C with ``-O2 -mcx16``. Fields that are idle are left undefined to keep the state count down, and a model that runs past five minutes is cut down. With ``make -C model all`` (rumur 2025.02.02, two threads) the band model explores 1,749,342 states in 35 s, the stall model 64,890 states in 58 s, and the stall model with the ECO A guard, free to take either offered word where lanes ask for both, 105,574 states in 130 s (run M004), all without error. The models document gives what each model leaves out, the decisions that their writing forced (now in the interface document) and the counterexample of every rule, each of which is a testbench case.

.. list-table::
   :header-rows: 1

   * - model
     - scope
     - properties
   * - band order
     - the writer and the read ports over one octave and its parent, two ports, one of them with ``PORT_HOLD``, frame starts and either reset; rows are named by frame and index, not by pixel values
     - no read of an unwritten or retired row, no lost or repeated row, responses in request order, no deadlock
   * - stall loop
     - two ports, the write path and four banks, cycle by cycle, with the grant and stall tables and only the stalls and bypasses stated here
     - a lost lane retries the same row, no row lost or repeated, order per port, no deadlock

Both models leave out the pixel data, the decimator, the crossbar and the halo. What they find, and the decisions that their writing required, are recorded here when they run. Each counterexample becomes a run of the testbench.

Testbench
~~~~~~~~~

The self-checking top-level testbench (``tb/ptm_tb.sv``) is written from the interface document by someone other than the RTL's author. It checks each response row against the pyramid of the stimulus.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives and checks
     - figures
   * - ``workload``
     - the sustained sweep: one input beat every second cycle, each port sweeping its quarter of the newest complete tile row of octave 0 in whole tiles from an even ``col``, the tile row chosen afresh for every request; gives the activity for power
     - ``grant_rate_pct`` (lowest mean of any port, at least 87.5), ``grant_min_of_8`` (fewest grants of any port in any 8 consecutive cycles, at least 7)
   * - ``latency``
     - isolated requests at each ``col`` mod 4 and each octave, tile rows 1 and 2, requests for rows not yet written, and two ports asking for one window in the same cycle at every phase of the arbiter's pointer (first rows after 8 and 9 cycles, one stall in all)
     - ``first_data_cycles`` (at most 9), ``window_cycles`` (8)
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, with ``tuser`` and a read request in the first cycle after release, resets inside configuration handshakes and around a configuration written during the reset, and a reset of 500 cycles after three stored frames. From 40 ``clk`` cycles into a reset the status registers must read zero, and ``STATUS``, read back to back across the release, may show ``CONFIG_VALID`` only once a ready output has risen
     -
   * - ``reset_ahb``
     - ``hresetn`` alone in mid-traffic, with an AHB access in the first cycle after release
     -
   * - ``frames``
     - back-to-back frames with an early octave 3 request, and the last tile row read under ``PORT_HOLD`` with ``rdN_req_last``
     -
   * - ``tall``
     - a 1080-line stripe swept to the last tile row of every octave, then frames of 34 and 35 lines (two words wide) in which a held read port keeps octave 1's last row out of the banks while the other octaves complete: ``irq``, ``FRAME_COUNT``, ``FRAME_DONE`` and ``FRAME_COMPLETE`` must wait for that row
     -
   * - ``width``
     - a width that is not a multiple of 64 pixels, and a width change between stripes while windows of the old stripe are still read
     -
   * - ``backpressure``
     - ``rdN_rsp_ready`` low at random on all ports, with random stripes run once with seed 1 and again with seed 2
     -
   * - ``queue_full``
     - each port in turn: eight windows with ``rdN_rsp_ready`` low until the response register and all seven entries are full, about 200 cycles held full with no row issued or changed while the next port keeps reading, twelve one-cycle ready pulses, then release and every row in order
     -
   * - ``ahb``
     - all registers, transfer sizes, unmapped addresses, an event meeting a clear of the same ``IRQ_STATUS`` bit
     -
   * - ``lag``
     - readers one tile row behind the writer, requests for retired rows, and continuous reads of the old tile row while the input runs
     -
   * - ``framing``
     - misplaced ``tlast`` and ``tuser``, beats after the last line, beats before the first ``tuser``
     -

A port counts as granted in a cycle when all of its banks are granted, and the figures are taken over all cycles after each port's first pass. The testbench gives grant_rate_pct 100.00, grant_min_of_8 8 and input_rate_pct 99.98 (run F001).

Beside these twelve runs, which are the sign-off testbench's, test ``grant_sweep`` runs the sustained sweep with the input moved against the ports' passes: the source holds 0 to 4 beats when the frame is offered, port N starts N times S cycles after port 0 for S from 0 to 7, and every request takes the newest tile row of octave 0 written at least 20 cycles earlier, with each port's pass starting again from its first column when that tile row changes. It needs the cycle in which the block writes each row, which a wrapper (``tests/grant_sweep_tb.sv``) reads from inside the design, so it runs as a project check on the RTL (``make check-grant-sweep``, Project checks). The base gives 8 grants in every 8 cycles in all 40 runs (run M004).

Two mutants of the sign-off's mutant check survive the testbench, and neither can be caught at the ports:

- In ``u_decimator``, ``c_has_octave3`` (the beat in stage c also has an octave 3 word) is read only by the clash term that holds back an octave 2 beat three cycles behind an octave 3 beat. A beat with an octave 2 word always has an octave 1 word, and a stage c beat with an octave 3 word always has an octave 2 word, so that term is covered by the term that holds back an octave 1 beat behind an octave 2 beat. A mutant that forces ``c_has_octave3`` low therefore changes neither ``s_axis_tready`` nor any register. A Yosys equivalence run of the unit against the mutant proves every output and register equal.
- In each bank, ``reading_q`` (a read was issued in the previous cycle) resets to 0. With a reset value of 1, the read valid of ``gen_bank[7]`` is high for one cycle after the core leaves reset, with a lane number and word left from before the reset. No row is then in an alignment unit, because no request is admitted before the configuration handshake, so the word can reach only the response register while ``rdN_rsp_valid`` is low. The interface defines ``rdN_rsp_data`` only while ``rdN_rsp_valid`` is high, and the testbench does not check it otherwise.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 127ca48: the files under ``rtl/`` and the parameters in ``design.json`` are unchanged since then (commit 2f37409 set ``HALO_COLS`` back to the value of 4 that 127ca48 has). The frozen netlist has 68,814 cells and 18 SRAM macros after synthesis, of them 62,168 logic cells and 15,992 flip-flops, with 9,445 um2 of cell area (run S001). The starting utilization of 46%, as Outline defines it, gives a die of 246.888 x 205.740 um, a core of 244.296 x 203.580 um and a keep-out of 40.77 um at the southeast corner; the floorplan script measures 45.94%. These are the outline and pin sides that the integration document gives to the SoC top.

From freeze on, an RTL change needs a reason from a report, a review finding or a failing test, and the commit that makes it names that reason. The ECO revisions are built from this RTL and netlist.

Two RTL changes were made after freeze. The first, for the reason that run C001 gives:

- The clock-gate enable of each alignment entry in ``gen_port[N].u_align`` was ``push`` (a row arrives and is not taken straight into the response register) and the write pointer, and ``push`` depends combinationally on ``rdN_rsp_ready`` through the output-free test. The port budget of 455 ps left too little for the gate's setup, so the clock tree stage delayed those gates' clocks by two to four tree buffers, and the registers behind them, clocked up to 77 ps after the mean arrival at SS, needed 6,919 hold cells on their scan inputs, 37.5% of all hold cells in the final netlist of run R007. The enable is now the registered row valid and the write pointer: the entry at the write pointer takes every arriving row, and the pointer still moves only on a push. Without a push the queue's store is empty, so the entry written is a free one and the queue's contents, outputs and latencies are those of the frozen RTL. The port protocol and the queue depth are unchanged.

The second (commit e8e64be) mends two faults of the register side that the ``reset_core`` run and ``check-sync-skew`` now show:

- ``shadow_valid`` was cleared only by ``hresetn``, and the core sends no snapshot while it is in reset, so ``STATUS`` and the counters kept the state from before a core reset, and ``CONFIG_VALID`` read 1 after the release before the core held its configuration. The register side now drops its snapshot while ``config_alive_sync`` is low.
- The first set after a core reset was sent from ``config_alive_sync`` but marked fresh from ``config_want_sync``, two levels that rise at the same ``clk`` edge and cross through separate synchronizers. With a written set pending and the want level seen one ``hclk`` edge late, the set went out unmarked and a second handshake raised the readies 32 ``clk`` cycles after ``rst_n`` rose, against 24. The register side now notes each core reset that it sees and marks the first set after it fresh, so the decision rests on ``config_alive_sync`` alone. The other places where two synchronized levels meet were read for the same hazard. At a fresh capture ``config_ack`` rises as ``config_want`` falls, but the register side sends again only once ``config_ack`` has fallen, a full crossing later, and a set that a late ``config_want_sync`` marks fresh then is applied like any other. When the core goes into reset, ``status_req`` falls as ``config_alive`` does, and the drop of the snapshot wins over a capture that still arrives.

Base netlist freeze
~~~~~~~~~~~~~~~~~~~

The base's netlist and database are frozen as of commit e8e64be, whose RTL and flow scripts ``make`` built in an empty build folder at 8 threads in run R011, and which sign-off passed in run V008. The final netlist has 82,790 standard cells, fill and taps aside, with 12,757 um2 of cell area, 8,359 hold cells and 18 SLVT cells, and the synthesized netlist 69,353 cells. Both ECO revisions start from that build's final database (``build/ptm/6_final.odb``, copied to ``start.odb`` of each revision). From here on the base's RTL, constraints and flow stage scripts stay as they are, and the revisions change only their own files (``eco/``, ``flow/revision.tcl``, ``flow/revision_route.tcl``, ``flow/revision_chains.tcl``, ``scripts/eco_patch.py`` and their sign-off configurations). It replaces the freeze at commit e172c2e (runs R010 and V007), since the register side was mended after that freeze.

The freeze leaves out the synthesis hooks measured in run E002, which would have kept the grant decision and the request column as nets and kept apart the registers that the revisions need. Without them both change lists are over the 500-cell limit (run E003); the lists that pass sign-off's equivalence check add 4,340 cells (ECO B) and 6,886 (ECO A) (run T004). ECO A's list was made for its guard before the guard's word choice changed to spare the ports that lost lately (run M004), and no list has been made for the guard as it is now.

One weakness of the RTL is known and is carried by the flow:

- The read-port request inputs reach ``gen_port[N].u_agu.limits`` in the cycle they arrive. With the port budget counted from the mean clock arrival, these are the longest port paths at every stage (runs P001, C001, G002, G004). At sign-off they missed by 27.6 ps at SS before the ECO stage's repair (run V004) and by 14.6 ps after it (run V005), and passed with 0.5 ps to spare once the constraints were read on the extraction (run V006).

Sign-off
~~~~~~~~

Sign-off is the installed command ``signoff``, configured in ``signoff/ptm.toml`` for the base and with the locked limits of ``signoff/ptm.limits.toml``. It checks the testbench on the RTL and the netlists, coverage and mutants, equivalence, clock-domain crossings, setup and hold in both modes at the slow and fast corners with extracted parasitics and 5% OCV, port budgets and skew at the port registers, slew, capacitance and fanout, placement, routing, the power grid, static IR drop, DRC and LVS. The project writes no copy, wrapper or test of these checks.

CI runs ``signoff run signoff/ptm.toml --only lock,design,bench,coverage,mutants`` on every landing. It also runs the flow through global placement and ``signoff run --early`` on the placed database. ``make signoff`` rebuilds the base from a clean checkout to GDS and runs the command and the project's own scripts on it, then builds each ECO revision from the base's final database and signs it off the same way inside its patched copy. The design is signed off when one such run gives SIGNOFF PASS for every revision and those scripts pass. Until then each miss stands in ``signoff/pending`` with its figure.

The project's own scripts cover what the command does not measure:

.. list-table::
   :header-rows: 1

   * - script
     - checks
   * - scan shift simulation
     - a pattern shifted through each chain at 100 MHz comes out with the inversion that the chain's length gives
   * - four-state simulation (Icarus)
     - no control output is unknown after reset
   * - floorplan and scan rules (CI)
     - utilization, outline ratio, keep-out, pin sides, macro orientation, chain count and clocks, routing layers
   * - threshold-voltage share
     - SLVT cells at most 32% of the cells

The block is one flat level, so no flat timing across a hierarchy is needed. Each script is seen to fail once on a bad input, and a script that cannot run fails.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
     - measured by
   * - core clock
     - 909 ps at SS 0.63 V 100 C, 5% OCV
     - signoff timing
   * - register clock
     - 2.5 ns, asynchronous to the core clock
     - signoff timing
   * - hold
     - at the slow and the fast corner
     - signoff timing
   * - uncertainty
     - setup 27 ps, hold 8 ps
     - signoff sdc
   * - scan shift
     - 100 MHz, both clocks
     - signoff timing, ``shift`` mode
   * - stream input budget
     - 364 ps in and out
     - signoff timing
   * - read port budget
     - 455 ps in and out
     - signoff timing
   * - AHB and ``irq`` budget
     - 1.1 ns in and out
     - signoff timing
   * - grant rate, sustained sweep
     - each port at least 7 of every 8 cycles (mean at least 87.5%)
     - bench ``FIGURE grant_rate_pct`` and ``FIGURE grant_min_of_8``
   * - request to first data
     - at most 9 cycles (8 planned)
     - bench ``FIGURE first_data_cycles``
   * - window and parent
     - 8 cycles
     - bench ``FIGURE window_cycles``
   * - registered request to registered grant
     - 1 cycle
     - bench ``FIGURE first_data_cycles``, which reaches 8 only with it
   * - cells
     - about 50,000 plus 18 SRAMs
     - signoff size, first synthesis
   * - SLVT share
     - at most 32% of cells
     - project script
   * - starting utilization
     - 46%
     - project script
   * - outline and keep-out
     - 1.2:1, keep-out side one fifth of the height
     - project script
   * - static IR drop
     - at most 3% per rail
     - signoff ir
   * - routing layers
     - signals M1 to M7, supply M8 and M9
     - signoff routing
   * - each ECO
     - at most 500 instances added or moved, clock tree and macros frozen
     - signoff frozen
