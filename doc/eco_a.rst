ECO A: write-starvation guard
=============================

ECO A bounds the wait of the write path at the banks. In the base the arbiter ranks the write path below every read port, so a word waits for as long as lanes keep reading the banks for which it is offered. With ECO A the write path takes priority in the cycle after it has lost two arbitrations in a row. The change is confined to ``ptm_arbiter``. It adds a two-bit loss count, a record of the read ports that lost an arbitration in the last seven cycles, a check of the two offered banks against the lane requests, and the priority override. The write queue's offer, the read ports' ranking and every other unit are as in the base (specification, Arbitration). The base goes without the guard until the image signal processor's worst-case burst is approved.

The revision is built from the frozen base. Its RTL change is ``eco/eco_a.patch``, and ``eco/apply.sh eco_a OUTDIR`` copies the base's sources into ``OUTDIR`` and applies the patch there. The base's own files stay as they are. The reference model gives this reading of the guard (``--eco-a spare``, which is also its reading when none is named). The patch changes ``ptm_arbiter``, carries the revision's interface text, and sets the floor and the fault of the grant sweep check in the revision's ``Makefile`` (see Verification).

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

A read port loses an arbitration in a cycle in which it asks for banks and is not granted, whether to another port or to the write. Each port's loss age ``loss_age`` is set to 7 at the edge after such a cycle and otherwise counts down to 0, and ``core_reset`` clears it. A port whose loss age is not 0 has lost in one of the seven cycles before the current one, and is said to have lost lately.

A cycle in which the count is 2 and a word is offered is a guard cycle. In a guard cycle the write path is served before every read port, and it chooses its word as follows:

1. It takes the first offered word, entry 0 before entry 1, whose bank no lane asks for. No read port then loses to the write.
2. If lanes ask for the banks of all offered words, it takes the first offered word whose bank no port that lost lately asks for.
3. If a port that lost lately asks for the bank of every offered word, it takes entry 0.

The bank of that word is reserved for the write. A read port with a lane that asks for the reserved bank is not granted in this cycle, and none of its other banks is granted either, because a port's banks are granted together. The other read ports are then arbitrated over the remaining banks in the base's order. A word is written in every guard cycle, so the count returns to 0 at the next edge and two guard cycles are never adjacent. If no word is offered while the count is 2, there is no guard cycle and the count clears.

The read port that lost to the write
------------------------------------

A port that loses to the write is treated like any port that lost an arbitration. In the next cycle it ranks above every port that was granted, with the rotating pointer deciding among the ports that lost, and its lanes retry the same row. It gets no precedence in the ranking beyond that cycle. For the seven cycles after any lost arbitration the guard takes its bank only where a port that lost lately asks for every offered bank (rule 2), which keeps the next forced write off a port that has just lost wherever the other offered word allows it.

Other designs were tried in the reference model and kept as its readings of the guard (runs M002 to M004): taking entry 0 in every guard cycle (``first``), taking a word that no lane asks for and else entry 0 (``free``), keeping a port that lost to the write at the top of the order for the next seven cycles (``protect``), ranking every port by its losses over the last seven cycles (``history``), ranking a port that lost to the write above every other port in the next cycle (``displaced``), weighing each offered word by the ports that it would hold back and the ports that those would meet in the next cycle (``cheap``), and, on top of that weighing, letting the write take a word after a single loss where it holds back one port that has not lost lately and would meet no other (``early``). None reaches 7 of 8, and none gives more than the 5 of the rule described here in the input sweep. ``history``, ``cheap`` and ``early`` also reach 5 but would add a sort, a prediction of the ports' next banks or both to the stall loop, which is the hardest timing path of the design, and ``early`` gives more than three times as many windows below 7.

Outcomes at the ports
---------------------

The write path is refused for at most two cycles in a row. In any three consecutive cycles in which the tiler offers a word, at least one word is written into the banks. The bound is the write path's, not each word's. As in the base, entry 1 can be written while entry 0 waits, so a word can be overtaken. The longest wait of any word in the two sweeps of the reference model is 24 cycles, which is a measured figure and not a bound (run M004).

