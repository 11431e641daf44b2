Protocol models
===============

Two Murphi models in ``model/`` check the ordering rules of the block before its RTL is written. ``band.m`` checks the band rule and the frame start between the tiler and the read ports, message by message. ``stall.m`` checks the stall loop between the generators, the write queue and the arbiter, one rule per rising edge of ``clk``. Both are run by ``make -C model all`` with rumur, compiled with ``cc -O2 -mcx16`` and run on two threads under a limit of 300 s. The target fails when a model reports an error or runs past the limit. ``make -C model counterexamples`` switches each rule that the models depend on back to its faulty form and fails unless every such run fails with the expected error. Neither target is part of CI.

Band model
----------

The model holds one octave and its parent. A tile row is 2 rows (8 in the design), a frame is 10 rows of the window's octave and 5 of the parent, and a window at tile row r reads rows 2r and 2r+1 of its octave and rows r-1 and r of the parent, the same structure as 8r+i and 4r-4+i. Requests name tile rows 0 to 5, so tile row 5 lies below the frame and its parent row 4 does not. The parent's tile row 0 retires during the frame, so a window that reads two parent tile rows is covered.

The tiler stores rows in the order in which the write queue receives them (rows 0 and 1, parent row 0, rows 2 and 3, parent row 1, and so on), at most one line ahead of the stored rows. It retires tile row t-2 in one step and stores the first row of tile row t in a later step, only while no admitted window still has unread rows in that band half. Port 0 has ``PORT_HOLD`` set and port 1 does not. Each port has its request register and one admitted window, whose rows are read from the banks one per step. A ``tuser`` beat may arrive after any line of an open frame, so frames cut short by a framing error are included. One core reset may happen in any state.

Properties:

