ECO A: write-starvation guard
=============================

ECO A bounds the wait of the write path at the banks. In the base the arbiter ranks the write path below every read port, so a word waits for as long as lanes keep reading the banks for which it is offered. With ECO A the write path takes priority in the cycle after it has lost two arbitrations in a row. The change is confined to ``ptm_arbiter``. It adds a two-bit loss count, a check of the two offered banks against the lane requests, and the priority override. The write queue's offer, the read ports' ranking and every other unit are as in the base (specification, Arbitration). The base goes without the guard until the image signal processor's worst-case burst is approved.

The revision is built from the frozen base. Its RTL change is ``eco/eco_a.patch``, and ``eco/apply.sh eco_a OUTDIR`` copies the base's sources into ``OUTDIR`` and applies the patch there. The base's own files stay as they are. The reference model already gives this reading of the guard (``--eco-a free``), so the patch changes ``ptm_arbiter`` and nothing else.

Arbitration with the guard
--------------------------

In every cycle the tiler offers up to two words. Entry 0 is the oldest word of the write queue, and entry 1 is the next word of the same row in the other bank of entry 0's pair, or else the second-oldest word. The arbiter grants at most one of them. Outside a guard cycle the arbiter works exactly as in the base. The read ports are granted in their priority order, and the write path then takes the first offered word whose bank no granted lane uses.

The write path loses an arbitration in a cycle in which at least one word is offered (``wr_valid`` not zero) and none is granted (``wr_grant`` zero). The loss count ``write_loss_count`` counts such cycles in a row and stops at 2.

.. list-table:: Loss count, updated at each rising edge of ``clk``
   :header-rows: 1

   * - in the cycle before the edge
     - ``write_loss_count`` after the edge
   * - a word is offered and none is granted
     - count + 1, held at 2
   * - a word is granted
     - 0
   * - no word is offered
     - 0
   * - ``core_reset`` is asserted
     - 0

A cycle in which the count is 2 and a word is offered is a guard cycle. In a guard cycle the write path is served before every read port, and it chooses its word as follows:

1. It takes the first offered word, entry 0 before entry 1, whose bank no lane asks for. No read port then loses to the write.
2. If lanes ask for the banks of all offered words, it takes entry 0.

The bank of that word is reserved for the write. A read port with a lane that asks for the reserved bank is not granted in this cycle, and none of its other banks is granted either, because a port's banks are granted together. The other read ports are then arbitrated over the remaining banks in the base's order. A word is written in every guard cycle, so the count returns to 0 at the next edge and two guard cycles are never adjacent. If no word is offered while the count is 2, there is no guard cycle and the count clears.

The read port that lost to the write
------------------------------------

A port that loses to the write is treated like any port that lost an arbitration. In the next cycle it ranks above every port that was granted, with the rotating pointer deciding among the ports that lost, and its lanes retry the same row. It gets no precedence beyond that cycle. Keeping such a port at the top of the order for the following seven cycles, or ranking every port by its losses over the last seven cycles, was tried in the reference model. Neither raised the fewest grants in any 8 cycles above 5 (run M002), and both would add state and a sort to the stall loop, which is the hardest timing path of the design. Two changes aimed at the pass start were tried as well (run M003). In the first, a guard cycle in which lanes ask for every offered bank takes the word whose bank no port that has lost in the last seven cycles asks for. The second adds to it that a port that lost to the write ranks above every other port in the next cycle. Both give 5 of 8 on both sweeps of Grant figures, and the second gives the same figures as the first in every run.

Outcomes at the ports
---------------------

The write path is refused for at most two cycles in a row. In any three consecutive cycles in which the tiler offers a word, at least one word is written into the banks. The bound is the write path's, not each word's. As in the base, entry 1 can be written while entry 0 waits, so a word can be overtaken. The longest wait of any word in the sustained sweep of the reference model is 26 cycles, which is a measured figure and not a bound.