.. list-table:: The write path and a read lane on one bank
   :header-rows: 1

   * - case
     - outcome
   * - loss count below 2
     - The read lane is granted. The write takes its other offered word if no granted lane uses that bank, and otherwise it waits.
   * - guard cycle, a lane asks for one offered bank and not for the other
     - The write takes the bank that no lane asks for, and no read port loses.
   * - guard cycle, lanes ask for every offered bank
     - The write takes the bank of the first offered word that no port that lost lately asks for, or entry 0's bank if there is none. A port whose lane asks for that bank is not granted in this cycle and retries the same row in the next cycle, ranked above the ports that were granted.

The data returned is the same in every case. A lane reads only rows that are written and still resident, and a write stores a row that no admitted window reads, so a write and a read on one bank never touch the same word, and their order in the bank is free. A port that loses to the write delivers its row one cycle later, and the order of rows and responses is unchanged.

In the base each port is granted in at least 7 of every 8 cycles of the sustained sweep. With ECO A the reference model gives each port at least 5 grants in every 8 cycles of that sweep and at least 98.92% on average, once the sweep also moves the input against the ports' passes (run M004). The testbench gives at least 5 in every run of the same sweep (``make check-grant-sweep``, run M004). This misses the specification's limit of 7 of 8 (see Grant figures).

Grant figures
-------------

The figures come from two sweeps of the reference model, each over two frames of 64 lines at 960 pixels and one input beat every second cycle. In the phase sweep (``python3 model/ptm_model.py --eco-a spare``) the ports start from the first admitted tile row at eight start phases and carry their columns on across a change of tile row. The input sweep (``--input-sweep``) also moves the input against the ports' passes. The stream source holds 0 to 4 beats when the frame is offered, gains its next beat one or two cycles later and then one every second cycle, and offers the beats that it holds back to back. The ports start at the same cycles whatever the source holds, at the eight start phases and also with port N starting N times S cycles after port 0 for S from 1 to 7, so that each input timing runs with 15 starts, 150 runs in all. For every request a port takes the newest tile row of octave 0 whose last row was written at least 20 cycles earlier, and it starts its pass again from its first column when that tile row changes. A request for a tile row that retired within those 20 cycles gets the error response, whose rows use no bank.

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
     - 98.92
   * - ``grant_min_of_8``, fewest grants of any port in 8 cycles
     - 7
     - 8
     - 5
     - 8
     - 5
   * - write path, most losses in a row
     - 2 with ECO A
     - 8
     - 2
     - 8
     - 2
   * - input taken, % of one beat every second cycle
     - 98
     - 99.99
     - 100.00
     - 99.88
     - 99.97

The fewest grants of ECO A in 8 cycles depends on the timing of the input. Each figure below is the lowest over the 15 starts. The base gives 8 in every run.

.. list-table:: ECO A in the input sweep, fewest grants of any port in 8 cycles
   :header-rows: 1

   * - beats held at the frame offer
     - next beat 1 cycle later
     - next beat 2 cycles later
   * - 0
     - 5
     - 5
   * - 1
     - 6
     - 6
   * - 2
     - 6
     - 6
   * - 3
     - 5
     - 5
   * - 4
     - 5
     - 5

The testbench runs the input sweep on the RTL as test ``grant_sweep`` (``make check-grant-sweep``): one frame of 64 lines at 960 pixels, the source holding 0 to 4 beats when the frame is offered and gaining one every second cycle, and port N sending its first request N times S cycles after port 0 for S from 0 to 7, 40 runs. ECO A gives at least 5 grants in every 8 cycles in each run, 5 with 1 or 3 held beats and S of 0 or 1 and 6 in the others, and at least 99.21% on average, with the input taken at 99.95% or more (run M004). The base gives 8 in every run.