- no window reads a row that is not written in its frame (assertion at every read)
- no row is stored into a band slot that an admitted window has still to read (assertion at every store)
- a request for the next frame, sent on a hold port after its last request, never gets the error response of the old frame
- every admitted window completes, every request leaves its register, the tiler's wait ends and every frame start completes (liveness)
- no reachable state is stuck (rumur's deadlock check)

Rather than storing a (frame, row) identity in each band slot and comparing it at the read, the model asserts at every store that no unread row of an admitted window maps to the slot. The two checks fail on the same traces, but the stored identities keep the history of two frames in the state, and a version with them reached 66 million states in 24 minutes. Rows are read from the banks when they are granted, because a write and a read pass through the same grant, address and SRAM registers, so the bank sees them in grant order. A reset can reach the initial state from any state and would satisfy every liveness property on its own, so only one reset is allowed, and the states after it repeat every behaviour of the model with the liveness properties in force.

The model leaves out the register side and its reset, configuration changes (the height is fixed), requests at the parent octave itself, octave 3 without a parent, pixel columns and the halo, the words of a row (a row is stored in one step), and the response queue, whose order and credit are checked in the stall model.

Stall model
-----------

The model has two ports with a window lane and a parent lane each, four banks and the write path. Bank b has word parity b/2 and low bit b mod 2, so the banks form two pairs. The window lane reads low bit (p+i) mod 2 in row i of a window that starts at phase p, and the parent lane the other low bit, so the two lanes of a port never meet. The window lane reads either one bank or both banks of its pair, and the parent lane one bank. A window has 2 rows, the response queue 2 entries (the read pipeline is folded into it), and the write queue offers its two oldest entries, each for any bank.

In every cycle the grant is computed from the registers: a port that lost in the previous cycle ranks first, otherwise the pointer decides, and a port is granted only when none of its banks is taken by a port ranked above it. The write path then takes entry 0 if its bank is free, else entry 1, and only the granted entry leaves the queue. The pointer moves past the highest-ranked port that was granted. A port that is not granted holds both lane request registers. A generator issues a row only while the response queue has a free entry counting the rows already issued, and the port takes a row in any cycle or none. With ECO A, after two consecutive cycles in which the write path had an entry and was not granted, the write path is served first in the next cycle. It takes entry 1 when a lane asks for entry 0's bank and none asks for entry 1's (``GUARD_FREE_WORD``). When lanes ask for both banks it takes either entry, chosen freely in every such cycle (``GUARD_ANY_WORD``), so that the model covers the revision's choice by the ports that lost lately, which it does not track, and every other choice between the two words (ECO A: write-starvation guard). Otherwise it takes entry 0.

Properties, asserted at every edge:

- no bank is accessed twice in one cycle
- the two lanes of a port are granted together and stay at the same row
- every port's rows are granted in order, none lost or repeated
- the response queue never overflows
- no port loses more than one arbitration in a row (two with ECO A)
- with ECO A, the write path never loses more than two arbitrations in a row

With two ports the loser-first rule and the pointer give the same order, so this model cannot show that the loser-first rule is needed. The grant figures of the sustained sweep come from the reference model. The model leaves out the bank addresses, the write data and its band rule (checked in the band model), the halo, and the other six pairs, which can only remove conflicts.

Results
-------

Run with ``make -C model all`` (rumur 2025.02.02, two threads). The seven runs of ``make -C model counterexamples`` each end with the expected error in under 60 s.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``band``
     - 1,749,342
     - 9,071,689
     - 35 s
     - no error
   * - ``stall`` (base)
     - 64,890
     - 2,597,170
     - 58 s
     - no error
   * - ``stall_eco_a``
     - 105,574
     - 7,218,324
     - 130 s
     - no error

Decisions
---------

The interface specification left the following open. The model checks each decision as written here, and ``make -C model counterexamples`` shows the counterexample without it.

1. A request marked last on a port with ``PORT_HOLD`` set that is answered with the error response counts as that port's last request for the frame start. Without it, a hold port whose last request arrives after its rows retired blocks the frame start until the engine sends a second request marked last, which the engine has no reason to do.
2. While a frame start waits and every word of the old frame is stored, a waiting request on a hold port whose last request is not yet admitted, and whose rows are not all written, is answered with the error response. Only a frame cut short by an early ``tuser`` leaves such rows, and they are never written, so the request would hold its port and the frame start forever.
3. On a port with ``PORT_HOLD`` set, a request taken after the port's last request was admitted is neither admitted nor answered with an error until the frame restart, and is then checked against the new frame. A request for the next frame's tile row 0 would otherwise get the error response of the old frame, whose tile row 0 is retired.
4. The error response is not held back by a waiting frame start, since it reads no bank.
5. In the arbiter, the pointer moves past the highest-ranked port that was granted, and the write path prefers entry 0.

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - run
     - counterexample
     - rule that fixes it
     - testbench case
   * - ``band_error_counts_as_last``
     - the hold port's last request meets a retired tile row and gets the error response, and the frame start then waits forever
     - decision 1
     - ``PORT_HOLD[0]`` set, ``rd0`` sends its last request for a retired tile row: eight error rows, then the next ``tuser`` is taken without a further request
   * - ``band_cut_frame_error``
     - ``tuser`` arrives after the first line, the hold port waits for row 1 of tile row 0, which the cut frame never writes (deadlock)
     - decision 2
     - ``PORT_HOLD[0]`` set, ``tuser`` after line 0 of a frame with a request for tile row 0 waiting on ``rd0``: eight error rows once the write path drains, then a last request lets the frame start complete
   * - ``band_hold_after_last``
     - after its last request, the hold port sends a request for tile row 0 of the next frame and gets the error response from the old frame
     - decision 3
     - ``PORT_HOLD[0]`` set, ``rd0`` sends its last request, then tile row 0 while the old tile row 0 is retired: rows of the new frame without error
   * - ``band_wait_for_readers``
     - the tiler stores tile row 2 while an admitted window on tile row 0 has its rows still to read
     - the tiler waits for ``half_busy`` (design review R5)
     - ``rd0_rsp_ready`` low on a window admitted on the newest complete tile row while the input runs into the next tile row of the same half: the old rows are returned and ``s_axis_tready`` falls
   * - ``band_start_waits_for_windows``
     - the frame restarts while a window of the old frame is admitted, and row 0 of the new frame overwrites its rows
     - frame start condition 3 (design review R7)
     - back-to-back frames with ``rd0_rsp_ready`` low on a window admitted just before ``tuser``: the frame start waits and the old frame's rows are returned
   * - ``stall_hold_whole_port``
     - a lane that is not held after its port loses moves on to row 1, and row 0 is never granted
     - a port's lane requests hold on the port's grant
     - two ports on colliding phases with a straddling window lane: every window returns its rows in order
   * - ``stall_base_writer``
     - two ports on the same phase win alternately, and each winner uses the bank of both offered write entries, so the write path loses three cycles in a row (the model counts no further)
     - none in the base, ECO A bounds it at two
     - ECO A revision: two ports on one phase with the write queue holding words for their banks: the write path is granted in at least one of every three cycles in which it offers a word