.. list-table:: The write path and a read lane on one bank
   :header-rows: 1

   * - case
     - outcome
   * - loss count below 2
     - The read lane is granted. The write takes its other offered word if no granted lane uses that bank, and otherwise it waits.
   * - guard cycle, a lane asks for one offered bank and not for the other
     - The write takes the bank that no lane asks for, and no read port loses.
   * - guard cycle, lanes ask for every offered bank
     - The write takes entry 0's bank. The port whose lane asks for it is not granted in this cycle and retries the same row in the next cycle, ranked above the ports that were granted.

The data returned is the same in every case. A lane reads only rows that are written and still resident, and a write stores a row that no admitted window reads, so a write and a read on one bank never touch the same word, and their order in the bank is free. A port that loses to the write delivers its row one cycle later, and the order of rows and responses is unchanged.

In the base each port is granted in at least 7 of every 8 cycles of the sustained sweep. With ECO A the reference model gives each port at least 4 grants in every 8 cycles of that sweep and at least 98.91% on average, once the sweep also moves the input against the ports' passes (run M003). This misses the specification's limit of 7 of 8 (see Grant figures).

Grant figures
-------------

The figures come from two sweeps of the reference model, each over two frames of 64 lines at 960 pixels, eight start phases of the ports and one input beat every second cycle. In the phase sweep (``python3 model/ptm_model.py --eco-a free``) the ports start from the first admitted tile row and carry their columns on across a change of tile row. The input sweep (``--input-sweep``) also moves the input against the ports' passes. The stream source holds 0 to 4 beats when the frame is offered, gains its next beat one or two cycles later and then one every second cycle, and offers the beats that it holds back to back. The ports start at the same cycles whatever the source holds. For every request a port takes the newest tile row of octave 0 whose last row was written at least 20 cycles earlier, and it starts its pass again from its first column when that tile row changes. A request for a tile row that retired within those 20 cycles gets the error response, whose rows use no bank.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - base, phase sweep
     - ECO A, phase sweep
     - base, input sweep
     - ECO A, input sweep
   * - ``grant_rate_pct``, lowest port
     - 87.5
     - 100.00
     - 99.19
     - 100.00
     - 98.91
   * - ``grant_min_of_8``, fewest grants of any port in 8 cycles
     - 7
     - 8
     - 5
     - 8
     - 4
   * - write path, most losses in a row
     - 2 with ECO A
     - 8
     - 2
     - 8
     - 2
   * - input taken, % of one beat every second cycle
     - 98
     - 99.99
     - 99.99
     - 99.88
     - 99.97

The fewest grants of ECO A in 8 cycles depends on the timing of the input. Each figure below is the lowest over the eight start phases. The base gives 8 in every run.

.. list-table:: ECO A in the input sweep, fewest grants of any port in 8 cycles
   :header-rows: 1

   * - beats held at the frame offer
     - next beat 1 cycle later
     - next beat 2 cycles later
   * - 0
     - 4
     - 5
   * - 1
     - 5
     - 4
   * - 2
     - 5
     - 4
   * - 3
     - 4
     - 4
   * - 4
     - 5
     - 4

Every 8-cycle window with 5 grants in the phase sweep lies at a pass start. There the ports begin their quarters within a few cycles of each other, and the first window of a pass has no halo, so ports 1 to 3 each read up to three banks in every cycle of it and up to 11 of the 16 banks are busy. In the base the write path then loses up to 8 cycles in a row, and it loses more than 5 in a row nowhere else. With ECO A the write forces its way in every third cycle, and each forced write holds one port back by a row. That port falls out of step with the others, and bringing the four ports back into step costs each of them a lost cycle, so a port that has already lost to the write loses again to a read or to the next forced write. Away from pass starts the fewest grants in 8 cycles of this sweep is 6.

