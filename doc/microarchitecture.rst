Microarchitecture
=================

The block is one flat level, top module ``ptm``. Widths, table values and ``HALO_COLS`` come from ``ptm_pkg``. This document fixes the units and the signals between them. The behaviour at the block's ports is given in the interface document.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - job
   * - ``u_core_reset``
     - ``ptm_reset_sync``
     - ``clk``
     - two-stage synchronizer of ``rst_n``, assertion and release at a ``clk`` edge, held inactive in ``test_mode``
   * - ``u_stream_in``
     - ``ptm_stream_in``
     - ``clk``
     - AXI4-Stream slave with a two-entry input register, beat and line counts, framing and overflow events
   * - ``u_decimator``
     - ``ptm_decimator``
     - ``clk``
     - octaves 1 to 3, two line memories (``ptm_sram``)
   * - ``u_tiler``
     - ``ptm_tiler``
     - ``clk``
     - bank and address of every word, 16-word write queue, rows written and tile rows retired per octave
   * - ``u_ctrl``
     - ``ptm_ctrl``
     - ``clk``
     - core side of both crossings, applied configuration, frame start sequence, status counters
   * - ``u_agu[0..3]``
     - ``ptm_agu``
     - ``clk``
     - request register, admission, parent decimation, halo hit, lane requests, pixel masks
   * - ``u_arbiter``
     - ``ptm_arbiter``
     - ``clk``
     - per-bank grant to eight read lanes and the write path, stall back to the generators and the write queue
   * - ``u_bank[0..15]``
     - ``ptm_bank``
     - ``clk``
     - address, write and enable registers at the SRAM pins, the SRAM (``ptm_sram``), read data capture
   * - ``u_crossbar``
     - ``ptm_crossbar``
     - ``clk``
     - sixteen banks to eight lanes in two levels, pair merge and pixel shift
   * - ``u_align[0..3]``
     - ``ptm_align``
     - ``clk``
     - halo store, halo merge, masking, response register and response queue
   * - ``u_regs``
     - ``ptm_ahb_regs``
     - ``hclk``
     - AHB-Lite slave, registers, register side of both crossings, interrupt

Wrappers: ``ptm_sram`` (``fakeram_256x64``), ``ptm_clock_gate`` (``ICGx1_ASAP7_75t_R``, test enable from ``test_mode``), ``ptm_sync`` (two-stage bit synchronizer) and ``ptm_reset_sync``.

Resets
------

``core_reset`` is the active-high output of ``u_core_reset``, taken from its second synchronizer stage and held inactive in ``test_mode``. Every register of the ``clk`` domain except the synchronizer stages is reset synchronously by it. Ready and valid outputs are registers cleared by ``core_reset`` and are also gated by it, so they are low at the third rising edge of ``clk`` after ``rst_n`` falls and no transfer is taken there.

``hresetn`` is synchronous to ``hclk`` and resets the ``hclk`` domain synchronously, ORed with ``test_mode``.

Signals between the write path and the read path
------------------------------------------------

All of them are registers of the sending unit unless marked combinational or noted otherwise.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``wr_valid[1:0]``, ``wr_bank[k][3:0]``, ``wr_addr[k][7:0]``, ``wr_data[k][63:0]``
     - tiler
     - arbiter
     - entry 0 is the oldest word of the write queue; entry 1 is the oldest word of the same octave and row in the other bank of entry 0's pair, or else the second-oldest word; a row's last word is never a partner, and a tile row's first word is offered only as entry 0 (``wr_valid`` and ``wr_bank`` come from registers, ``wr_addr`` and ``wr_data`` from a slot select)
   * - ``wr_grant[1:0]`` (combinational)
     - arbiter
     - tiler
     - at most one bit, only for a valid entry; the granted word leaves the queue at this edge and is written into its bank
   * - ``rows_written[o][11:0]``
     - tiler
     - generators
     - rows 0 to ``rows_written[o]``-1 of octave o are stored in the banks
   * - ``tile_retired[o][7:0]``
     - tiler
     - generators
     - tile rows below this number are retired
   * - ``half_busy[p][o][h]``
     - generator p
     - tiler
     - an admitted window of port p still has rows in half h of octave o that are not yet granted, on either lane
   * - ``admit_hold``
     - ctrl
     - generators
     - a frame start waits: admit only on ports with ``port_hold[p]`` set whose last request is not yet admitted
   * - ``frame_restart``
     - ctrl
     - generators, tiler, decimator, stream input
     - one-cycle pulse: the frame start takes place, row counts and per-frame port state clear
   * - ``last_admitted[p]``
     - generator p
     - ctrl
     - a request with ``last`` set has been admitted since the last restart, with ``port_hold[p]`` set
   * - ``window_active[p]``
     - generator p
     - ctrl
     - an admitted window of port p has rows not yet granted
   * - ``cfg_width[6:0]``, ``cfg_height[10:0]``, ``cfg_enable``, ``port_hold[3:0]``
     - ctrl
     - all
     - applied configuration; changes only at ``frame_restart`` or while the core holds none
   * - ``core_ready``
     - ctrl
     - stream input, generators
     - the core holds a configuration since its reset; ready outputs stay low without it
   * - ``start_drained``
     - ctrl
     - generators
     - a frame start waits and every word of the old frame is stored; a held port's waiting request for rows that are not written then ends in the error response
   * - ``port_granted[3:0]``, ``port_stalled[3:0]``, ``read_error[3:0]``
     - arbiter, generators
     - ctrl
     - one-cycle events for the status counters and ``IRQ_STATUS.READ_ERROR``

