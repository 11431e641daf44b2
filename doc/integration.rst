Integration notes
=================

The SoC carries two instances of ``ptm``, one for each camera cluster. Each instance takes the luma stripe of its cluster's image signal processor on its stream input and serves that cluster's four feature engines on its read ports. The two instances share no signal. Each has its own clocks, resets, AHB-Lite slave window of 4 KiB, interrupt and scan chains. The ports and registers are specified in the interface document and the block's floorplan and figures in the specification. These notes give what the SoC top has to provide and what it receives.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk``
     - core clock, 909 ps (1.1 GHz) in functional mode and 10 ns in scan shift, from the cluster's clock
   * - ``hclk``
     - AHB fabric clock, 2.5 ns (400 MHz), asynchronous to ``clk``, 10 ns in scan shift
   * - ``rst_n``
     - active low and asynchronous to ``clk``. It may be asserted and released at any time, and is synchronized inside for both edges.
   * - ``hresetn``
     - active low and synchronous to ``hclk``, as AMBA requires, for assertion and release. It is not synchronized inside.
   * - ``scan_en``, ``test_mode``
     - held at 0 in functional operation

Either reset may be asserted alone while the other domain runs. The outcome, the start-up bound after ``rst_n`` and the behaviour of the ready outputs are given under Resets in the interface document.

Port timing
-----------

Budgets count from the mean arrival of the block's clock at its port registers. An input budget is the time that the path outside the block may take from the clock edge to the block's pin. An output budget is the time that the SoC's path from the block's pin to its capturing register may take, setup included. Minimum delays are 0 in both directions, so data launched outside must not reach a block input before the block's clock edge, and the SoC's path from a block output must cover the hold time of its own capturing register.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - input
     - output
     - load on outputs
     - where the SoC meets it
   * - stream input
     - ``s_axis_*``
     - 364 ps
     - 364 ps
     - 4 fF
     - the image signal processor, placed next to the west edge
   * - read ports
     - ``rd0_*`` to ``rd3_*``
     - 455 ps
     - 455 ps
     - 10 fF
     - the four feature engines, east of the block
   * - AHB-Lite and interrupt
     - ``h*``, ``irq``
     - 1.1 ns
     - 1.1 ns
     - 10 fF
     - the AHB fabric and the interrupt controller, in the ``hclk`` domain
   * - scan outputs, functional mode
     - ``scan_out``
     -
     - 455 ps
     - 5 fF
     - the test controller
   * - all ports, shift mode
     - all
     - 2 ns
     - 2 ns
     - 5 fF, 4 fF or 10 fF as above
     - the test controller, at 100 MHz

The inputs are timed as driven by ``BUFx2_ASAP7_75t_R``. A weaker driver or a larger load than the table gives invalidates the budget, and the SoC then adds a buffer at the boundary. No output of the stream input or of a read port depends combinationally on an input of the same interface, so each link is a register-to-register path split between the block and its neighbour. ``hreadyout`` is held high, and ``hresp`` is always OKAY.

The block's clock insertion delay to its port registers, as sign-off measured it on the base (run V007), is the mean arrival given below. The SoC's clock tree balances the image signal processor's and the engines' registers against it, and each revision's timing reports give its own figures.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
     - largest deviation of a port register at SS
   * - ``clk``
     - 402.1 ps
     - 300.0 ps
     - 242.4 ps
     - 26.1 ps
   * - ``hclk``
     - 208.4 ps
     - 150.0 ps
     - 117.9 ps
     - 8.2 ps

Outline, pins and keep-out
--------------------------

The outline is a 1.2:1 rectangle, wider east to west, fixed at RTL freeze: a die of 246.888 x 205.740 um with a core of 244.296 x 203.580 um (see RTL freeze in the specification). It is the same for the base and both ECO revisions. The views describe the unrotated block. A mirrored instance moves its pin sides and keep-out with it.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - stream input, AHB-Lite, ``hclk``, ``hresetn``, ``irq`` (157 pins, above the line memories)
   * - east
     - read ports, ``rd0`` at the north to ``rd3`` just above the keep-out (616 pins)
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (22 pins)
   * - south
     - none

A square keep-out at the southeast corner, with a side of one fifth of the block height (40.77 um), holds the SoC's thermal sensor. The block places no cells, macros or pins in it and routes no signal over it on M1 to M7. Its M8 and M9 supply straps continue across it. The SoC places the sensor there and reaches it from the south or east edge of the block.

Power
-----