Where the fewest grants fall to 5, the ports start their passes within a few cycles of each other, and the first window of a pass has no halo, so each port reads up to three banks in every cycle of it. In the base the write path then loses up to 8 cycles in a row. With ECO A it forces its way in every third cycle, and each forced write that takes a bank from a port holds that port back by a row. The port falls out of step with the others and meets them on their banks in the next cycles, and those meetings cost a port that has not lost to the write up to three lost cycles in 8. In the input sweep's worst run (no held beats, the next beat one cycle later, all ports starting together) both words offered in cycle 3634 are in the banks of port 3, so the guard, with no other choice, takes entry 0's bank from port 3. In 3635 port 3 retries its row and ranks first, and port 0, which reads the same row of its own window, loses. Port 0 is then a row behind and meets port 1's parent lane in 3637 and port 2's window lane in 3642, losing both times. Port 0 is granted in 5 of the 8 cycles from 3635, and none of its three losses is to the write. Away from pass starts the fewest grants in 8 cycles is 6 in the phase sweep and 5 in the input sweep.

No rule that decides from the current cycle removes this. From the base's state in the cycle where the write path first loses, a search over every grant sequence of the phase sweep, including sequences that hold reads back to let a write through, finds no sequence that honours the guard and keeps every port within one loss in 8 cycles over the next 16 cycles at 24 of 13,190 such points, all at pass starts (run M002). Starting 8 cycles earlier, a sequence exists at every point. An arbiter would therefore have to plan ahead from the rows that the ports will read next, which lies beyond an ECO of the arbiter. The search has not been run on the input sweep. None of the readings tried in runs M002 to M004 reaches 7 of 8 in either sweep, and letting the write take a bank after a single loss where the port it holds back had not lost lately lowered the mean and more than tripled the windows below 7 (run M004). The ECO A revision keeps the guard as stated here, and its grant figure stays open at 5 of 8, the figure that it reaches in both sweeps and in the testbench, with the forced writes at the pass starts as its cause.

Implementation
--------------

The guard adds 14 flip-flops to ``ptm_arbiter``, all cleared by ``core_reset``: the loss count ``write_loss_count`` (two bits) and a three-bit loss age ``loss_age`` for each read port. A count of 2 is the priority for the next cycle, so no separate flag is kept, and a loss age that is not 0 marks a port that lost lately.

The arbiter forms three port grants from the same conflict terms between ports. The open grant is the base's. Each of the two reserved grants is formed as if the bank of one offered entry were already taken, so a port with a lane on that bank is not granted. The offered banks come from the tiler's offer registers (``wr_valid``, ``wr_bank``), so all three grants are formed in parallel from registers. The port grant is a three-way select among them. It takes a reserved grant in a guard cycle in which lanes ask for the bank of every offered word, the one for the word that rule 2 or 3 chooses, and the open grant otherwise. When the guard takes a word whose bank no lane asks for, the open grant is already the outcome, because no granted port can use that bank. The select's controls come from the offered banks, the lane requests and the loss ages, and settle before the grants.

The write grant does not wait for the port grant. Outside a guard cycle it follows the base's rule on the open grant, which is then the port grant. In a guard cycle it is the guard's word, formed from the same select controls, since no granted port uses that word's bank. A two-way select on the loss count chooses between the two.

In the stall loop the guard therefore adds the three-way select at the grant output, which holds the lane request registers, and the two-way select at the write grant, which pops the write queue. The loop also carries the load of two more grants on the conflict terms. The decode of the offered banks now feeds the reserved grants and the select controls, so paths from the offer registers join the loop, where in the base they only reached the write grant.

The figures below come from a synthesis of the whole block with ``flow/synth.tcl``, timed with OpenROAD at SS with ideal clocks and without wires (run M004). They are estimates taken before any layout of the revision.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO A
   * - worst setup slack from the lane request registers
     - -2.6 ps
     - -24.7 ps
   * - worst setup slack from the offer registers
     - +137.1 ps
     - +21.0 ps
   * - cells and flip-flops of the block, macros aside
     - 69,353 and 15,993
     - 69,420 and 16,007