In the input sweep a change of tile row makes all four ports start new passes, and every window with 4 grants follows four pass starts in consecutive cycles, with the third port to start falling to 4. In the run with 3 held beats, the next beat one cycle later and start phases 0, 1, 2 and 3, ports 1, 2, 0 and 3 start their passes on tile row 5 in cycles 27391 to 27394. In cycle 27393 the forced write takes entry 0's bank from port 1, which then meets port 2 on banks 0, 4 and 12, and port 2 meets port 0. In 27396 the next forced write takes entry 0's bank 4 from ports 0 and 3, in 27397 the pointer favours port 3 over port 0, and in 27402 a third forced write takes bank 4 from port 0 again. Port 0 is granted in none of the first three cycles from 27395, in each of the next four and not in the last. The ports reach a window of 5 grants away from pass starts in this sweep as well.

No rule that decides from the current cycle removes this. From the base's state in the cycle where the write path first loses, a search over every grant sequence of the phase sweep, including sequences that hold reads back to let a write through, finds no sequence that honours the guard and keeps every port within one loss in 8 cycles over the next 16 cycles at 24 of 13,190 such points, all at pass starts. Starting 8 cycles earlier, a sequence exists at every point. An arbiter would therefore have to plan ahead from the rows that the ports will read next, which lies beyond an ECO of the arbiter. The search has not been run on the input sweep. None of the readings tried in runs M002 and M003 reaches 7 of 8 in either sweep. The ECO A revision keeps the guard as stated here, and its grant figure stays open at 4 of 8, the figure that it reaches in the input sweep, with the forced writes at the pass starts after a change of tile row as its cause (run M003).

Implementation
--------------

The guard adds two flip-flops to ``ptm_arbiter``, the loss count ``write_loss_count``, which ``core_reset`` clears. A count of 2 is the priority for the next cycle, so no separate flag is kept.

The arbiter forms two port grants from the same conflict terms between ports. The open grant is the base's. The reserved grant is formed as if the bank of entry 0, or of entry 1 when entry 0 is not offered, were already taken, so a port with a lane on that bank is not granted. That bank comes from the tiler's offer registers (``wr_valid``, ``wr_bank``), and both grants are formed in parallel from registers. The port grant is a two-way select between them. It takes the reserved grant in a guard cycle in which lanes ask for the bank of every offered word, and the open grant otherwise. When the guard takes a word whose bank no lane asks for, the open grant is already the outcome, because no granted port can use that bank. The write grant keeps the base's rule. In a guard cycle that takes entry 1 it masks entry 0 with a term formed from registers, which joins the existing gate and adds no level to ``wr_grant``.

In the stall loop the guard therefore adds the select at the grant output, which holds the lane request registers and pops the write queue. The select's control comes from the offered banks and the lane requests, and settles before the two grants. The loop also carries the load of the second grant on the conflict terms. The decode of the offered banks now feeds the reserved grant, so paths from the offer registers join the loop, where in the base they only reached the write grant.

The figures below come from a synthesis of the whole block with ``flow/synth.tcl``, timed with OpenSTA at SS with ideal clocks and without wires, and from the arbiter synthesized alone with the same script. They are estimates taken before any layout of the revision.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO A
   * - worst setup slack from the lane request registers
     - +40.4 ps
     - +11.7 ps
   * - worst setup slack from the offer registers
     - +161.9 ps
     - -3.6 ps
   * - cells and flip-flops of the block
     - 69,037 and 15,992
     - 69,152 and 15,994
   * - cells of the arbiter's grant logic, without the bank commands
     - 392
     - 601
   * - cells and flip-flops of the arbiter synthesized alone
     - 3,229 and 286
     - 3,087 and 288

The guard costs about 29 ps on the loop, close to one gate with its load, and leaves the paths from the offer registers 3.6 ps short before repair. The base's routed block meets setup on this loop by 0.5 ps at SS (run V006, from a lane request register to a bank's command register), so the revision's setup repair has to recover about 30 ps there. The arbiter synthesized alone has fewer cells with the guard because its bank command multiplexers are mapped differently. The grant logic's count, about 210 cells, is the better measure of what the guard adds against the limit of 500 added or moved instances.

Verification
------------