The supply enters at the SoC's bumps, 16 um pads on a 40 um pitch for each rail, and each pad feeds the block's M9 straps beneath it. The pads must lie over those straps, whose positions are in the block's LEF. With the bump grid that the block's drop analysis assumes (VDD pads centred at (20 + 40i, 20 + 40j) um and VSS pads at (40 + 40i, 40 + 40j) um from the die's lower left corner), the outline holds 30 VDD and 20 VSS pads. The eighteen macros draw 63 mW at full activity (100 mA at 0.63 V), and the power of the cells is not yet measured.

Static IR drops of the SoC and of the block add. The block holds its drop within 3% of the supply on each rail, counted from the pads above it to its cells, and the SoC keeps the drop of its package, bumps and pads within the rest of its own tolerance. If the SoC feeds the block from its own grid instead of from pads directly above it, the block's analysis no longer applies, and the drop is computed again with the SoC's feed points.

Scan
----

Each instance has nine scan chains, on ``scan_in[8:0]`` and ``scan_out[8:0]``. Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``hclk``, so no chain crosses clock domains. Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` at 1, and capture with ``test_mode`` at 1, which holds the internal resets inactive and enables the clock gates.

The scan cells are ``SDFHx*`` flip-flops, which have only an inverting output, and each chain is stitched from ``QN`` to the next ``SI``. The data is therefore inverted at every flip-flop, and a bit comes out of a chain inverted when the number of flip-flops it passes is odd. The chain lengths of the base are given below, as the clock tree stage of run R010 wrote them in its chain report. They are delivered with each revision's scan definition, and a revision's chains can be longer than the base's, because its new flip-flops join existing chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops in each
   * - 0 to 2, 4 to 6
     - ``clk``
     - 1,947
   * - 3 and 7
     - ``clk``
     - 1,948
   * - 8
     - ``hclk``
     - 407

Deliverables
------------

Three revisions are delivered: the base, ECO A (write-starvation guard) and ECO B (left-border clamp), each on its own and each signed off on its own. For each revision the following views are produced by the flow's hand-off targets:

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - netlist
     - gate-level simulation and equivalence at the SoC
   * - GDS
     - the SoC's layout and its DRC and LVS
   * - LEF
     - the abstract for SoC placement and routing, with pins, obstructions and the keep-out
   * - Liberty
     - the timing model of the block for the SoC's timing
   * - SPEF
     - the block's extracted parasitics
   * - SDC
     - the constraints of each mode (``func``, ``shift``)

``make views`` writes them to ``build/ptm/views`` from the final database: ``ptm.lef`` (every layer the block uses is obstructed over the whole outline), ``ptm_ss.lib``, ``ptm_tt.lib`` and ``ptm_ff.lib`` (one timing model a corner, each written with only that corner's libraries loaded), ``ptm.v``, ``ptm.gds``, ``ptm.spef`` and the mode constraints ``ptm_func.sdc`` and ``ptm_shift.sdc`` with the ``ptm_common.sdc`` that both source. The timing models are written from the ``func`` constraints without the input driving cells, so an arc from an input starts at the pin and the SoC's own driver comes on top. The SRAM has only a typical timing view, so the macro arcs in all three models are the typical ones.

Each revision also comes with its timing reports, the port timing used for the SoC top, its scan definition and the record of its runs. Their figures are not yet measured. The README states whether each revision is signed off, and each miss is listed with its figure and cause.

Feature engines
---------------

An engine sends a request (octave, column, tile row) on its port's valid/ready handshake and receives eight response rows in request order. It may hold ``rdN_rsp_ready`` low for any number of cycles without loss. A request for rows that are not yet written waits in the block and holds that port, so an engine that asks ahead of the writer delays its own later requests but no other port. The order between ports is free.

A request for a tile row that has already been retired is answered at once with eight rows of zero data, each with ``rdN_rsp_error`` high, and sets ``IRQ_STATUS.READ_ERROR``. The engine must treat such a window as missing, not as image data.

When frames follow each other directly, the row counts restart at each frame start. An engine that must read the last tile rows of each frame sets its bit in ``CTRL.PORT_HOLD`` and marks its last request of each frame with ``rdN_req_last``. The frame start then waits until that request has been admitted and read, and the port admits no further request until the new frame has started. An engine with ``PORT_HOLD`` set must send the marked request in every frame, because until it does the block holds ``s_axis_tready`` low at the next frame start. With ``PORT_HOLD`` clear, ``rdN_req_last`` has no effect, and a late request for the old frame's last rows can receive the error response. The full rule is given under Frame start in the interface document.

Image signal processor
----------------------

The stream input follows AXI4-Stream. The processor sends lines of ``WIDTH`` beats with ``s_axis_tuser`` on the first beat of a frame and ``s_axis_tlast`` on the last beat of each line, and holds each beat until it is taken. ``s_axis_tready`` falls at frame starts, while the old frame's writes drain and the engines finish, and at rates above one beat every second cycle also on some lines.

Software start-up
-----------------

After both resets are released, software configures the block as follows:

1. Write ``WIDTH`` (stripe width in 8-pixel words) and ``HEIGHT`` (frame height in lines).
2. Write ``CTRL`` with ``ENABLE`` set, and with the ``PORT_HOLD`` bits of the engines that mark their last request.
3. Read ``STATUS`` until ``CONFIG_VALID`` is 1, then let the image signal processor start the stream.

The first ``tuser`` beat applies the newest configuration that the core has received, and with ``ENABLE`` set that frame is stored. The configuration crosses to the core by a handshake, and no status bit shows when a written set has arrived. A stream that starts right after the last write may therefore begin its first frame with the previous set. ``STATUS.ENABLED`` reads 1 once a frame has started with ``ENABLE`` applied, and software can check it after the first frame start. Later changes of ``WIDTH``, ``HEIGHT`` or ``CTRL`` apply at the next frame start.
