Design review
=============

The plan of the block was checked by working concrete cases through it and recomputing its budgets. Each row gives a case that failed, its severity, the fix that the design adopted and the test or run that covers it. R1 to R16 were found in the plan, and R17 to R22 in a second review of the interface and microarchitecture documents, whose fixes those documents contain. R23 to R26 come from a review of the alignment unit's response queue change after RTL freeze, made from the requirements and the specification alone. Where a later fix replaces an earlier one, the earlier row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``rdN_req_ready`` was computed from ``rdN_req_octave`` and ``rdN_req_row`` in the same cycle. With 455 ps in, 455 ps out and 27 ps of uncertainty in 909 ps, that path had -28 ps before any gate.
     - serious
     - Ready comes from a register (request register empty), the request is admitted in the next cycle from its registered copy, and a waiting request holds its port. No stream or read-port output depends combinationally on an input of its own interface.
     - signoff timing (port paths), ``latency`` run with requests for rows not yet written
   * - R2
     - A parent at x/2 - 4 straddles two words for most columns, and the first window of a pass (x = 240, 480, 720) has no halo, so it took two fetches a row and 16 cycles instead of 8.
     - serious
     - A lane reads both banks of one pair in the same cycle and the crossbar shifts the pixels into place. The halo only saves bank accesses.
     - ``latency`` run (``window_cycles`` at each ``col`` mod 4), ``workload`` run
   * - R3
     - Each lane's bank advances by one a row, so two ports collide at a phase difference of 0, 2 or 6, and also of 4 when their parent offsets differ. Worked from the start of the sweep, port 3 was granted 4 times in one 8-cycle window and 13 times in the first 24 cycles.
     - serious
     - The model showed that no arbitration rule meets 7 of 8 with the plan's mapping: at a tile-row change a port's parent pair moved by four while its window pair stayed. Octave 0 now turns by four pairs in its second band half, so a window and its parent are always four pairs apart. The arbiter ranks a port that lost in the previous cycle first, with a rotating pointer among equals, and the write queue offers both banks of one pair. Base: 8 of 8 in the model. ECO A misses: its guard as built gives 5 of 8 in the model's phase and input sweeps and in the testbench (run M004), and no reading of the guard tried in runs M002 to M004 reaches 7. It stays open.
     - model grant figures for the base and ECO A before the arbiter RTL, ``workload`` run (``grant_rate_pct``, ``grant_min_of_8``), ``grant_sweep`` test with the input moved against the ports' passes (``make check-grant-sweep``)
   * - R4
     - The parent's band row was taken as (4 ``row`` + 4 + ``i``) mod 16. For ``row`` = 2 the parent lane read octave 1 row 12 instead of row 4, a stale or unwritten row, while the bank still matched modulo 8.
     - serious
     - The parent lane reads (4 ``row`` + 12 + ``i``) mod 16 and the window lane 8 (``row`` mod 2) + ``i``.
     - model, ``latency`` run at tile rows 1 and 2 of each octave
   * - R5
     - A port that began a pass on the newest complete tile row just before the next one completed read row 8 ``row`` + 16 instead of 8 ``row`` from its second window on, because the writer reused the band half at once.
     - serious
     - A request is admitted only when its rows are written and still resident, and the writer waits before it reuses a band half that admitted windows still read (completed by R19). The sweep chooses its tile row for each request.
     - band Murphi model, ``lag`` run
   * - R6
     - A 1080-line stripe has 540 rows at octave 1, so its tile row 67 never completed and a request for it waited until reset. Octaves 2 and 3 and the parents behaved the same.
     - serious
     - The frame height is configured, and rows beyond the last line count as written and read as zero.
     - ``tall`` run
   * - R7
     - At the end of a line that is 7 mod 8, the write queue still holds up to 15 words of frame N when the next ``tuser`` beat is taken. Had the counts restarted then, an octave 3 request at tile row 0 of frame N+1 could have been admitted while its row 7 held frame N.
     - serious
     - At a ``tuser`` beat, ``s_axis_tready`` stays low until the decimator and the write queue have drained. The counts then restart and the new configuration applies.
     - ``frames`` run with an early octave 3 request
   * - R8
     - After ``rst_n`` alone, the configuration reload took 10 to 14 core cycles, and a ``tuser`` beat in the first cycle after release started a frame with the reset values.
     - serious
     - The reloaded configuration applies at once, and both kinds of ready output stay low until it has, within the bound of 24 ``clk`` cycles given in the interface document.
     - ``reset_core`` run with ``tuser`` and a read request in the first cycle after release
   * - R9
     - The sixteen banks put 56 mW into the macro field. Scaled from ASAP7 grids, point feeds gave about 6% static drop there and pad-wide feeds about 3.2%, both above the 3% limit.
     - serious
     - M7 straps run over the macro columns, and the supply is fed across 16 um pads on a 40 um pitch for each rail, stated as an integration assumption.
     - signoff ir on the trial placement, then on each full run
   * - R10
     - All 1,024 lane wires crossed column 4 on M6, about 72% of its usable tracks, and the east strip, 36.6 um wide above the keep-out, would also have held about 6,700 flip-flops.
     - serious
     - The second crossbar level moves to channel B, so 512 lane wires cross each column. The widths of the strips and channels are derived from their flip-flops, cells and tracks in the specification.
     - global-route overflow and the layout picture of the trial placement, the region table of the specification
   * - R11
     - With ``scan_en`` and ``test_mode`` held at 1, every clock gate is enabled, OpenSTA passes no edge through it, and the flow repaired no hold on shift paths into gated registers. Those paths fail by about 50 ps at the fast corner.
     - serious
     - The flow times and repairs one SDC with both inputs free, and only the sign-off modes set them.
     - signoff timing in ``shift`` mode at the fast corner
   * - R12
     - With synchronous resets, a ready output stayed high from the arrival of a reset to the next edge, so a master counted a transfer that the block then dropped.
     - minor
     - Ready outputs are gated by their domain's reset. The gating now uses the synchronized reset (R20).
     - ``reset_core`` and ``reset_ahb`` runs
   * - R13
     - The workload wrote half a word a cycle, which corresponds to an input at 37.5% of its peak rather than half.
     - minor
     - The workload offers one beat every second cycle, about 0.66 words a cycle.
     - ``workload`` run
   * - R14
     - An 800-pixel stripe was refused by the framing check, although any width up to 960 pixels is allowed.
     - minor
     - The width is any multiple of 8 pixels, and the last word of each octave row is padded with zero pixels.
     - ``width`` run at a width that is not a multiple of 64
   * - R15
     - With the left-border clamp, a whole-tile sweep from ``col`` 0 gives parent origins 0, 0, 4 and 8, so the halo held the columns to the right of the missing ones.
     - minor
     - ECO B takes the halo hit and the pixel shift from the clamped coordinates.
     - ECO B testbench patch, which sweeps from the left edge
   * - R16
     - Each fakeram input needs 50 ps of hold, about 4,000 hold buffers over the 18 macros, and the channel widths had no room for them.
     - minor
     - The region widths count three hold buffers on each macro input.
     - region table of the specification, hold repair report of the first full pass
   * - R17
     - A request for a tile row that had already been overwritten waited and blocked its port, and once the next frame wrote that row it returned the next frame's pixels.
     - serious
     - A request that reads a retired tile row is answered at once with eight zero rows flagged by ``rdN_rsp_error``, and ``IRQ_STATUS.READ_ERROR`` is set.
     - ``lag`` run with requests for retired rows
   * - R18
     - When the next frame followed directly, its frame start restarted the row counts before an engine had asked for the last tile row of the old frame, which then could not be read.
     - serious
     - An engine marks its last request of a frame with ``rdN_req_last``. With ``CTRL.PORT_HOLD`` set for its port, the frame start waits until that request has been admitted and read.
     - ``frames`` run
   * - R19
     - Continuous reads of the old tile row kept it in use, and the writer, which waited for readers before reusing the band half, stopped the stream input without limit.
     - serious
     - The writer retires the old tile row before it waits, so no new request for it is admitted and only the windows already admitted are waited for.
     - ``lag`` run with continuous reads of the old tile row, band Murphi model
   * - R20
     - The asynchronous assertion of ``rst_n`` reached the ready outputs between clock edges, and through them the synchronous inputs of the neighbouring units.
     - serious
     - Assertion is synchronized as well as release, and the ready and valid outputs are registers gated by the synchronized reset.
     - ``reset_core`` run
   * - R21
     - A width written for a new stripe was applied at its frame start to windows of the old stripe that were still being read, and masked their pixels with the new width.
     - serious
     - The frame start waits until every admitted window has been read from the banks, and the pixel masks are computed when the generator sends each row to the arbiter.
     - ``width`` run with a width change while windows of the old stripe are read
   * - R22
     - The first AHB access after ``hresetn`` would have been lost, because a reset synchronizer kept the registers in reset for two more ``hclk`` cycles while the bus already ran.
     - serious
     - ``hresetn`` is taken as synchronous to ``hclk``, as AMBA requires, with no synchronizer in its path.
     - ``reset_ahb`` run with an access in the first cycle after release
   * - R23
     - The change writes the entry at the write pointer on every arriving row. Worked through an empty queue with ready high and low, an arrival with a pop while entries are held, pointer wrap and a full queue with a pop and an arrival at one edge, it gave the same pushes, pointers, outputs and latencies as before. Only free entries differ, and the specification's claim of unchanged queue contents was too broad.
     - minor
     - The specification says that the occupied entries, outputs and latencies are unchanged, and that a free entry may hold a copy of the last row taken straight into the response register.
     - all testbench runs on the changed RTL, ``backpressure`` with two seeds above all
   * - R24
     - The entries, written only through their clock gates, cannot take a synchronous reset, while the specification said every ``clk`` register is reset.
     - minor
     - The entries and the halo store hold data only and are not reset. The count and pointers are, and no entry is read before a push writes it.
     - ``reset_core`` run, four-state check after reset
   * - R25
     - The queue depth was not stated once: the floorplan estimate counted eight entries besides the response register. With nine credits a ninth row would overwrite the oldest.
     - minor
     - The microarchitecture states eight credits (``RESPONSE_DEPTH``) for the response register and seven entries, returned in the cycle after a pop, and the floorplan estimate counts seven entries.
     - ``queue_full`` run, which fails on a copy of the RTL whose entry gates lose the row valid, and on one with seven credits
   * - R26
     - In ``workload``, with ready high, the entries were never clocked before the change. Now one entry a port is written on every row, about 520 flip-flops a cycle.
     - note
     - Accepted. The power check on the netlist after the change measures it.
     - sign-off power with the ``workload`` activity