The guard costs about 22 ps on the loop from the lane request registers, whose worst path runs through the open grant and the write grant into the write queue, and leaves the paths from the offer registers 21 ps of margin before layout. The base's routed block meets setup at SS by 12.5 ps (run V008), so the revision's setup repair has to recover about 10 ps on this loop. The guard adds 67 cells to the block's synthesis, which is not the count that the change list adds to the frozen netlist (specification, ECO provisions).

Verification
------------

The reference model gives the figures above. ``--eco-a`` selects the reading of the guard (``first``, ``free``, ``protect``, ``history``, ``spare``, ``displaced``, ``cheap``, ``early``), and the reading described here is ``spare``, which the model also takes when no reading is named. ``--input-sweep`` runs the input sweep, ``--held``, ``--source-phase`` and ``--stagger`` pick some of its input timings and starts, and ``--jobs`` runs its cases in parallel. It takes about 90 s with ``--jobs 4`` and runs outside CI. ``--guard-oracle`` runs the search over grant sequences, and ``--lead`` sets how many cycles before the write's first loss it starts.

The stall model checks the guard with ``ECO_A`` set. ``GUARD_FREE_WORD`` gives rule 1 of the word choice. ``GUARD_ANY_WORD`` lets the guard take either offered word when lanes ask for both banks, chosen freely in every such cycle, so the model covers rules 2 and 3 and every other choice between the two words. Both are set by default. With ``CHECK_WRITER`` set it asserts that the write path never loses more than two arbitrations in a row, and ``make -C model stall`` runs it without error in 105,574 states, with no deadlock. Bounds of one lost arbitration in a row, for the write path or for a port, fail, so both bounds of two are reached. With ``CHECK_OLDEST`` set the model shows entry 0 overtaken for three cycles in a row, which is why the bound is stated for the write path only (run M004).

``make check-grant-sweep`` in a copy made by ``eco/apply.sh eco_a`` runs test ``grant_sweep`` on the revision's RTL with the floor of 5 that the patch sets, and passes (run M004). Its selftest changes the revision's arbiter so that the guard takes entry 0 whenever lanes ask for every offered bank, and the check fails on it at 4 of 8. CI runs the check on the revision (see the README).

The base's testbench was run on the revision with ``signoff run signoff/ptm.toml -D variant=eco_a --only design,bench`` in such a copy. The design check and 11 of the 12 runs pass, and every response row of every run matches the pyramid of its stimulus. The workload run fails on its grant check, as the model predicts, with ``grant_rate_pct`` 99.76 and ``grant_min_of_8`` 5, where the base gives 100.00 and 8 on the same testbench (run M004). Its ports carry their columns on across a change of tile row, as in the phase sweep. Of the cases below only ``workload`` and ``grant_sweep`` have run.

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
     - It prints ``FIGURE grant_rate_pct``, ``FIGURE grant_min_of_8``, ``FIGURE write_losses_max``, ``FIGURE first_data_cycles`` and ``FIGURE window_cycles``. ``write_losses_max`` above 2 fails. The model's phase sweep predicts 99.19 and 5 for the grant figures, and its input sweep 98.92 and 5, so ``grant_min_of_8`` is expected to miss its limit of 7 and is reported as a miss with its figure, never as a pass.
   * - ``grant_sweep`` (``make check-grant-sweep``, 40 runs)
     - The input sweep of Grant figures on one frame of 64 lines at 960 pixels: the source holds 0 to 4 beats when the frame is offered and gains one every second cycle, port N sends its first request N times S cycles after port 0 for S from 0 to 7, every ``rdN_rsp_ready`` is high, and each request is for the newest tile row of octave 0 whose last row the block wrote at least 20 cycles earlier, from column 60N, restarting at 60N when that tile row changes and after 60N+58.
     - Each run prints ``FIGURE grant_rate_pct``, ``FIGURE grant_min_of_8`` and ``FIGURE input_rate_pct`` and fails when a port is granted in fewer than 5 of 8 cycles after its first pass, the figure stated for ECO A, or when the input is taken at less than 98%. Every response row is checked against the pyramid of the stimulus. The test is in the base's testbench, where its floor is 7.