The tiler raises ``tile_retired[o]`` to t-1 before it offers the first word of tile row t (t >= 2) of octave o, and offers that word only from the cycle after, and only while ``half_busy[p][o][t mod 2]`` is clear for every port. A generator sets ``half_busy`` at the same edge at which it admits a window, so a request that was admitted against the old count is seen.

A generator computes the pixel masks of every row (x and y against ``cfg_width`` and ``cfg_height``) when it issues the row, and the masks travel with the row to the alignment unit. Since the frame start waits until every admitted row is granted, each row is masked with the configuration under which its window was admitted.

Read pipeline
-------------

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
   * - 0
     - request register (handshake)
   * - 1
     - lane request registers of the generator: bank or pair, address, row, shift, masks, halo use
   * - 2
     - grant registers of the arbiter (each bank: enable, write, address, lane number)
   * - 3
     - address, write data and enable registers in the bank, at the SRAM pins
   * - 4
     - SRAM read (the macro's clock edge)
   * - 5
     - read data captured in the channel
   * - 6
     - first crossbar level: pair merge and pixel shift, eight lanes
   * - 7
     - second crossbar level in channel B, halo merge and masking, response register (drives ``rdN_rsp_*``)
   * - 8
     - the engine takes the first row

The grant is combinational from the lane request registers and the write entries, and is registered at edge 2. The same combinational grant holds every lane request register of a port that is not granted and pops the write queue, so the stall reaches all four generators and the tiler in one cycle. This is the design's critical loop and the floorplan puts the generators and the arbiter side by side.

Each port's response queue has room for the rows in flight. A generator issues a row only when the queue has a free entry counting the rows already issued, so ``rdN_rsp_ready`` may fall at any time. The generator holds eight credits (``RESPONSE_DEPTH``), one for each place in the queue, spends one on each row it issues and gets one back in the cycle after a row leaves the response register. The queue is the response register and seven entries behind it, each entry behind a clock gate of its own. A row that arrives while the response register is free and the entries are empty goes straight into the register; any other row is pushed into the entry at the write pointer, and the pointer moves on. Each entry's clock gate is enabled by the registered row valid and the write pointer alone, so the entry at the write pointer takes every arriving row, pushed or not: an entry written without a push is a free one, since the entries are then empty, and the next push writes it again. No clock-gate enable depends on ``rdN_rsp_ready``. The row valid is the one that qualifies every row reaching the unit, error rows included, and each entry holds a row's data with its ``last`` and ``error`` flags. The entries, like the halo store, hold data only and are not reset: the count and the pointers are, and no entry is read before a push has written it.

Crossings
---------

Both crossings are four-phase handshakes on levels, each level passed through ``ptm_sync``, with the data held steady by the sending side while its request is high. The core holds ``config_alive`` high while it is out of reset, and raises ``config_want`` at the same edge to ask for a set. The register side sends a written set only to a live core, drops a request that is under way when the core goes into reset, and drops the status snapshot that it holds. The two levels rise together but cross through separate synchronizers, so the register side decides the first set after a core reset from ``config_alive`` alone: it sends that set as soon as it sees the core live again and marks it with ``config_fresh``. ``config_want`` also marks a set fresh, for a core reset too short for ``hclk`` to see. Only a fresh set raises ``core_ready``, because a set sent before the core's reset may reach it after the release. The status snapshot goes the other way under ``status_req`` and ``status_ack``, and carries the events that happened since the previous snapshot.