The reference model gives the figures above. ``--eco-a`` selects the reading of the guard (``first``, ``free``, ``protect``, ``history``, ``spare``, ``displaced``), and the reading described here is ``free``. Without the option the model reports the first reading, as in run M001. ``--input-sweep`` runs the input sweep, ``--held`` and ``--source-phase`` pick some of its input timings, and ``--jobs`` runs its cases in parallel. It takes about 75 s with ``--jobs 4`` and runs outside CI. ``--guard-oracle`` runs the search over grant sequences, and ``--lead`` sets how many cycles before the write's first loss it starts.

The stall model checks the guard with ``ECO_A`` set. ``GUARD_FREE_WORD`` selects the word choice described here and is set by default. With ``CHECK_WRITER`` set it asserts that the write path never loses more than two arbitrations in a row, and ``make -C model stall`` runs it without error in 100,058 states, with no deadlock. Bounds of one lost arbitration in a row, for the write path or for a port, fail, so both bounds of two are reached. With ``CHECK_OLDEST`` set the model shows entry 0 overtaken for three cycles in a row, which is why the bound is stated for the write path only.

The base's testbench was run on the revision with ``signoff run signoff/ptm.toml --only design,bench`` in a copy made by ``eco/apply.sh eco_a``. The design check and 11 of the 12 runs pass, and every response row of every run matches the pyramid of its stimulus. The workload run fails on its grant check, as the model predicts, with ``grant_rate_pct`` 99.76 and ``grant_min_of_8`` 5, where the base gives 100.00 and 8 on the same testbench (run again in run M003 with the same figures). Its ports carry their columns on across a change of tile row, as in the phase sweep, so their passes do not all start again together and the run does not reach the 4 of 8 of the input sweep. None of the cases below has run yet.

Testbench cases
---------------

The ECO A testbench keeps every case of the base and adds the following. The loss count and the write grant are observed inside the arbiter (``u_arbiter.write_loss_count``, ``wr_grant``), and every response row is still checked against the pyramid of the stimulus.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - checks
   * - ``guard_third_cycle``
     - Two ports read windows whose lanes ask for both banks of the offered words for at least three cycles in a row, while the input keeps words of that pair in the write queue.
     - No word is written in the first two cycles, the count reads 1 and then 2, entry 0 is written in the third cycle, the port whose lane asked for its bank delivers that row one cycle later with correct data, and the count is 0 after the write.
   * - ``guard_free_word``
     - As above, but in the guard cycle only entry 0's bank is asked for by a lane.
     - Entry 1 is written in the guard cycle and every read port is granted.
   * - ``guard_count_clears``
     - The write path loses one cycle, wins the next, then loses one again, repeatedly.
     - No guard cycle occurs and no read port loses to the write.
   * - ``guard_same_phase``
     - Two ports on one phase, with the write queue holding words for their banks (counterexample ``stall_base_writer`` of the stall model).
     - The write path is granted in at least one of every three cycles in which it offers a word.
   * - ``reset_core`` with the guard armed
     - ``rst_n`` is asserted in mid-traffic in a cycle in which the count is 2, and released while the input and all four ports keep offering transfers.
     - After release the count is 0, no guard cycle occurs before the write path has lost two new cycles in a row, and the sweep continues with correct data.
   * - ``reset_core``, first cycle after reset
     - A ``tuser`` beat and a read request on every port in the first cycle in which ``s_axis_tready`` and ``rdN_req_ready`` are high after release.
     - The count is 0 in that cycle and stays 0 until a word is offered and refused, and the first guard cycle follows two refusals in a row.
   * - ``reset_ahb`` with the guard armed
     - ``hresetn`` alone is asserted in a cycle in which the count is 1 or 2.
     - The count and the guard cycle behave as without the reset.
   * - ``workload``
     - The sustained sweep of the base.
     - It prints ``FIGURE grant_rate_pct``, ``FIGURE grant_min_of_8``, ``FIGURE write_losses_max``, ``FIGURE first_data_cycles`` and ``FIGURE window_cycles``. ``write_losses_max`` above 2 fails. The model's phase sweep predicts 99.19 and 5 for the grant figures, and its input sweep 98.91 and 4, so ``grant_min_of_8`` is expected to miss its limit of 7 and is reported as a miss with its figure, never as a pass.
